Release 2.1 power: release 2.0 by phase and the recovery estimates
==================================================================

Release 2.0 draws 63.03 mW in sign-off's virus window and 59.06 mW in its
pass-2 window. Release 2.1 is held to the whole-frame average of the
workload run, which neither window gives, so ``scripts/frame_power.py``
measures it by phase on the final netlist and the slow corner, and will
measure release 2.1 the same way. The estimates of the six recovery items
below come from that run, the Liberty of the cells and macros and the
reference model, before any RTL change.

Method
------

The script runs the locked bench's workload test (``+test=workload
+period_ns=8.0``) on the final netlist in the simulator, with the kit's
cell models without timing and its SRAM models, and binds
``tests/power/phase_probe.sv`` into the design. The probe reads the
sequencer's state register (``u_seq.state``) and books every cycle to pass
1, the angular correlation, pass 2, the translational correlation or idle
(idle and the record state), for each frame apart. Every net of the netlist
is sampled 1 ns after each clk edge, when the zero-delay netlist has
settled, and its transitions and high time go to the cycle's phase, so the
next frame's writes are booked to the cycle in which they happen. The
windows given on the command line are counted as sign-off counts them
(an event at t counts when FROM < t <= TO).

The averaged frames are frames 2 and 3 of the four (wl_rand0 and virus).
Frame 1 is the first, and frame 4 has no next frame streaming during its
correlation. Each frame takes 41,650 cycles: 16,400 in pass 1, 6,907 in
the angular correlation, 16,405 in pass 2, 1,934 in the translational
correlation and 4 idle.

The timer (OpenSTA's ``sta``) then reads the slow Liberty of the cells and
macros, the final netlist and sign-off's parasitics at slow_1p08V_125C,
sets the measured density and duty on every pin of every net for each
phase of each frame and each window, and writes the power of every
instance. The frame average is the cycle-weighted sum of the phase powers.
Units follow ``scripts/power_by_unit.py``, with the clock trees apart.
Two settings differ from a timing session, each because the analysis
would otherwise ignore the measured activity:

- No clock is defined. The analysis puts a clock's own rate on every pin
  of its network, also behind a closed gate, and takes no activity there
  (4,231 pins, 3.0%, in a first run that read the constraints' clocks).
- The macros' Liberty is copied for the run with the read-data arcs given
  as combinational. The analysis takes no activity on the output of a cell
  whose output arcs are clocked and that has no register group, nor on the
  nets behind it (1,736 pins, 1.2%).

The run fails on a missing input, an unparsed line of the counts or of a
power table, a bin without cycles, a clk net whose transitions differ from
the samples, a net whose phases do not add up to the averaged frames, an
SRAM clock whose edges differ from the counted ones, a net of the counts
that the timer lacks, and more than 2% of the pins unannotated. The first
run failed that way at 4.2% unannotated (the two causes above), and a
counts file cut short failed with ``FAIL .../counts.txt:21642: unparsed
line``.

SRAM ports
~~~~~~~~~~

The analysis charges the access energy of an SRAM clock under a ``when``
condition by the product of the condition's pin duties. The enable and the
write or read strobe of a port are high together, so a port that is busy
in a share d of the cycles is charged d squared of its accesses. The probe
therefore also counts each port's clock edges by the state of ``A_MEN``,
``A_WEN`` and ``A_REN``, and the script replaces the clock energy that the
analysis charged by the counted one. Both figures are given. In the pass-2
window the processing buffer's macros read in every cycle (d = 1), and
the two agree. In the virus window each macro of the streaming buffer
writes in half of the cycles and is charged a quarter, 2.05 mW too little
each.

Cross-check
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - window
     - sign-off
     - this run, ports by duty product
     - this run, ports counted
   * - virus (206,809 to 239,560 ns)
     - 63.03 mW
     - 63.03 mW (-0.5 uW)
     - 71.32 mW
   * - pass 2 (615,345 to 719,344 ns)
     - 59.06 mW
     - 59.06 mW (-0.5 uW)
     - 59.09 mW

By duty product the run gives sign-off's power instance by instance
within 4 uW in all over the virus window (0.5 uW over pass 2). The
differences lie in the SRAM macros and agree with the window's length,
which the run takes as 8,188 half periods (32,752 ns) against sign-off's
32,751 ns. With the ports counted the virus window is 8.29 mW higher, of
which 8.20 mW are the four macros of the streaming buffer and 0.09 mW the
angular-profile macro. Sign-off's own virus figure stays as sign-off gives
it.

Release 2.0
-----------

Frame power run of release 2.0, on its final netlist, DEF and sign-off
parasitics, with the scripts at commit cfc4c03 and the kinds of cell as at
commit fa3f893, which counts the delay cells as combinational. Powers are
in mW, with the SRAM ports counted.

.. list-table:: power by phase
   :header-rows: 1

   * - phase
     - cycles in two frames
     - share of cycles
     - power
     - share of energy
     - ports by duty product
   * - pass 1
     - 32,800
     - 39.4%
     - 53.95
     - 37.7%
     - 53.87
   * - angular correlation
     - 13,814
     - 16.6%
     - 60.30
     - 17.8%
     - 53.36
   * - pass 2
     - 32,810
     - 39.4%
     - 58.76
     - 41.1%
     - 58.69
   * - translational correlation
     - 3,868
     - 4.6%
     - 41.34
     - 3.4%
     - 39.62
   * - idle
     - 8
     - 0.0%
     - 20.23
     - 0.0%
     - 20.23
   * - frame average
     - 83,300
     - 100%
     - **56.31**
     - 100%
     - 55.02

The same two frames analysed on the activity of all their cycles at once
give 39.48 mW, because the duty products then mix the two buffers and the
phases.

.. list-table:: power by unit
   :header-rows: 1

   * - unit
     - pass 1
     - angular
     - pass 2
     - translational
     - idle
     - frame average
     - virus window
   * - image store
     - 31.70
     - 15.65
     - 30.77
     - 0.81
     - 0.77
     - 27.23
     - 26.12
   * - pixel writer
     - 0.29
     - 0.38
     - 0.29
     - 0.29
     - 0.34
     - 0.31
     - 0.48
   * - resampler
     - 2.07
     - 0.05
     - 1.62
     - 0.00
     - 0.01
     - 1.46
     - 0.09
   * - gather
     - 2.07
     - 1.53
     - 1.80
     - 1.44
     - 1.46
     - 1.84
     - 1.60
   * - interpolator
     - 0.61
     - 0.39
     - 0.55
     - 0.39
     - 0.39
     - 0.54
     - 0.39
   * - accumulator
     - 1.45
     - 3.99
     - 7.93
     - 3.88
     - 0.01
     - 4.53
     - 4.00
   * - correlator
     - 4.79
     - 26.57
     - 4.82
     - 22.81
     - 6.38
     - 9.25
     - 26.90
   * - sequencer and register file
     - 1.12
     - 1.15
     - 1.12
     - 1.14
     - 1.30
     - 1.12
     - 1.14
   * - control bridge
     - 0.08
     - 0.08
     - 0.08
     - 0.08
     - 0.09
     - 0.08
     - 0.08
   * - reset synchronizers
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
     - 0.01
   * - clock trees
     - 9.76
     - 10.49
     - 9.76
     - 10.48
     - 9.42
     - 9.91
     - 10.49
   * - all
     - 53.95
     - 60.30
     - 58.76
     - 41.34
     - 20.23
     - 56.31
     - 71.32

.. list-table:: power by kind of cell
   :header-rows: 1

   * - kind
     - pass 1
     - angular
     - pass 2
     - translational
     - idle
     - frame average
     - virus window
   * - SRAM macros
     - 28.03
     - 19.66
     - 34.27
     - 4.88
     - 0.03
     - 28.02
     - 29.68
   * - clock-tree cells and clock gates
     - 9.76
     - 10.49
     - 9.76
     - 10.48
     - 9.42
     - 9.91
     - 10.49
   * - sequential
     - 14.01
     - 21.32
     - 13.27
     - 19.16
     - 10.18
     - 15.17
     - 21.27
   * - combinational
     - 2.15
     - 8.83
     - 1.46
     - 6.82
     - 0.60
     - 3.20
     - 9.87

The clock trees contain 560 buffers and inverters and 994 clock gates,
which are clones of 20 gates placed at their sinks, so no tree cell lies
behind a gate. A gate's clock pin runs in every cycle and is booked to the
part from the root, and its output net to the part behind the gates.

.. list-table:: clock-tree power by part
   :header-rows: 1

   * - part
     - pass 1
     - angular
     - pass 2
     - translational
     - idle
     - frame average
     - virus window
   * - root to the gates, with the gates' clock pins
     - 9.17
     - 9.54
     - 9.17
     - 9.54
     - 9.23
     - 9.25
     - 9.54
   * - behind the gates
     - 0.59
     - 0.95
     - 0.59
     - 0.94
     - 0.19
     - 0.66
     - 0.95

The average is 56.31 mW, near the estimate of 58 mW made from the release
1.1 windows. Release 2.1's 15% cut brings it to at most 47.9 mW
when measured the same way.

Estimates of the recovery items
-------------------------------

The estimates run (``scripts/recovery_estimates.py`` at commit 4c7b7eb)
takes the frame power run of release 2.0, the slow Liberty, the final DEF
and netlist, and the model's sample points of the averaged frames' cases
(wl_rand0 at rot 255, virus at rot 0). Savings are in mW of the frame
average and of the virus window, with the SRAM ports counted, and beside
them as the analysis will charge them by duty product. Area is the Liberty
area of the added or removed cells.

.. list-table:: access energy of the 512x64 macro at the slow corner (pJ, per clock edge)
   :header-rows: 1

   * - access
     - A_MEN high
     - A_MEN low
   * - read (A_REN)
     - 55.88
     - 0.50
   * - write (A_WEN)
     - 66.28
     - 0.68
   * - write with read
     - 71.40
     - 1.94
   * - neither
     - 0.00
     - 0.00

Each ``A_DIN`` and ``A_BM`` pin adds 0.124 pJ a transition with ``A_MEN``
high, so a beat, whose data and mask reach all eight macros, adds about
half a write's energy.

.. list-table:: image-store reads a frame, four banks, averaged frames
   :header-rows: 1

   * - pass
     - reads now
     - bank word changes
     - reads skipped
     - saving in the pass
   * - pass 1
     - 65,536
     - 20,374
     - 68.9%
     - 19.23
   * - pass 2
     - 65,536
     - 4,664
     - 92.9%
     - 25.92

Reads now are the counted read edges of the run. Word changes are the
model's, counted along the resampler's point order with the gather's bank
addresses. Banks 0 to 3 change words 5,078, 5,056, 5,129 and 5,111 times in
pass 1 of either case, and in pass 2 1,290, 1,262, 1,290 and 1,262 times at
rot 255 and 1,089, 1,024, 1,088 and 1,024 times at rot 0.

.. list-table:: estimates
   :header-rows: 1

   * - item
     - frame average
     - share of 56.31 mW
     - virus window
     - area (um2)
     - by duty product (average, virus)
     - basis
   * - 1 store reads
     - 17.72
     - 31.5%
     - 0.00
     - +3,295
     - 20.80, 0.00
     - reads only where a bank's word changes, less 40 flops of last address
       and valid bit (0.69 more if the capture clock is also gated on a
       skipped read)
   * - 2 store writes
     - 1.77
     - 3.1%
     - 18.15
     - +12,193
     - 1.00, 13.49
     - three of the 8,192 writes a frame in four go, and so do three of four
       data and mask transitions at the macros, less 192 collection flops
   * - 3 idle units
     - 4.63
     - 8.2%
     - 2.06
     - +134
     - 4.63, 2.06
     - 1,137 ungated correlator registers (4.71 in each pass) gated in the
       passes and idle, 428 gather and interpolator registers (1.84 in the
       angular correlation) in the correlations and idle, 0.54 of it the
       leaf tree cells' share of their loads
   * - 4 clock tree
     - 1.39
     - 2.5%
     - 0.90
     - 0
     - 1.39, 0.90
     - the 179 leaf cells that drive the 994 clones, for the clones' share of
       their loads while the gate is closed, and the clones' own clock pins
       (0.87)
   * - 5 control-clock window
     - 0.00
     - 0.0%, dropped
     - 0.00
     - -2,424
     - 0.00, 0.00
     - 160 cells in front of the ``s_axil`` input registers (128
       dlygate4sd3, 9 dlygate4sd2, 5 dlygate4sd1, 18 buf_1 named as hold
       buffers), 0.3 uW, because the control port is idle in the frames
   * - 6 sizing
     - 0.05
     - 0.1%, dropped
     - 0.12
     - 0
     - 0.05, 0.12
     - a bound, the internal power of all 1,440 logic cells above the smallest
       drive, taken down to it

.. list-table:: power that the idle gates would stop, in the phases where they are closed (mW)
   :header-rows: 1

   * - cells
     - pass 1
     - angular
     - pass 2
     - translational
     - idle
     - frame average
     - virus window
   * - 1,137 correlator registers outside the lanes
     - 4.71
     -
     - 4.71
     -
     - 4.71
     - 3.71
     -
   * - their leaf tree cells' share
     - 0.62
     -
     - 0.62
     -
     - 0.62
     - 0.49
     -
   * - 428 gather and interpolator registers
     -
     - 1.84
     -
     - 1.83
     - 1.83
     - 0.39
     - 1.84
   * - their leaf tree cells' share
     -
     - 0.22
     -
     - 0.22
     - 0.22
     - 0.05
     - 0.22

The registers' figures are their power less leakage, almost all of it
internal power of the clock pins, since their data holds in these phases.
Item 3 in the estimates adds the two rows of each unit and takes off the
two new gates' own clock pins.

Items 1 to 4 are above 0.5% of the average. Item 5 is worth 0.3 uW of
power and stays a timing change, with its 160 cells and 2,424 um2 counted
before and after. Item 6 is dropped with its bound. Items 1 to 4 together
make about 25.5 mW of the average (45%) and about 21 mW of the virus window
with the ports counted. Item 1 alone exceeds the average's 15% (8.45 mW),
and item 2 alone the virus window's 10% (6.30 mW of sign-off's 63.03 mW,
which charges it 13.49 mW).

Item 1 saves more than the plan's 13 mW, because the workload's rotations
are small (rot 255 and 0), where a bank's word changes every 16 points in
pass 2. A large rotation changes words more often. Item 2 is small in the
average because the workload streams 4,096 beats a frame, but it is most
of the virus window's cut, with 12.4 mW of writes and 5.9 mW of data and mask
pins, less 0.2 mW for the collection registers' clock. Item 3's correlator
registers draw 4.71 mW in each pass, near the plan's 4.5 mW.

Note that the analysis charges a port busy in a share d of the cycles d
squared of its accesses (section SRAM ports). A skipped read that drops
both ``A_MEN`` and ``A_REN`` makes the measured saving of item 1 larger
than the true one (20.80 against 17.72 mW), and item 2 shows less in the
virus window than it saves (13.49 against 18.15 mW). Release 2.1's figures
should therefore be compared with the ports counted.

Commands
--------

Both scripts were run on release 2.0's layout of the closing run, from the
checkout's root, on 4 threads. ``R`` is the release's build folder
(``build/zelkova_rae_g125``), ``S`` the kit's SRAM Liberty folder and
``L`` the platform's slow cell Liberty, so that the four libraries are the
flow's ``SLOW_LIB_FILES``.

::

   python3 scripts/frame_power.py --netlist $R/7_final/zelkova_rae.v \
     --def $R/7_final/zelkova_rae.def \
     --spef $R/signoff/zelkova_rae_g125/parasitics/slow_1p08V_125C.spef \
     --liberty $L $S/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
       $S/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
       $S/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
     --out build/power/release_2_0 --window virus 206809 239560 \
     --window pass2 615345 719344 --table build/power/release_2_0/frame_power.rst

   python3 scripts/recovery_estimates.py build/power/release_2_0 \
     --netlist $R/7_final/zelkova_rae.v --def $R/7_final/zelkova_rae.def \
     --liberty $L $S/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
     --table build/power/release_2_0/estimates.rst

The first took 6 min 58 s (simulation 183 s, power of 13 bins 207 s, and
the tables, beside other jobs on the machine), and wrote the counts, the activity and instance power of each
bin, ``summary.json`` and the tables into its folder. The second took 33 s.
``--reuse-counts`` takes the counts of an earlier run in the same folder and
runs only the power (3 to 4 min).

Not run or not checked
----------------------

- Only the workload test was run, on release 2.0. No release 2.1 netlist
  exists yet.
- The bank word changes are the model's and were not counted on the
  netlist. The reads now were counted on the netlist.
- The estimates of items 3 and 4 take today's tree and share a leaf cell's
  power by its loads. The tree of release 2.1 is built anew.
- Item 6 is a bound from internal power alone, without the slack of each
  cell and without the lower input capacitance of a smaller cell.
- The SRAM energies are the kit's slow Liberty figures, which give one
  energy for each clock edge and pin transition.
