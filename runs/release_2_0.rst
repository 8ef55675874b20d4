Release 2.0: the 125 MHz grade
==============================

Release 2.0 lays release 1.3's RTL out again with ``clk`` at 8.0 ns and
``ctl_clk`` at 16.0 ns, on release 1.3's outline, macros, pins, grid and
supply landings. The RTL and the testbench are those of release 1.3,
unchanged. The constraints take both grades' periods from one table
(``CLOCK_GRADE``), the flow is the full layout of release 1.1 with the
grade's additions (port registers at their pins, stream register clocks
held after the mean, spare groups and register-file spare flops placed in
the flow), and ``signoff/zelkova_rae_g125.toml`` signs it off under the
same locked limits.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone at
commit 2749e34 with a new, empty build folder, on 4 threads and 8 for
the detailed router and the ECO stages. It synthesized ``rtl/`` at 8.0 ns,
laid release 2.0 out to the GDS, rebuilt release 1.3 (releases 1.1 and 1.2
to their digests, then the metal-only ECO) for the frozen check, and ran
the clock report of both clocks at three corners, the four-state reset
check at 8.0 ns, the spare reach, the floorplan check of the routed DEF,
the scan shift through every chain of the final netlist, the whole
sign-off run, the drop at the clock-tree cells, the pass-2 power and drop,
the IR maps, the slack by path group, the port paths on sign-off's
parasitics, the hand-off views and their comparison with release 1.3's.
Every step passed, in 2,747 s (45 min 47 s). The sign-off report's last lines:

::

   PASS  drc          3 of 3 items passed, 1648 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS zelkova_rae-g125: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The build folder of that run did not outlast its machine, so the closing
run was repeated on a new machine from a fresh clone at commit 9740cba,
whose flow, constraints, RTL and sign-off configuration are those of
2749e34, again with an empty build folder and ``SIGNOFF_FLAGS=--record``.
It ended in the same verdict (SIGNOFF PASS, 29 passed, record not
applicable; drc took 3,388 s beside the other run), wrote the same 20
figures to
``runs/signoff.csv`` (the file was unchanged), and took 5,117 s (1 h 25 min
17 s), since ``make signoff RELEASE=1.2`` ran beside it in another clone.
``eco/release_2_0.digest``, written by ``scripts/layout_digest.py``, holds
the digest of its final DEF by section, for a later change to start from.

``signoff run signoff/zelkova_rae_g125.toml --release --out
build/zelkova_rae_g125/signoff/release`` then ran on that layout, with the
checkout at 9740cba and sign-off's default core count (7.7 cores busy on
average), in 1,998 s (33 min 18 s), while ``make signoff RELEASE=1.1`` ran
in another clone. Its last lines:

::

   PASS  drc          3 of 3 items passed, 1989 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zelkova_rae-g125: 30 passed; not applicable: lock, rebuilt, levels, faults

The release bars passed, and record found the run's 22 figures equal to
those in ``runs/signoff.csv``. The run noted that the kit's extra DRC rules
are not run for a release of over 10,000 cells and that density was not
checked (section Metal density). Lock was not applicable in the clone,
which has no locked limits beside it to compare; ``signoff lock`` in the
working checkout passed.

Every bench run of the sign-off is the release 1.3 bench at
``+period_ns=8.0``, as the grade's design file gives them (the design check
lists the twelve runs with it). The workload run gave 41,649 cycles of
result latency and 41,650 of frame interval, as at 8.51 ns, and the virus
window at 206,809 to 239,560 ns and the pass-2 window at 615,345 to
719,344 ns, which are 8.0/8.51 of release 1.3's.

The 117.5 MHz line
------------------

The same checkout still signs off the earlier releases. ``make signoff
RELEASE=1.3`` from a fresh clone of commit bc61f9b rebuilt releases 1.1
and 1.2 to their digests, ran the metal-only ECO and gave SIGNOFF PASS (30
passed, the record check included) in 2,764 s (46 min 4 s). From fresh
clones of commit 9740cba, on 4 threads and 8 for the router stages:

.. list-table::
   :header-rows: 1

   * - command
     - last line of the sign-off report
     - setup, hold (ns)
     - time
   * - ``make signoff RELEASE=1.2``
     - ``SIGNOFF PASS zelkova_rae-eco: 30 passed; not applicable: lock, rebuilt, levels, faults``
     - +0.530, +0.0611
     - 4,662 s (1 h 17 min 42 s), beside the repeated closing run
   * - ``make signoff RELEASE=1.1``
     - ``SIGNOFF PASS zelkova_rae: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults``
     - +0.530, +0.0617
     - 4,304 s (1 h 11 min 44 s), beside the release run

Both record checks passed (22 of 22 figures equal to ``runs/signoff.csv``),
and every project script of the two runs passed.

Synthesis and floorplan
-----------------------

Synthesis runs release 1.3's script and settings on ``rtl/``, with the
grade's constraints, and leaves timing repair to the layout.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - cell area
     - utilization at the floorplan
   * - ``rtl/`` synthesized for 8.51 ns (release 1.3's reference)
     - 30,724
     - 473,256 um2; 538,980 with scan flops
     - 56.03%
   * - ``rtl/`` synthesized for 8.0 ns (release 2.0)
     - 31,076
     - 476,695 um2 (+0.73%); 542,419 with scan flops (+0.64%)
     - 56.12%
   * - the same, with the 65 spare groups and two spare flops (719 cells,
       9,812 um2)
     -
     -
     - 56.39%
   * - release 1.1, the freeze
     - 30,618
     - 472,108 um2; 537,763 with scan flops
     - 55.99%

The grade's netlist keeps the area of the same RTL at 8.51 ns within 1%,
and starts at the freeze's 55.99%, plus 0.04 points for the release 1.2
and 1.3 changes and 0.09 points for the shorter period. The grade needed
no more area to close, so the outline was not questioned. Synthesis
estimated the 8.0 ns clock met with 0.004 ns to spare. The cell counts
are synthesis's own. Sign-off's ``logic_cells`` of the release 2.0 netlist
is 30,298 (release 1.3: 29,905).

A first trial
-------------

A first layout at 8.0 ns was made in a scratch copy of commit 8e43645,
with the periods edited in its constraints and the release 1.1 source
step replaced by ``rtl/``. Its placement stopped on seven untimed
endpoints: the gate inputs behind the revision tie cells, which synthesis
of release 1.3's RTL keeps as cells, so that the timer cuts the gates'
arcs at them. The untimed-endpoint check now passes over an input whose
gate another input holds at a constant, and never over a register's data
pin (seen to fail on the same database with a false path to a register).
Routed, the trial met setup by +0.265 ns and hold by +0.026 ns in
sign-off's slack check, so the grade closed without a change of the RTL.
The grade's spare groups showed the fault of the next section.

Spare groups and the register file's spare flops
------------------------------------------------

The release 1.2 groups and mix are placed in the full flow after
placement. On the grade's placement the share by count left the writer,
whose refused-beat logic has one gate among the sequencer's cells 1.3 mm
from the rest of its unit, with a cell that k-means never gave a cluster:
the writer took 17 groups and kept a farthest cell at 1,293 um, and the
accumulator (1,046 um), the store (700 um) and the control unit (769 um)
were left short. In a full layout each group beyond the units' shares now
goes to the farthest cell of the unit that has it. Release 1.2's ECO keeps
its k-means, and the release 1.2 layout rebuilds to its digest.

.. list-table::
   :header-rows: 1

   * - unit
     - groups, release 1.2
     - farthest cell, release 1.2
     - groups, release 2.0
     - farthest cell, release 2.0
   * - correlator
     - 31
     - 348.6 um
     - 29
     - 335.6 um
   * - sampling
     - 11
     - 208.0 um
     - 9
     - 279.2 um
   * - control
     - 6
     - 382.6 um
     - 7
     - 396.0 um
   * - writer
     - 3
     - 387.3 um
     - 4
     - 265.2 um
   * - accumulator
     - 5
     - 368.2 um
     - 4
     - 322.4 um
   * - store
     - 15
     - 431.6 um
     - 12
     - 376.8 um

The groups are 65 of 11 cells, 1.95% of 36,639 logic instances counted at
placement (release 1.2: 71, counted on a routed layout with its clock
tree). Every unit's cells now have a group within 400 um. The distances are
those of placement. The repair steps after it move no spare cell but the
flops, which legalization can shift by a few um.

``flow/spare_flops.tcl`` found 135 register-file flops and 7 free control
flops, and added two spare flops (``spare_regs_00`` and ``01``, each with
its own tie), after which the farthest register-file flop lay 137.1 um
from a free one. On the routed layout ``scripts/spare_reach.py``, counting
the control unit's own flops, gave:

::

   135 of 135 register file flops within 150.0 um
   PASS: every register file flop within 150.0 um of a free spare flop, farthest 137.1 um

The check failed on release 1.3's final DEF, where no free control flop
lies within 1,174 um of a register-file flop (``0 of 133 register file
flops within 150.0 um``). The spare tie nets are held against the repair
steps of the full flow: in the first full layout the repair buffered them
for their fanout, so that the clock report counted 65 spare flops as
unclocked registers and stopped.

Placed timing
-------------

The port paths and the slack by path group were read at the slow corner on
the placed database (ideal clocks) and on the one with its clock tree, both
with placement parasitics (``make placed-timing`` in the closing run's
build folder), before routing. Setup slack by group (ns):

.. list-table::
   :header-rows: 1

   * - group
     - placed
     - with tree
   * - SRAM read 512x64
     - +0.174
     - +0.073
   * - SRAM read 256x32
     - +0.783
     - +0.858
   * - stream inputs
     - +0.340
     - +0.205
   * - stream and result outputs
     - +0.905
     - +0.812
   * - control port
     - +3.823
     - +1.308
   * - ``clk`` to ``ctl_clk``
     - +2.049
     - +1.241
   * - ``ctl_clk`` to ``clk``
     - +2.115
     - +1.894
   * - gather
     - +1.241
     - +1.069
   * - correlator
     - +0.335
     - +0.249
   * - rest
     - +0.556
     - +0.471

The worst stream input and result output paths on the database with its
tree, taken apart by ``scripts/port_paths.tcl`` (ns):

.. list-table::
   :header-rows: 1

   * - term
     - ``s_axis_tlast`` to ``s_axis_tready``
     - ``s_axis_tlast`` to ``u_writer.line[6]``
     - ``u_seq.res_data[4]`` to ``res_data[4]``
   * - outside the block
     - 3.400 in, 3.400 out
     - 3.400
     - 4.250
   * - port buffers
     - 0.265 (input and output)
     - 0.120
     - 0.383
   * - wires
     - 0.001
     - 0.037
     - 0.590
   * - logic
     - 0.317 (3 gates)
     - 2.925 (11 gates and a buffer)
     - 1.268 (2 buffers)
   * - register
     -
     - 0.329 setup
     - 0.357 clock to output
   * - clock against the mean
     -
     - +0.132
     - +0.009
   * - distance, port to register
     - 43 um
     - 383 um
     - 13 um
   * - slack
     - +0.205
     - +0.904
     - +0.812

The review's estimate of +0.06 ns for the stream inputs took release 1.3's
``port registers`` figure (+0.565 ns) for a stream path. That figure is the
control input ``s_axil_awaddr[3]`` to ``u_regs.centre_y[4]``, which held
about 4.5 ns of hold delay cells: the ``ctl_clk`` window applied as early
and late source latency costs a control-to-control path 0.6 ns at each end,
and the hold repair put the cells in. The review's reading of 4.3 of
4.85 ns used came from that figure, on a path of the 17.02 ns cycle.
Release 1.3's stream inputs had +1.341 ns to a register
(``s_axis_tuser`` to ``u_writer.frame_err``, 479 um away) and +0.613 ns on
the path from ``s_axis_tlast`` to ``s_axis_tready``, which passes through
three gates and has 8.0 - 3.4 - 3.4 - 0.26 = 0.94 ns at 8.0 ns whatever the
clock. That path is the stream's worst at 8.0 ns. Both port paths were
positive on the database with its tree, so routing started.

The 98 registers behind a stream input or a result output through port
buffers alone were moved to their pins at placement, 13 to 19 um from them
after legalization. The clock stage then gave 24 delay buffers to the
stream registers that its tree reached less than 30 ps after the mean,
after a first full layout with the rule at the mean itself left four
``wr_data`` registers 6 ps before the mean once routed. On sign-off's
parasitics none of the 68 stream input registers is clocked before the
mean. The result registers drive the register file's read-back as well as
the port, and the repair put the port behind two buffers of that long net
(1.27 ns), which the layout could still shorten.

Global route set setup at +0.17 ns and hold at +0.05 and +0.03 ns (``clk``,
``ctl_clk``) at the fast corner after one repair round. Two global-route
cells at the west end of channel Y (x 14 to 22 um, y 338 to 353 um) held 21
vertical wires against 20 tracks, before and after the repair round, where
the image store's plane-2 capture nets climb the west edge to the middle
band. Detailed routing was started with that overflow and ended with no
router marker and no antenna fault.

Sign-off figures
----------------

Release 1.3 figures are from its closing run (run record Release 1.3),
release 2.0 figures from the closing run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - setup slack, worst (slow corner)
     - +0.531 ns
     - +0.161 ns (a 512x64 read)
   * - hold slack, worst (fast corner)
     - +0.0612 ns
     - +0.0317 ns (an SRAM input)
   * - ``clk`` insertion, skew at slow / typical / fast
     - 1.560 / 0.454, 1.009 / 0.294, 0.681 / 0.194 ns
     - 1.485 / 0.541, 0.950 / 0.334, 0.642 / 0.226 ns
   * - ``ctl_clk`` insertion, skew at slow / typical / fast
     - 1.572 / 0.011, 1.002 / 0.008, 0.675 / 0.007 ns
     - 1.343 / 0.015, 0.858 / 0.011, 0.583 / 0.009 ns
   * - virus power, drop at 1.25 x (VDD, VSS)
     - 59.75 mW, 0.525%, 0.492%
     - 63.03 mW, 0.553%, 0.557%
   * - drop at the clock-tree cells at 1.25 x
     - 0.525%
     - 0.553%
   * - pass-2 power, drop at 1.25 x
     - 55.97 mW, 0.261%
     - 59.06 mW, 0.321%
   * - wire length, vias
     - 2,786,528 um, 304,885
     - 2,812,560 um, 303,822
   * - cell area, utilization
     - 652,529 um2, 59.15%
     - 653,024 um2, 59.17%
   * - registers, ``logic_cells``
     - 4,519, 29,905
     - 4,519, 30,298
   * - sign-off mutants, coverage
     - 29 of 30, 19 of 20; 100%
     - 29 of 30, 19 of 20; 100% of lines and branches
   * - frozen: ports, pins, pin order, outline, TopMetal2 against release 1.3
     - (reference)
     - 0 changes each

The virus power is 5.5% above release 1.3's, against 6.4% for the clock
ratio, because leakage and the share of the SRAMs that does not follow the
clock stay. The plan's estimate of 63.6 mW and 0.56% holds. The frozen
check lists the cells added, removed, moved and resized against release
1.3 too (5,544, 5,341, 34,686 and 22,728), which a new layout makes and no
goal of the grade bounds.

Slack by path group
-------------------

``make margins`` on the sign-off parasitics, in ns, release 1.3 to release
2.0. Release 1.3's figures come from the same script in its sign-off at
bc61f9b, whose layout is that of its closing run.

.. list-table::
   :header-rows: 1

   * - group
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - SRAM inputs
     - 3.704 to 2.160
     - 0.334 to 0.266
     - 6.614 to 5.742
     - 0.103 to 0.032
   * - SRAM read 512x64
     - 0.759 to 0.151
     - 5.991 to 5.840
     - 5.466 to 4.911
     - 2.183 to 2.106
   * - SRAM read 256x32
     - 1.417 to 1.063
     - 4.708 to 4.707
     - 5.781 to 5.329
     - 1.682 to 1.693
   * - stream inputs
     - 0.613 to 0.234
     - 0.224 to 0.208
     - 1.103 to 0.642
     - 0.061 to 0.060
   * - result ready
     - 2.394 to 1.653
     - 0.581 to 0.710
     - 3.413 to 2.852
     - 0.171 to 0.210
   * - stream and result outputs
     - 1.497 to 0.615
     - 0.616 to 0.398
     - 3.136 to 2.493
     - 0.189 to 0.137
   * - control port
     - 0.565 to 0.561
     - 1.183 to 1.192
     - 5.214 to 4.580
     - 0.085 to 0.097
   * - clk to ctl_clk
     - 1.312 to 0.807
     - 1.202 to 1.225
     - 3.619 to 2.338
     - 0.162 to 0.167
   * - ctl_clk to clk
     - 1.680 to 1.883
     - 1.115 to 1.094
     - 2.761 to 5.297
     - 0.332 to 0.317
   * - gather
     - 1.956 to 1.471
     - 0.316 to 0.338
     - 3.240 to 2.855
     - 0.088 to 0.102
   * - correlator
     - 0.530 to 0.342
     - 0.346 to 0.322
     - 3.257 to 3.025
     - 0.079 to 0.077
   * - rest
     - 0.861 to 0.727
     - 0.296 to 0.267
     - 3.106 to 2.650
     - 0.079 to 0.075

The worst path at 8.0 ns is a 512x64 read: ``u_store.u_f0_p1`` A_DOUT[32]
to its capture flop, whose SRAM clock arrives 0.20 ns after the flop's
(slack +0.161 ns in sign-off). Four inverters of the repair stand between
the pin and the flop. The ``ctl_clk`` to ``clk`` crossings keep +1.883 ns,
so the +0.20 ns of the review's G3 case is not reached, and the two
directions are reported apart. The router's timer gives the 512x64 read data
a slower edge than sign-off's (0.130 against 0.100 ns at A_DOUT[31] of the
same SRAM, same load, in the first full sign-off), so this path reads 10 ps
worse in ``make margins``, whose match with sign-off is therefore held to
15 ps, where it was 3 ps.

Views
-----

``make views`` built every view of release 2.0 and their check passed:

::

   PASS views: 2652 arcs at 3 corners within 5 ps optimistic and 10 ps pessimistic, abstract as the DEF

``scripts/compare_views.py`` compared them with release 1.3's, built in
the same run by ``make RELEASE=1.3 view-files`` (an excerpt, the whole list
is ``views/compare_1_3.txt`` in the build folder):

::

   differs  pin_order.csv (2 lines changed)
   differs  zelkova_rae.lef (1007 lines changed)
   differs  zelkova_rae.v (180506 to 181883 lines)
   differs  zelkova_rae_slow.lib (13508 lines changed)
   differs  zelkova_rae_func.sdc (454 lines changed)
   PASS: zelkova_rae.lef but for its antenna figures, pin_order.csv but for its budgets equal

The abstract equals release 1.3's but for its antenna figures, which follow
each layout's own wiring, and the pin table but for the reset pins' bounds,
which are the grade's periods. A first comparison that held both files to
byte equality failed on exactly those lines. Every other view differs, as
a new layout's must.

Metal density
-------------

The kit's density rules were run once on the release 2.0 layout of commit
6cdc009, whose DEF gives the same layout digest as the closing run's, with
``density = true`` under ``[decks]`` in a scratch copy of the configuration
that was not committed, and ``signoff run --only drc``, as for release 1.0
(run record Metal density). The run took 24 min 31 s.

.. list-table:: global density, whole block
   :header-rows: 1

   * - layer
     - release 1.0
     - release 2.0
     - kit's range
   * - Activ
     - 27.86%
     - 27.90%
     - 35% to 55%
   * - GatPoly
     - 18.22%
     - 18.15%
     - at least 15%
   * - Metal1
     - 25.21%
     - 25.31%
     - 35% to 60%
   * - Metal2
     - 18.96%
     - 19.03%
     - 35% to 60%
   * - Metal3
     - 21.56%
     - 21.59%
     - 35% to 60%
   * - Metal4
     - 22.83%
     - 23.03%
     - 35% to 60%
   * - Metal5
     - 22.08%
     - 22.02%
     - 35% to 60%
   * - TopMetal1
     - 53.79%
     - 53.79%
     - 25% to 70%
   * - TopMetal2
     - 1.22%
     - 1.22%
     - 25% to 70%

The same twelve rules failed as on release 1.0: the global minimum on
Activ (AFil.g), Metal1 to Metal5 (M1.j to M5.j) and TopMetal2 (TM2.c), and
the minimum coverage of 25% in 800 x 800 um windows on Metal1 to Metal5
(M1Fil.h 3 windows, M2Fil.h 20, M3Fil.h 17, M4Fil.h 16, M5Fil.h 13). No
maximum was exceeded. Every shortfall is one that fill cures, and the block
is handed over without fill, as before.

What failed on the way and what went unchecked
----------------------------------------------

* The trial's placement stopped on the revision ties, and its spare groups
  left four units short (sections A first trial, and Spare groups and the
  register file's spare flops).
* The first full layout's clock report stopped on 65 spare flops counted
  as unclocked, whose tie nets the repair steps had buffered.
* The first full sign-off failed power and ir because ``[power] workload``
  named the bench run without its ``+period_ns``, and record because no
  ``--record`` was given. It passed the other 28 checks, frozen included.
  Its slack-by-group match with sign-off failed by 10 ps on the 512x64 read
  path (section Slack by path group).
* The second full sign-off passed every check but record, and its view
  comparison failed on the abstract's antenna figures and the pin table's
  reset bounds (section Views).
* On the machine of the repeated closing run, whose CPU has AVX-512, the
  model test failed: ``sat.ref`` differed from its generator, since numpy's
  own AVX-512 kernels for sin, cos, exp, arctan2 and hypot differ from the
  C library's in the last bit and moved some pixels by one level. The
  generator now calls the C library's functions point by point, and
  regenerates every committed case unchanged both with and without numpy's
  AVX-512 kernels (``NPY_DISABLE_CPU_FEATURES=X86_V4``); the model test
  takes about 30 s instead of 10. The sign-off's bench reads the committed
  cases and was not affected.
* Global route overflowed by one track in two cells at the west end of
  channel Y, and detailed routing was started with it.
* The thinnest margins are the SRAM input hold of +0.032 ns at the fast
  corner, the 512x64 read's +0.161 ns and the ``clk`` skew of 0.541 ns at
  the slow corner, which grew from 0.488 ns when the stream registers'
  clocks were held 30 ps after the mean.
* Scan patterns, the chip's flat timing with this block and any test on
  silicon were not made.
