Release 2.1: power recovery of the 125 MHz grade
================================================

Release 2.1 is release 2.0 with its power cut, laid out again at 8.0 ns on
release 2.0's outline, pins, grid, landings, spare groups and spare flops.
Its ports, register map, ``ID`` and cycle behaviour at every port are
release 2.0's. Four changes carry the saving: reads of a bank word that the
bank read last are skipped and served from the bank's capture register,
each store channel writes half words instead of single beats, the
correlator, the gather and the interpolator stop their clocks while idle,
and the clock stage's gate copies stop more of the tree with them. The
``ctl_clk`` window is charged to the crossings alone, and each result port
has its own net from its register. The testbench is the locked one,
unchanged, and ``tests/power`` holds the activity and hazard benches that
sign-off runs beside it (``signoff/zelkova_rae_g125_lp.toml``).

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone of
commit 9eff826 with an empty build folder, on 4 threads and 8 for the
router stages. It synthesized ``rtl/`` at 8.0 ns, laid release 2.1 out to
the GDS, made release 2.0's sources from the checkout, rebuilt release
2.0's layout and checked it against the digest of the signed-off one, ran
the sign-off, the store window, the drop at the clock-tree cells, the IR
maps, the slack by path group, the views and their comparison with
release 2.0's, the port paths, hold cells, clock-tree power and frame
power, and passed in 1 h 48 min. The sign-off's report ended:

::

   PASS  drc          3 of 3 items passed, 3437 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=31510 ... power_mw=54.769 period_ns=8 setup_slack_ns=0.25094 hold_slack_ns=0.053723 timed_endpoints=2528
   SIGNOFF PASS zelkova_rae-g125-lp: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The sign-off run took about 58 minutes, and DRC, with the kit's extra
rules, ended last at 3,437 s. Lock was not applicable, since the clone had
no copy of the locked limits beside it, and the record was written, not
compared: its 20 rows came out equal to the committed ones. The make target went on:

::

   PASS VDD: worst drop at a clock cell 0.388% (4.19 mV at clkbuf_leaf_190_clk), limit 1.20%, over 2194 cells
   store VSS: worst 0.219% at 1.25x, clock cells worst 0.219% (limit 1.5%), largest local rise 0.067 points over 0.143% around (805, 555) um, build/zelkova_rae_g125_lp/ir_maps/ir_store_VSS.png
   setup: groups 0.2294, design 0.2294, other than port to port 0.2504, sign-off 0.2509 ns here and 0.2509 overall, held
   PASS views: 2652 arcs at 3 corners within 5 ps optimistic and 10 ps pessimistic, abstract as the DEF
   PASS: zelkova_rae.lef but for its antenna figures, pin_order.csv but for its budgets equal
   frames 2 to 3: 83300 cycles, average 34.29 mW with the SRAM ports counted, 30.42 mW with them by duty product, 27.22 mW on the activity of all the cycles at once

The store window drew 33.65 mW, and every figure of the first closing run
below came out the same. ``.ci/run`` with an empty home folder passed on
fresh clones of commit 9eff826 in 25 min 36 s, beside two sign-off runs,
and of commit a0a5e7c, which adds the gather gate bench to ``make ci``, in
14 min 29 s beside the closing run.

The release run, ``signoff run signoff/zelkova_rae_g125_lp.toml
--release``, was run on the same layout from a second checkout of commit
9eff826 that took the closing run's build folder and had the locked limits
beside it, so that the lock check applied. It took 30 min 14 s:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1111 s
   PASS  drc          3 of 3 items passed, 1804 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zelkova_rae-g125-lp: 31 passed; not applicable: rebuilt, levels, faults

At a release only the locked bench counts toward coverage and mutants, and
the kit's extra DRC rules are left out above 10,000 cells. Coverage stayed
at 100% of lines and branches. Four mutants of the new logic survived the
locked bench, as the review's finding P4 foresaw, and every one of them
fails a run of ``tests/power`` in the ordinary sign-off, where all 30 and
all 20 are caught:

::

   survivor 3 (all): rtl/rae_image_store.sv:209: 'rd_addr[p] == read_address[p]' stuck at 0, in the logic of u_store.read_hit
   survivor 94 (control): rtl/rae_image_store.sv:262: u_store.direct[0] stuck at 1 in 'flush[p / 2] | direct[p / 2]', in the logic of u_store.macro_write
   survivor 99 (control): rtl/rae_resampler.sv:59: 'pass1_start | pass2_start | run1 | valid1 | valid2 | run2' stuck at 1, in the logic of u_resampler.gate_en
   survivor 109 (control): rtl/rae_image_store.sv:157: u_store.collect[0] stuck at 1 as the condition of 'if (collect[c]) begin', in the logic of u_store.hold_frame

The release bars allow them (29 of 30 caught and 17 of 20, against 26 and
14).

An earlier release run, on the first closing run's layout (below) from a
checkout of commit 9eff826, gave the same result in 41 min 5 s.

First closing run
-----------------

The first ``make signoff SIGNOFF_FLAGS=--record``, from a fresh clone of
commit dca977e beside two other sign-off runs (releases 2.0 and 1.3,
below), gave the same layout (its DEF equal to the closing run's, its GDS
equal but for the time stamps) and SIGNOFF PASS with 29 passed in 58
minutes, 56 of them in DRC with the kit's extra rules. The make target
then failed three times after the sign-off:

* The store window's power run stopped on its window, because sign-off read
  the times given to it as variables as text (``power.from_ns must be a
  time within the run's 1473020 ns``). ``scripts/store_window.py`` now
  writes a copy of the configuration with the times in it (commit
  22a6431).
* The filter of the timing models' constraints missed the indented
  ``set_clock_latency`` lines that ``CTL_WINDOW`` selects (commit 5398b5c).
* ``make margins`` failed at the functional mode's slow corner:

  ::

     stream and result outputs  slow_1p08V_125C      1.985     0.254  s_axis_tready, res_data[39]
     setup: groups 0.2294, design 0.2294, sign-off 0.2509 ns here and 0.2509 overall, held
     FAIL: setup differs from sign-off

  The router's timer read the worst setup of the session at the path from
  ``s_axis_tlast`` to ``s_axis_tready``, 22 ps below sign-off's worst (a
  correlator lane at +0.251 ns), where the match is held to 15 ps. The
  path takes its input delay and its output delay from the same register's
  clock pin (1.678 ns late at the slow corner). OpenROAD's timer, given
  sign-off's libraries, parasitics, constraints and conditions of that
  session, takes that arrival at both ends, so it cancels and the path
  reads +0.389 ns. The router's timer derates the capture side's copy
  early, to 1.518 ns, and gives no reconvergence credit for it, so the
  path reads 0.160 ns lower.
  ``scripts/path_groups.tcl`` now holds the match on the worst path that
  does not run from an input port straight to an output port, and prints
  the port-to-port path apart (commit 9eff826). On that layout the other
  paths read +0.2504 ns against sign-off's +0.2509 ns, and all four
  sessions pass, as they do on the closing layouts of releases 2.0 and
  1.3. With a tolerance of 0.2 ps the func slow session fails.

The store window, views and reports were then run on that layout at commit
22a6431 and passed, and the figures of the first run were recorded
(``runs/signoff.csv``, 20 rows of ``zelkova_rae-g125-lp``).

Releases 2.0 and 1.3
--------------------

From fresh clones of commit dca977e, beside the release 2.1 run, ``make
signoff RELEASE=2.0`` made release 2.0's sources from the checkout, rebuilt
release 1.3 for its frozen check and release 2.0 itself, which gave the
digest of the signed-off layout, and gave SIGNOFF PASS (30 passed) in
1 h 49 min. ``make signoff RELEASE=1.3`` rebuilt releases 1.1 to 1.3 to
their digests and gave SIGNOFF PASS (30 passed) in 1 h 43 min. Both then
stopped at the views filter of the closing run, and their IR maps, slack
by path group and views (with release 2.0's comparison against release
1.3's) were made at commit 5398b5c on the same layouts and passed, in
6 min 23 s and 3 min 47 s. With the margins script of commit 9eff826,
``make margins`` passed again at all four sessions on both layouts, with
the port-to-port path printed apart (release 2.0 at func slow: other paths
+0.1514 ns against sign-off's +0.1612 ns, release 1.3: +0.5299 against
+0.5307 ns).

Both were then run again end to end from fresh clones of commit 31f2f79,
side by side on an otherwise idle machine. ``make signoff RELEASE=2.0``
rebuilt release 1.3 and release 2.0, whose DEF gave the digest of the
signed-off layout (checked by ``scripts/layout_digest.py`` after the run),
and passed in 1 h 38 min with SIGNOFF PASS (30 passed), its pass-2 window,
IR maps, slack by path group and views. ``make signoff RELEASE=1.3``
rebuilt releases 1.1 and 1.2 to their digests and release 1.3, and passed
in 1 h 31 min with SIGNOFF PASS (30 passed) and the same steps:

::

   SIGNOFF PASS zelkova_rae-g125: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS zelkova_rae-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

Targets
-------

Release 2.0's figures are those of its closing run (run record Release
2.0), and its frame average that of the frame power run on that layout
(section Release 2.0 by phase below). Release 2.1's are from the closing
run above and the frame power run on its layout.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - release 2.0
     - release 2.1
   * - whole-frame average of the workload, SRAM ports counted
     - 15% below 2.0, 47.9 mW
     - 56.31 mW
     - 34.29 mW (-39.1%)
   * - the same, as sign-off charges the SRAM ports
     - 
     - 55.02 mW
     - 30.42 mW (-44.7%)
   * - virus-window power, sign-off
     - 10% below 2.0, 56.7 mW
     - 63.03 mW
     - 54.77 mW (-13.1%)
   * - static drop at 1.25 x virus power, VDD and VSS
     - 2% per rail
     - 0.553%, 0.557%
     - 0.507%, 0.480%
   * - drop at the clock-tree cells, 1.25 x virus power
     - 1.5%
     - 0.553%
     - 0.485%
   * - store window: power, drop at 1.25 x, clock-tree cells
     - 2% per rail, 1.5%
     - 71.86 mW, 0.397%, 0.396%
     - 33.65 mW, 0.219%, 0.220%
   * - worst setup, sign-off
     - not below 2.0
     - +0.161 ns
     - +0.251 ns (slow corner)
   * - worst hold, sign-off
     - not below 2.0
     - +0.032 ns
     - +0.054 ns (fast corner)
   * - result outputs
     - +0.9 ns
     - +0.615 ns
     - +2.422 ns
   * - insertion delay, slow / typical / fast
     - 3.0 ns
     - 1.485, 0.950, 0.642 ns
     - 1.669, 1.067, 0.718 ns
   * - skew, slow / typical / fast
     - 0.6 ns
     - 0.541, 0.334, 0.226 ns
     - 0.554, 0.354, 0.240 ns
   * - result latency, frame interval
     - 2.0's cycles
     - 41,649, 41,650
     - 41,649, 41,650
   * - starting utilization with the spare cells
     - 57.0%
     - 56.39%
     - 56.64%
   * - logic cells (sign-off)
     - 
     - 30,298
     - 30,561
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - mutants, control mutants, coverage
     - 26 of 30, 14 of 20, 90%
     - 29 of 30, 19 of 20, 100%
     - 100%, 100% of the draw caught, 100% of lines and branches

The store window of release 2.0 was measured on its closing layout with a
copy of its configuration whose power window was the same run and times.
The drop figures are sign-off's at the analysed power, scaled by 1.25, and
the clock-tree cells' those of ``scripts/clock_ir.py``.

Power by phase and unit
-----------------------

Frame power run of release 2.1 (``make frame-power``) on the closing
layout, with the SRAM ports counted (section SRAM ports below). Powers are
in mW.

Power by phase (mW):

.. list-table::
   :header-rows: 1

   * - phase
     - cycles in two frames
     - release 2.0
     - release 2.1
     - change
   * - pass 1
     - 32,800
     - 53.95
     - 30.75
     - -43.0%
   * - angular correlation
     - 13,814
     - 60.30
     - 54.45
     - -9.7%
   * - pass 2
     - 32,810
     - 58.76
     - 28.42
     - -51.6%
   * - translational correlation
     - 3,868
     - 41.34
     - 42.09
     - +1.8%
   * - idle
     - 8
     - 20.23
     - 16.29
     - -19.5%
   * - frame average
     - 83,300
     - 56.31
     - 34.29
     - -39.1%

Power by unit (mW), the frame average and the virus window:

.. list-table::
   :header-rows: 1

   * - unit
     - release 2.0, frame
     - release 2.1, frame
     - release 2.0, virus
     - release 2.1, virus
   * - image store
     - 27.23
     - 8.15
     - 26.12
     - 16.61
   * - pixel writer
     - 0.31
     - 0.31
     - 0.48
     - 0.50
   * - resampler
     - 1.46
     - 1.60
     - 0.09
     - 0.07
   * - gather
     - 1.84
     - 1.54
     - 1.60
     - 0.14
   * - interpolator
     - 0.54
     - 0.48
     - 0.39
     - 0.01
   * - accumulator
     - 4.53
     - 4.58
     - 4.00
     - 4.31
   * - correlator
     - 9.25
     - 5.27
     - 26.90
     - 25.49
   * - sequencer and register file
     - 1.12
     - 1.12
     - 1.14
     - 1.14
   * - control bridge and reset synchronizers
     - 0.09
     - 0.10
     - 0.09
     - 0.11
   * - clock trees
     - 9.91
     - 11.10
     - 10.49
     - 12.59
   * - all
     - 56.31
     - 34.29
     - 71.32
     - 61.01

Power by kind of cell (mW):

.. list-table::
   :header-rows: 1

   * - kind of cell
     - release 2.0, frame
     - release 2.1, frame
     - release 2.0, virus
     - release 2.1, virus
   * - SRAM macros
     - 28.02
     - 9.11
     - 29.68
     - 18.03
   * - clock-tree cells and clock gates
     - 9.91
     - 11.10
     - 10.49
     - 12.59
   * - sequential
     - 15.19
     - 10.72
     - 21.31
     - 19.72
   * - combinational
     - 3.18
     - 3.37
     - 9.84
     - 10.67

Pass 2 lost half its power, almost all of it in the store's reads (30.77 to
4.15 mW), and pass 1 lost the store's reads and the correlator's idle
registers. The correlations keep the lanes and the streaming frame's
writes, so the virus window with the ports counted fell by 10.31 mW. The
two frames' phases add up to their union net by net, which the script
checks.

Each item's saving
------------------

The measured saving is the difference of the two frame power runs, taken
by unit, so each figure holds the item's own change and whatever the new
layout moved around it. Areas are those of stand-alone syntheses of the
changed modules at 8.0 ns against release 2.0's, without scan flops.

.. list-table::
   :header-rows: 1

   * - item
     - estimate, frame average
     - measured, frame average
     - estimate, virus window
     - measured, virus window
     - area
   * - 1 store reads and 2 store writes (image store)
     - 17.72 + 1.77 mW (writes of whole words)
     - 19.08 mW (27.23 to 8.15)
     - 18.15 mW (whole words)
     - 9.51 mW (26.12 to 16.61)
     - +8,980 um2 (739 to 839 flops), and +54 um2 in the writer
   * - 3 idle units (correlator, gather, interpolator)
     - 4.63 mW
     - 4.34 mW (11.63 to 7.29)
     - 2.06 mW
     - 1.87 mW
     - +1,545 um2 (3 gate cells and their enables)
   * - 4 clock tree
     - 1.39 mW
     - -1.19 mW (9.91 to 11.10)
     - 0.90 mW
     - -2.10 mW (10.49 to 12.59)
     - none
   * - 5 control-clock window
     - 0.3 uW, not a power item
     - not measured
     - 0
     - not measured
     - hold cells of the control port, 438 to 6
   * - 6 sizing
     - 0.05 mW, dropped
     -
     - 0.12 mW
     -
     -

Items 1 and 2 share the store and are measured together. Item 2 writes half
words, not the whole words that its estimate took, because whole-word
collection put the starting utilization over its bound (section Area), so
its virus saving is about half the estimate. The store's measured saving in
the frame average is larger than the estimate because the capture
registers of a skipped read no longer clock. Item 3 measures the
correlator, gather and interpolator together. Item 4 went the wrong way:
the new gates bring 667 more gate copies, each of whose clock pins runs in
every cycle, and the tree from the root to the gates grew with them, so the
clock trees draw 1.19 mW more in the frame average. The gates still pay,
because the registers behind them save more than their copies cost. Item 5
changes no measurable power and is kept for its margin and the hold cells
it frees. Item 6 was dropped (the specification, section Power recovery).

Area
----

.. list-table::
   :header-rows: 1

   * - netlist
     - cell area with scan flops
     - utilization at the floorplan
     - with the spare groups and flops (9,812 um2)
   * - release 2.0
     - 542,419 um2
     - 56.12%
     - 56.39%
   * - whole-word collection (192 flops), gates
     - 566,546 um2
     - 56.79%
     - 57.06%, over the bound
   * - half words, gates behind gates
     - 556,086 um2
     - 56.50%
     - 56.77%
   * - release 2.1 (lane gates beside the subtree's gate)
     - 551,610 um2
     - 56.37%
     - 56.64%

Whole-word collection gave 57.06% with the spare cells, over the
specification's 57.0%, so each channel holds one beat and writes half
words (64 hold flops in place of 192). The figures are
``scripts/check_floorplan.py``'s at the scan stage; the spare cells come
from placement, as for release 2.0.

Layouts on the way
------------------

The first release 2.1 layout (commit 64aa4c1, with the half words)
routed clean in about 6 minutes, but its clock report failed at the slow
corner:

::

   first 0.926 ns at u_corr.u_gate.u_cell_copy224/CLK
   last 1.795 ns at u_writer.frame_err$_DFF_PP0_/CLK
   skew_ns 0.869 (limit 0.600)
   FAIL: skew

The lanes' gates sat behind the correlator's new gate, so the tree reached
the outer gate's copies another gate delay ahead of its registers. The
lanes' gates were moved beside it on the free clock (commit f299356), with
an assertion that holds the lanes inside the outer gate's enable. The
second layout failed by less:

::

   first 1.116 ns at u_interp.u_gate.u_cell/CLK
   last 1.766 ns at u_writer.wr_line[5]$_SDFF_PP0_/CLK
   skew_ns 0.650 (limit 0.600)
   FAIL: skew

The registers' own arrivals spread from 1.368 to 1.576 ns (to the 99th
percentile), and the gate pins led them by about 0.2 ns as in release 2.0.
The tail came from the stream registers, which ``flow/port_clocks.tcl``
holds at least 30 ps after the mean: held at both corners with a
``sg13g2_buf_2``, five took two buffers in a row and were clocked up to
0.26 ns after the mean at the slow corner. The stream budget binds at the
slow corner only, where the stream inputs keep about 0.2 ns, while at the
fast corner they keep several nanoseconds and a later clock only narrows
their hold. Release 2.1 therefore holds them at the slow corner alone,
with ``sg13g2_buf_8`` (``PORT_CLOCK_SLOW_ONLY``, commit dca977e), which
put them 0.030 to 0.151 ns after the mean on the clock-tree database
against 0.031 to 0.252 ns, and the routed skew came to 0.554 ns at the
slow corner.

Placed timing and congestion
----------------------------

On the database with its clock tree at the slow corner, setup was +0.24 ns
(a 512x64 read), the stream inputs +0.241 ns and the result outputs
+1.764 ns (``make placed-timing``), and no stream register was clocked
before the mean. ``make congestion`` routes that database globally as the
route stage starts:

::

   Tightest area (734.4, 820.8) (763.2, 849.6) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
   0.0% of the die over capacity, 0 lines in the congestion report

The tightest area lies in the middle band west of the spine, and no gcell
of the store's channels or the spine is over capacity. Release 2.0's
rebuilt clock-tree database gives 96% at (2,088, 374) um and none over,
and the route stages of both layouts wrote no congestion report, which the
router writes only for an overflow. Release 2.0's one track of overflow at
the west end of channel Y, which its record took from an earlier version of
the router, was not seen again with this one. The nets through that
passage, read from release 2.0's routed layout, are 28 outputs of the
``u_store.capture_f0_p2`` flops climbing to the pixel select, 16 branches
of the write data to planes 2 and 3, six read-data nets and three tie
nets. In release 2.1 the write data of planes 2 and 3 is held in channel Y
itself.

Control-clock window, hold cells and the clock tree
---------------------------------------------------

On release 2.0's layout with sign-off's parasitics, the two forms of the
window give the crossings the same slack to the picosecond, and the
control port gains 0.600 ns in setup and hold at both corners (ns):

.. list-table::
   :header-rows: 1

   * - group
     - corner
     - setup, latency
     - setup, crossings
     - hold, latency
     - hold, crossings
   * - ``clk`` to ``ctl_clk``
     - slow
     - 0.807
     - 0.807
     - 1.225
     - 1.225
   * - ``clk`` to ``ctl_clk``
     - fast
     - 2.338
     - 2.338
     - 0.167
     - 0.167
   * - ``ctl_clk`` to ``clk``
     - slow
     - 1.883
     - 1.883
     - 1.094
     - 1.094
   * - ``ctl_clk`` to ``clk``
     - fast
     - 5.297
     - 5.297
     - 0.317
     - 0.317
   * - control port
     - slow
     - 0.561
     - 1.161
     - 1.192
     - 1.792
   * - control port
     - fast
     - 4.580
     - 5.180
     - 0.097
     - 0.697

Sign-off's timing check gave the same worst crossing slack in every
direction, corner and check as the project's report, and per endpoint the
two agreed within 4 ps but at one endpoint (``u_regs.centre_x[15]``, 14 ps
better in sign-off).

Hold cells by path group at the fast corner (``make hold-cells``):

.. list-table::
   :header-rows: 1

   * - group
     - release 2.0 cells
     - release 2.0 um2
     - release 2.1 cells
     - release 2.1 um2
   * - SRAM inputs
     - 180
     - 1,839.8
     - 282
     - 3,255.0
   * - clk to ctl_clk
     - 95
     - 1,310.0
     - 115
     - 1,685.6
   * - control port
     - 438
     - 6,390.3
     - 6
     - 50.8
   * - ctl_clk to clk
     - 119
     - 1,524.1
     - 96
     - 1,152.1
   * - inside clk
     - 5
     - 43.5
     - 43
     - 337.5
   * - inside ctl_clk
     - 61
     - 571.5
     - 0
     - 0
   * - scan ports
     - 3
     - 39.9
     - 4
     - 29.0
   * - stream inputs
     - 40
     - 299.4
     - 31
     - 243.1
   * - total
     - 941
     - 12,018.6
     - 577
     - 6,753.2

The control port's hold cells went from 438 to 6 and those inside
``ctl_clk`` from 61 to none. The SRAM inputs took 102 more, in front of the
store's new address and write multiplexers.

Clock-tree power at the virus window (``make clock-power``, sign-off's
power by instance):

.. list-table::
   :header-rows: 1

   * - part
     - release 2.0 cells
     - release 2.0 mW
     - release 2.1 cells
     - release 2.1 mW
   * - clk, root to the gates
     - 530
     - 7.040
     - 492
     - 6.772
   * - clk, gate copies
     - 994
     - 3.249
     - 1,661
     - 5.625
   * - clk, behind a gate
     - 0
     - 0
     - 0
     - 0
   * - ctl_clk
     - 31
     - 0.202
     - 42
     - 0.190
   * - all
     - 1,555
     - 10.491
     - 2,195
     - 12.586

Registers behind a gate went from 2,418 to 4,008 and those on the free
clock from 1,977 to 491, but the 667 more gate copies, each clocked in
every cycle, cost more than the tree before them saved.

The clock stage already clusters each gate's sinks before the tree is
built (at most eight within 40 um, a copy of the gate at each cluster), so
no tree buffer lies behind a gate, and it was left as it is.

Result outputs
--------------

After placement each result register's read-back and scan loads go behind
one ``sg13g2_buf_2`` beside it, and the port buffer takes the register's
net alone (``flow/result_ports.tcl``, 66 registers). The worst result
output went from +0.615 ns in release 2.0 to +2.422 ns on sign-off's parasitics (``make port-paths``).

Spare lookup
------------

``eco/lookup.tcl`` now adds the free ``spare_regs`` flops to the control
flops wherever a layout has them. On release 1.2's layout it returns the
same cells in the same order, so release 1.3's metal ECO rebuilds to its
digest (make signoff RELEASE=1.3 below), and on release 2.0's and 2.1's it
adds ``spare_regs_00_flop`` and ``spare_regs_01_flop``. Without lifting the
dont-touch of their tie nets, rewiring a spare flop's D pin stops with
ODB-0372, so ``eco/metal_patch.tcl`` lifts it while it rewires. The patch
has not been used on a spare flop in a layout.

Benches
-------

The activity probe in the locked bench counted, on the workload and poses
runs, reads per bank and pass equal to the model's word changes and 1,024
writes per plane of every clean frame, and no edge of a gated unit outside
its phases. On release 2.0's RTL every count fails (16,384 reads a pass,
2,048 writes a plane, no unit gate). The hazard bench's five runs pass, and
each check was seen to fail on a mutant: a skip-valid bit stuck at 0 (read
count), the frame clears removed (read count of ``words``), the scan clear
removed (``clears``), the flush after a core reset removed (``beats``), a
gate enable stuck at 1 (gate checks). Sign-off's mutants draw left one
survivor in the first run, ``collect`` stuck at 1 in the logic of
``hold_frame``. A cut frame in buffer 0 could not show it, so ``beats``
now also cuts a frame in buffer 1 while the writer starts again in buffer
0, and the mutant fails there (0 of the writes after the reset went into
buffer 1). The final contents of the eight store macros equal release
2.0's after 24 random streams with restarts, cut lines and resets, in a
bench that ran both stores side by side and was not kept.

The gather's enable was drawn by no sign-off run, but a probe that left the
last stage of its address line out of the enable changed nothing at the top
level, because each pass sends its points back to back. The gather gate
bench (``tests/power/gather_gate_tb.sv``, ``make gather-gate``) drives the
gather alone, with half of its 4,000 points after gaps, and holds the gated
clock to exactly the edges at which a point is in flight. That mutant
failed it with 2,560 errors, and so did the output stage left out of the
enable (11,526), the incoming point left out (22,924), the enable tied high
(9,187) and the output stage held a cycle longer (1,043). ``make
gather-gate`` takes about 9 seconds with the compile.

What failed on the way
----------------------

In order:

* Whole-word collection, at 57.06% with the spare cells (section Area).
* The hazard bench's watch after a reset counted the next frame's first
  half word once the store wrote half words, and its window was shortened
  to the cycles before that write.
* Synthesis read the window as inter-clock uncertainty and gave 563 more
  cells on release 2.0's RTL, so synthesis keeps the source-latency form.
* The sizing step resized about 1,150 cells and changed the workload's
  power by nothing measurable, and was dropped.
* The first two layouts' clock skew (section Layouts on the way).
* A check of the first layout was stopped when the machine ran three
  sign-off runs at once; its checks up to power had passed.
* The first closing run's make target, after its SIGNOFF PASS: the store
  window's times, the views filter and the margins match (section First
  closing run).


Frame power: method
-------------------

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

Release 2.0 by phase
--------------------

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

The estimates were made from release 2.0's layout alone, while the first
RTL of items 1 to 3 was being written beside them, and they were committed
after it (commit 4f2bb61 merges them). They confirmed items 1 to 4 and
dropped items 5 and 6 as power items, and the half-word writes were chosen
after them, for area. The estimates run (``scripts/recovery_estimates.py``
at commit 4c7b7eb) takes the frame power run of release 2.0, the slow Liberty, the final DEF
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

Commands of the release 2.0 runs
--------------------------------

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

* The release run left out the kit's extra DRC rules, which sign-off runs
  at a release only below 10,000 cells. The ordinary closing run ran them.
* ``make margins`` does not hold the path from ``s_axis_tlast`` to
  ``s_axis_tready`` to sign-off's figure, because the two timers derate
  its clock arrival differently (section First closing run). Sign-off's
  report does not list that path, and its +0.389 ns comes from an
  OpenROAD session set up as sign-off's.
* The frame power was measured on the workload run alone, and the bank word
  changes of the estimates are the model's.
* Only the metal patch's lookup of the ``spare_regs`` flops was checked,
  not a change that uses one.
* The gather's enable term of its last pipeline stage is covered by the
  next term in every top-level run, so a mutant that drops it survives
  where sign-off draws it. The gather gate bench (``make gather-gate``, in
  ``make ci``) catches it outside sign-off.
* No scan patterns were made and no flat chip timing was run.
