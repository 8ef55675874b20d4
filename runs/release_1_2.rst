Release 1.2: functional ECO with spare cells
============================================

Release 1.2 adds ``STATUS.WAITING`` and the layout revision in ``ID`` bits
7:0 to the routed layout of release 1.1, and 71 spare-cell groups for later
metal-only changes. The RTL and bench changes are the patches
``eco/rtl.patch`` and ``eco/tb.patch`` (since release 1.3 applied in
``rtl/`` and ``tb/`` and kept as ``eco/release_1_2_rtl.patch`` and
``eco/release_1_2_tb.patch``), which make applies to a copy of the frozen
sources. The layout change is ``eco/patch.tcl``, applied with the
spare groups of ``flow/spares.tcl`` by the stage ``flow/eco.tcl`` to the
release 1.1 database.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone at
commit 0f5ef8a with a new, empty build folder, on 4 threads and 8 for the
detailed router and the ECO stage. It rebuilt release 1.1 from synthesis to
GDS, checked the start, ran the ECO, the release 1.2 synthesis, the clock
report at three corners, the four-state reset check, the ECO mutants, the
floorplan check of the routed DEF, the scan shift through every chain of
the final netlist, the whole sign-off run, the drop at the clock-tree
cells, the pass-2 power and drop, the IR maps, the slack by path group and
the hand-off views. Every step passed, in 2,296 s (38 min 16 s). The
sign-off report's last lines:

::

   PASS  drc          3 of 3 items passed, 1545 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zelkova_rae-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the ``zelkova_rae-eco`` rows of ``runs/signoff.csv``, and lock was not
applicable because the clone stands outside the project's working folder.
The view check's last line:

::

   PASS views: 2652 arcs at 3 corners within 5 ps optimistic and 10 ps pessimistic, abstract as the DEF

``signoff run signoff/zelkova_rae_eco.toml --release`` then ran on that
layout with the checkout at 8d87460, which adds the run's
``runs/signoff.csv``, IR maps and picture (section Release run). An
earlier closing run with fewer spare groups is described in section First
closing run.

Start
-----

The release 1.1 layout rebuilt in the run gave the digest of the signed-off
one section by section:

::

   COMPONENTS    113737 against  113737 equal
   NETS           40277 against   40277 equal
   PASS build/zelkova_rae/7_final/zelkova_rae.def equals the layout of eco/release_1_1.digest

``eco/release_1_1.digest`` was written by ``scripts/layout_digest.py`` from
the release 1.1 layout rebuilt at commit 3899ff5, after a sign-off timing
run on it gave release 1.1's recorded figures exactly: setup +0.530336 ns,
hold +0.061695 ns, wire length 2.76939e+06 um, and the clock report's
1.560 / 0.454 ns. Two rebuilds in separate clones gave the same digest. The
check was seen to fail on a copy of that DEF with one fill cell taken out
(``FAIL ... COMPONENTS differ``).

ECO stage
---------

The stage's own lines in its log:

::

   eco: 39478 start cells
   eco: scan chain lengths 564 565 564 564 564 565 564 564
   eco: u_bridge.status_waiting$_DFFE_PP0P_ stitched between u_seq.pass_cy\[7\]$_DFFE_PP_ and u_corr.ref_difference\[9\]$_DFF_P_
   eco: u_bridge.status_waiting$_DFFE_PP0P_ clocked from clknet_leaf_313_clk, 3.36 um away
   eco: 35 cells added, 71 nets touched
   eco: 35 new cells placed, at most 92.241 um from their targets
   eco: patch routed 142 touched nets, 36 of them with old wires
   eco: hold repair added 4 cells
   eco: repair routed 6 touched nets, 0 of them with old wires
   eco: every start cell in place; 781 spare cells, 35 patch cells, 4 repair cells added

The patch finds every object by query: registers by name, port signals
behind their buffers, the scan chains by tracing each scan input back to
its driver, and the clock leaf as the nearest ``clk`` leaf net with room
under the fanout limit. Its 35 cells are the refused-beat NAND3, NOR2 and
a buffer at the writer, the publish term (XNOR2, AND3, NOR2, AND-OR), the
``WAITING`` flop and its mux in the bridge, the read decode of words 0x000
and 0x002 (two NOR4, AND4, NOR2B, NAND2B, NOR2B, AND2, NOR2B, AND2), nine
AND-OR gates into the read data and eight revision tie cells. The new flop
went into chain 7, which had 564 flops, and took its clock from a leaf
3.4 um away. Hold repair, run with 0.05 ns more uncertainty on the nine
touched endpoints only, added two delay cells and two buffers on the read
decode. Sign-off's frozen figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 749 (820 were added; the figure leaves out the 71 spare tie-high
       cells, which connect to nothing)
   * - ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0
   * - ``nets_rerouted``
     - 329
   * - ports, placement, pins, pin order, outline
     - unchanged

The router drew the 142 touched nets anew and moved 187 others to make way
(where those lie was not examined). The new cells of the register file
were placed up to 92 um from the point beside the logic they join, 19 of
the 35 over 30 um (the list is ``8_eco/eco_placement.txt``). The rows
there are packed, and their free sites are gaps of one to a few sites: a
single AND-OR gate put alone beside ``u_regs.s_axil_rdata[0]`` on the
release 1.1 layout moved 27 um to the nearest gap wide enough, and 10 to
19 um beside the other read-data registers, against 4 to 5 um in the
middle band. The eight revision gates and their tie cells share one
cluster about 80 um west of the read-data registers.

The slack of the nine touched endpoints, on the stage's own extraction,
with the constraints' uncertainty:

::

   slow  max     1.779 u_regs.s_axil_rdata[5]$_DFFE_PP0P_/D
   slow  min     1.070 u_bridge.status_waiting$_DFFE_PP0P_/D
   fast  max     3.993 u_bridge.status_waiting$_DFFE_PP0P_/D
   fast  min     0.110 u_regs.s_axil_rdata[5]$_DFFE_PP0P_/D

First attempts, on a copy
-------------------------

The patch was tried on a copy of the build before the closing run, with
``signoff run --only`` on the result. The first try failed equivalence on
``u_regs.s_axil_rdata[0]`` and ``[5]``: the patch had taken the read of
words 0x000 and 0x002 as blocked by any window access under way, while the
RTL lets a window access overwrite the read data only in the cycle in which
it ends (done, or cut by a core reset). The decode gained that term (two
gates), and equivalence passed. The second try failed ``electrical``: the
refused-beat flag crosses 1.7 mm from the writer to the bridge, and its
NOR2 gave a 2.65 ns edge (limit 2.51 ns), and the reset net that the new
flop shared with ``u_bridge.status_busy`` reached a fanout of 9. The flag
now leaves the writer through a buffer, and the flop takes the nearest
reset and scan-enable nets of the bridge that have room. Then equivalence,
electrical, slack, frozen, antenna and routing passed, and the first
closing run followed.

Before and after
----------------

Release 1.1 figures are from its own closing run (run record Release 1.1
sign-off), release 1.2 figures from the closing run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup slack, worst corner
     - +0.530 ns (slow)
     - +0.530 ns (slow)
   * - hold slack, worst corner
     - +0.0617 ns (fast)
     - +0.0611 ns (fast, the same stream input)
   * - clk insertion delay and skew, slow
     - 1.560 / 0.454 ns
     - 1.560 / 0.454 ns
   * - typical
     - 1.009 / 0.294 ns
     - 1.009 / 0.294 ns
   * - fast
     - 0.681 / 0.194 ns
     - 0.681 / 0.194 ns
   * - power at the virus window
     - 59.71 mW
     - 59.73 mW
   * - drop at 1.25 times, VDD / VSS
     - 0.525% / 0.491%
     - 0.525% / 0.491%
   * - drop at clock-tree cells at 1.25 times, VDD / VSS
     - 0.525% / 0.471%
     - 0.525% / 0.471%
   * - power at the pass-2 window, drop at 1.25 times, VDD / VSS
     - 55.94 mW, 0.261% / 0.248%
     - 55.95 mW, 0.261% / 0.248%
   * - cell area (sign-off), utilization (project script)
     - 641,496 um2, 58.85%
     - 652,529 um2, 59.15%
   * - wire length
     - 2,769,390 um
     - 2,780,612 um
   * - DRC, LVS, antennas, router markers
     - none
     - none
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 100%
     - 29 of 30, 18 of 20 (the survivors named are the two correlator
       registers without reset, as in release 1.1); 100%
   * - ECO mutants (``scripts/eco_mutants.py``)
     - 
     - 11 of 13 caught, 2 equivalent

The drop did not move, and the clock tree is the same: the new flop sits
on an existing leaf, and the spare flops' clocks are tied off, which the
clock report counts apart (``tied_off_registers 71``).

Slack by path group
-------------------

``make margins`` on each release's sign-off parasitics. For release 1.1 it
ran on a sign-off timing run of the rebuilt release 1.1 layout, whose
figures equal its record.

.. list-table::
   :header-rows: 1

   * - group
     - setup slow, 1.1 / 1.2 (ns)
     - hold slow
     - setup fast
     - hold fast
   * - SRAM inputs
     - 3.017 / 2.999
     - 0.334 / 0.334
     - 6.020 / 6.017
     - 0.100 / 0.103
   * - SRAM outputs
     - 0.759 / 0.759
     - 4.714 / 4.714
     - 5.466 / 5.466
     - 1.686 / 1.686
   * - port registers
     - 0.572 / 0.567
     - 0.234 / 0.224
     - 1.116 / 1.103
     - 0.061 / 0.061
   * - crossings
     - 1.688 / 1.685
     - 1.108 / 1.111
     - 2.763 / 2.762
     - 0.149 / 0.165
   * - scan (shift mode)
     - 18.931 / 18.903
     - 0.234 / 0.224
     - 19.363 / 19.363
     - 0.061 / 0.061
   * - the rest
     - 0.529 / 0.529
     - 0.296 / 0.296
     - 3.807 / 3.807
     - 0.079 / 0.079

Three figures lose more than 10 ps, all with setup slack of over half a
nanosecond left. The SRAM inputs lose 18 ps at the slow corner on the same
path, from ``u_regs.window_address[7]`` to the column SRAM's ``B_MEN``: the
router moved that register's output net to make way for the new cells in
the register file's corner, and its load rose from 0.055 to 0.058 pF
(+12 ps at the register, +5 ps at the next buffer). The port registers lose
13 ps at the fast corner and the scan group 28 ps at the slow corner, both
at ``s_axis_tready``: the refused-beat NOR2 reads the net into that output's
driver, which now reaches the writer's new cells, and the combinational
arc from ``s_axis_tlast`` grew by up to 65 ps at the slow corner. Hold at
the port registers at the slow corner lost 10.0 ps on ``wr_data[24]``,
whose input net was moved by the same rerouting near the writer.

What changed for the chip
-------------------------

The abstract and the pin order are unchanged (compared file to file with
release 1.1's). The constraints for the chip differ only in the register
clock pin that each port budget is written against, the one nearest the
mean arrival, which moved by 1 ps. The timing models differ: at the slow
corner the setup of ``s_axil_araddr`` and ``s_axil_arvalid`` grew by up to
838 ps and their hold by up to -172 ps, since they now also feed the new
read decode, the clock-to-output of 84 outputs moved by -34 to +57 ps, and
the arc from ``s_axis_tlast`` to ``s_axis_tready`` by +37 to +66 ps. The
budgets hold, as sign-off shows. The mean clock arrival at the port
registers moved by 1 ps (``clk`` 1.440 ns and ``ctl_clk`` 1.549 ns at the
slow corner).

Release run
-----------

``signoff run signoff/zelkova_rae_eco.toml --release`` on the closing
layout, with the checkout at 8d87460, took 13 min 49 s:

::

   PASS  drc          3 of 3 items passed, 711 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zelkova_rae-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures equal the closing run's (setup +0.530175 ns, hold +0.061098 ns,
59.731 mW, wire length 2.78061e+06 um). Lock is not applicable outside the
project's working folder, and the configuration lists no rebuilt view,
hardened block or fault.

First closing run
-----------------

The first closing run, at commit b66414f, had 54 spare groups shared by
count alone (1.51% of the logic instances). ``make signoff`` from a fresh
clone gave SIGNOFF PASS (29 passed) in 2,347 s, and ``signoff run
--release`` on it (checkout 0067d9d) gave SIGNOFF PASS (30 passed) in
936 s, with setup +0.530 ns and hold +0.0617 ns. That share left cells of
the control logic, the writer, the accumulator and the image store 530 to
760 um from the nearest group of their unit, too far for a spare to serve
them. ``flow/spares.tcl`` then gave more groups to the unit with the
farthest cell, up to 2% (commit 0f5ef8a), and the closing run above
replaced that layout. The added groups cost 0.6 ps of hold at the worst
endpoint and 0.2 ps of setup, and left the drop and the clock tree as
they were.

.. list-table::
   :header-rows: 1

   * - unit
     - groups, 54 / 71
     - farthest cell from a group (um), 54 / 71
   * - correlator
     - 31 / 31
     - 349 / 349
   * - resampler, gather, interpolator
     - 11 / 11
     - 208 / 208
   * - control
     - 2 / 6
     - 680 / 383
   * - writer
     - 2 / 3
     - 618 / 387
   * - accumulator
     - 2 / 5
     - 533 / 368
   * - image store
     - 6 / 15
     - 763 / 432

Spare groups in a full layout
-----------------------------

``make place SPARE_GROUPS=1`` on a copy of the build ran the placement
stage with ``flow/spares.tcl`` after its own script, in 30 s. On the placed
release 1.1 netlist, which has 36,122 logic instances before the clock
tree and repair, it placed 49 groups (539 cells, 1.49%), and setup at
placement stayed at +0.635 ns. The later stages were not run with them.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of d8f4f76 with an empty ``HOME`` passed in
339 s (``10 passed, 0 failed``). It lays out release 1.1 through placement
and runs the benches of both releases and the ECO mutants, but no part of
the ECO stage.

Open
----

* The cells that the patch places in the register file's corner lie up to
  92 um from their targets, since the free sites near the read-data
  registers are narrow gaps between packed cells. Timing of the touched
  paths has over 0.1 ns of hold and 1.7 ns of setup in hand.
* The spare groups leave no logic cell more than 432 um from a group of
  its unit. The limit of 2% of the logic instances stopped the rule of
  reach with the image store's farthest cells just over its aim of 400 um.
* Two ECO mutants (``WAITING`` without its ``s_axis_tlast`` or its line-127
  term) cannot be caught, because ``s_axis_tready`` falls only for a last
  beat on line 127 or in the first cycle after a core reset, when nothing
  is copied. The refusal implies both terms, so the RTL carries them only
  for clarity.
* Density before fill is unchanged in kind from release 1.1 and was not
  checked again.
