Release 1.3: metal-only ECO with spare cells
============================================

Release 1.3 adds ``IRQ_STATUS.WAITING`` with ``IRQ_ENABLE`` bit 2 and sets
the layout revision in ``ID`` to 0x02, on the routed layout of release 1.2,
by changing its signal wiring alone. Seventeen cells of the release 1.2
spare groups are wired into the change. The RTL change is in ``rtl/``,
which from this release holds the released sources, with the change kept
as ``eco/release_1_3_rtl.patch`` and ``eco/release_1_3_tb.patch``. The
layout change is ``eco/metal_patch.tcl``, applied by the stage
``flow/metal_eco.tcl`` to the release 1.2 database.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` was run from a fresh clone at
commit 7aa483f with a new, empty build folder, on 4 threads and 8 for the
detailed router and the two ECO stages. It made release 1.1's and 1.2's
sources from the checkout and checked their digests, rebuilt release 1.1
from synthesis to GDS, checked it against the release 1.1 digest, ran the
release 1.2 ECO, checked that layout against the release 1.2 digest, ran
the metal-only ECO with its timing report at both corners, the release 1.3
synthesis, the clock report of both clocks at three corners, the
four-state reset check, the ECO mutants, the floorplan check of the routed
DEF, the scan shift through every chain of the final netlist, the whole
sign-off run, the drop at the clock-tree cells, the pass-2 power and drop,
the IR maps, the slack by path group and the hand-off views. Every step
passed, in 2,100 s (35 min 0 s). The sign-off report's last lines:

::

   PASS  drc          3 of 3 items passed, 1334 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS zelkova_rae-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the ``zelkova_rae-metal`` rows of ``runs/signoff.csv``, and lock was not
applicable because the clone stands outside the project's working folder.
The view check's last line:

::

   PASS views: 2652 arcs at 3 corners within 5 ps optimistic and 10 ps pessimistic, abstract as the DEF

``signoff run signoff/zelkova_rae_metal.toml --release`` then ran on that
layout with the checkout at 73b3ad4, which adds the run's
``runs/signoff.csv``, IR maps and picture (section Release run). An earlier
closing run at db9b4b8 also passed and was replaced (section First closing
run).

Sources and start
-----------------

The earlier releases' sources are made from the checkout by taking the
later releases' patches off a copy, and each copy must give the digest of
that release's sources:

::

   PASS build/zelkova_rae/src holds the 21 source files of eco/release_1_1.sources
   PASS build/zelkova_rae_eco/src holds the 22 source files of eco/release_1_2.sources

``eco/release_1_1.sources`` was written by ``scripts/source_digest.py``
from the sources of commit 6ecfc6f, which release 1.1 was built from, and
``eco/release_1_2.sources`` from commit 0f5ef8a's sources with its two
release 1.2 patches applied. The check failed, as it must, on release
1.2's sources held to release 1.1's digest (``FAIL rtl/zelkova_rae.sv
differs``, ``FAIL tb/zelkova_rae_tb.sv differs``).

Both layouts rebuilt in the run gave the digests of the signed-off ones:

::

   PASS build/zelkova_rae/7_final/zelkova_rae.def equals the layout of eco/release_1_1.digest
   PASS build/zelkova_rae_eco/8_eco/zelkova_rae.def equals the layout of eco/release_1_2.digest

``eco/release_1_2.digest`` was taken from the release 1.2 closing run's own
build of 0f5ef8a, and a rebuild on this machine gave the same digest before
and after the release 1.1 synthesis moved to the sources made by make. The
check failed on the release 1.1 DEF held to the release 1.2 digest
(``FAIL ... COMPONENTS, NETS differ``).

Metal-only stage
----------------

The stage's own lines in its log:

::

   eco: 113726 start cells
   eco: u_regs.u_revision.u_bit0 now drives u_regs.revision\[1\], u_regs.u_revision.u_bit1 drives u_regs.revision\[0\]
   eco: 0 repair cells now before u_regs.s_axil_rdata\[0\]$_DFFE_PP0P_, 2 before u_regs.s_axil_rdata\[1\]$_DFFE_PP0P_
   eco: spare_control_03_flop clocked from clknet_leaf_318_clk, 19.4 um away
   eco: spare_control_02_flop clocked from clknet_leaf_20_clk, 7.6 um away
   eco: spare_control_05_flop clocked from clknet_leaf_7_ctl_clk, 26.9 um away
   eco: spare_control_04_flop clocked from clknet_leaf_0_ctl_clk, 125.9 um away
   eco: scan chain lengths 564 565 564 564 564 565 564 565 before, 564 565 565 565 565 565 565 565 after
   eco: 17 spare cells used, 72 nets touched
   eco: routed 72 touched nets, 56 of them with old wires
   eco: every cell as it was, 17 spare cells put to use

The patch finds every object by query: registers by name, release 1.2's
publish, slot and refused-beat nets by name, the write data of bit 2 as
the deepest net of its input's delay tree, the W1C enable as the input
shared by the next states of request bits 0 and 1, the ``IRQ_ENABLE``
hold term, ``irq``'s next state and the read decode of ``IRQ_STATUS`` and
``IRQ_ENABLE`` from the gates that bits 0 and 1 use, and the read value of
bit 2 at the hold mux in front of its read data register. Each spare cell
comes from the nearest control group with one free, and a function with a
new register takes its other cells from that register's group. Every
input of a cell in use left its group's tie net. The stage's list of the
cells (``9_metal/spare_use.txt``), with each cell's distance from the
nearest cell that it is wired to and from the centre of those cells,
clock, reset and scan wiring left out:

::

   cell                     kind   function                  x_um      y_um nearest_um centre_um
   spare_control_03_flop    flop   IRQ_STATUS.WAITING      1803.4    1512.0        4.3      69.3
   spare_control_02_flop    flop   flag history            1772.2    1258.7      111.8     500.8
   spare_control_05_flop    flop   IRQ_ENABLE bit 2        2026.1    1481.8        9.0     170.7
   spare_control_04_flop    flop   W1C request             1982.4    1130.2        9.5     281.1
   spare_control_03_inv_a   inv    IRQ_STATUS.WAITING      1801.9    1512.0       11.4     122.1
   spare_control_03_mux2    mux2   IRQ_STATUS.WAITING      1805.8    1504.4       11.4     491.4
   spare_control_03_nand2_a nand2  IRQ_STATUS.WAITING      1800.0    1519.6        8.5     153.5
   spare_control_03_a22oi   a22oi  IRQ_STATUS.WAITING      1799.0    1512.0        4.3      58.5
   spare_control_03_inv_b   inv    IRQ_STATUS.WAITING      1808.2    1519.6       12.4      14.5
   spare_control_03_nand2_b nand2  interrupt               1810.6    1504.4       14.8     153.6
   spare_control_05_nand2_b nand2  interrupt               2020.8    1474.2      219.2     224.4
   spare_control_02_inv_a   inv    read data bit 2         1770.7    1258.7       12.3      47.0
   spare_control_02_a22oi   a22oi  read data bit 2         1764.0    1266.3       24.7     289.8
   spare_control_02_nand2_b nand2  read data bit 2         1769.8    1247.4       12.3      48.5
   spare_control_05_mux2    mux2   IRQ_ENABLE bit 2        2027.5    1474.2        9.0     177.4
   spare_control_04_nand2_a nand2  W1C request             1980.5    1130.2       11.4     495.1
   spare_control_04_inv_a   inv    W1C request             1984.3    1122.7        9.5      10.4

The large distances from the centre come from long nets: the mux of the
status bit takes the refused-beat flag, which runs 1.7 mm from the writer.

The four new flops each took the nearest leaf of their own clock with
room, the nearest reset net of their own domain with room and the nearest
``scan_en`` net. The two control flops went into chain 5, the only chain
with control-domain flops, and the two core flops went into the nearest
chain, also chain 5, so that it held 569 flops. Seven moves of core flops
between neighbouring chains then gave lengths of 564 and 565:

::

   eco: u_corr.profile_difference\[1\]$_DFF_P_ moved from chain 5 to chain 3 after u_seq.pass_cy\[4\]$_DFFE_PP_, 110.6 um more wire
   eco: u_seq.error_count\[7\]$_DFFE_PP0P_ moved from chain 5 to chain 7 after u_seq.pass_cy\[7\]$_DFFE_PP_, -121.0 um more wire
   eco: u_corr.taps\[3\]\[6\]$_DFF_P_ moved from chain 7 to chain 6 after u_corr.angle_capture\[13\]$_DFF_P_, -22.7 um more wire
   eco: u_corr.zero_pipe\[0\]$_DFF_PP0_ moved from chain 5 to chain 7 after u_seq.error_count\[7\]$_DFFE_PP0P_, -69.0 um more wire
   eco: u_corr.retire\[6\]\[15\]$_DFFE_PP_ moved from chain 7 to chain 4 after u_corr.retire\[3\]\[0\]$_DFFE_PP_, 53.9 um more wire
   eco: u_corr.profile_difference\[3\]$_DFF_P_ moved from chain 5 to chain 3 after u_corr.profile_difference\[1\]$_DFF_P_, 7.6 um more wire
   eco: u_corr.retire\[8\]\[35\]$_DFFE_PP_ moved from chain 3 to chain 2 after u_corr.retire\[8\]\[36\]$_DFFE_PP_, -11.3 um more wire

The scan shift then passed through every chain of the final netlist,
4,519 of 4,519 scan flops, the stitched spare flops among them, and the
floorplan check counted 67 spare flops still clocked from a tie cell.

Revision bit 1 now reads 1, which opens a path from the read address ports
through the revision gate to ``u_regs.s_axil_rdata[1]``. On the first try
that path missed hold at the fast corner by 0.196 ns; release 1.2's hold
repair had given the same path of bit 0 two cells (a delay cell and a
buffer). The two bits therefore swap those cells along with their tie
cells, and the path of bit 1 then held +0.128 ns at the fast corner in the
closing run's timing report, with bit 0's path cut by its new tie-low.

Sign-off's frozen figures and items:

.. list-table::
   :header-rows: 1

   * - figure or item
     - value
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 73: 72 whose pins changed and one moved to make way
   * - ports, placement, ``base_layers``, pins, pin order, outline
     - 0 changes each
   * - layers TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
   * - supply nets (``scripts/route_changes.py``)
     - unchanged

The layers that changed are Metal1 to Metal5 and Via1 to Via4: a first
configuration that named them under ``layers`` failed with 27 to 72
changes on each of the nine. ``equiv`` proved the final netlist, whose
spare flops keep their spare names, equal to the synthesis of ``rtl/``,
and ``rtl`` passed against the RTL. Neither needed a setting, so no
'tool:' row was opened.

The router drew the 72 touched nets anew and moved one other net,
``u_corr.ref_difference[7]`` at x 1,991 to 2,009 um, y 1,121 to 1,155 um
beside ``spare_control_04``. Timed through that net after the stage, on the
router's own extraction, it keeps setup +6.244 ns and hold +0.513 ns at the
slow corner and +7.443 and +0.179 ns at the fast one, so it lies on no path
within 0.1 ns of its limit. The touched endpoints, D and scan inputs, all
met setup and hold at both corners. The least margins were setup
+1.697 ns at the slow corner (``u_regs.s_axil_rdata[1]``) and hold
+0.419 ns slow and +0.125 ns fast (the scan input of
``u_seq.frame_count[0]``, which now follows the new status flop).

The checks the project added were seen to fail on a bad input:
``scripts/route_changes.py`` on a copy of the final DEF with one supply
rail's width changed (``FAIL the supply nets' wiring differs``), and
``scripts/metal_report.tcl`` with 2 ns of hold uncertainty added to the
constraints (37 endpoints and nets listed, exit 1).

Before and after
----------------

Release 1.2 figures are from its closing run (run record Release 1.2),
release 1.3 figures from the closing run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - setup slack, worst
     - +0.530 ns
     - +0.531 ns
   * - hold slack, worst (fast corner)
     - +0.0611 ns
     - +0.0612 ns
   * - ``clk`` insertion, skew at slow / typical / fast
     - 1.560 / 0.454, 1.009 / 0.294, 0.681 / 0.194 ns
     - unchanged
   * - ``clk`` earliest register at slow / typical / fast
     - 1.321, 0.854, 0.581 ns
     - 1.187, 0.770, 0.523 ns (the history flop)
   * - ``ctl_clk`` insertion, skew at slow / typical / fast
     - 1.571 / 0.011, 1.000 / 0.006, 0.673 / 0.005 ns
     - 1.572 / 0.011, 1.002 / 0.008, 0.675 / 0.007 ns
   * - virus power, drop at 1.25 x (VDD, VSS)
     - 59.73 mW, 0.525%, 0.491%
     - 59.75 mW, 0.525%, 0.492%
   * - drop at the clock-tree cells at 1.25 x
     - 0.525%
     - 0.525%
   * - pass-2 power, drop at 1.25 x
     - 55.95 mW, 0.261%
     - 55.97 mW, 0.261%
   * - wire length, vias
     - 2,780,612 um, not recorded
     - 2,786,528 um, 304,885
   * - cell area, utilization
     - 652,529 um2, 59.15%
     - unchanged
   * - registers, ``logic_cells`` of the synthesis
     - 4,515, 29,888
     - 4,519, 29,905
   * - sign-off mutants, coverage
     - 29 of 30, 18 of 20; 100%
     - 29 of 30, 19 of 20; 100% of lines and branches
   * - ECO mutants
     - 11 of 13, 2 equivalent
     - 22 of 24, the same 2 equivalent

The ``clk`` insertion delay and skew are unchanged: the history flop went
on ``clknet_leaf_20_clk``, a leaf whose other sinks are clock gates, so it
is now the earliest register (1.187 ns at slow), but still later than the
earliest gate (1.106 ns). The leaves that gained a sink, as the clock report
gives their sinks' arrivals:

.. list-table::
   :header-rows: 1

   * - leaf
     - sinks
     - arrival slow / typical / fast, release 1.2
     - release 1.3
   * - ``clknet_leaf_318_clk``
     - 7, now 8
     - 1.468 / 0.945 / 0.640 ns
     - 1.472 / 0.948 / 0.642 ns
   * - ``clknet_leaf_20_clk``
     - 5, now 6
     - 1.184 / 0.768 / 0.522 ns
     - 1.188 / 0.771 / 0.523 ns
   * - ``clknet_leaf_7_ctl_clk``
     - 6, now 7
     - 1.568 / 0.999 / 0.670 ns
     - 1.571 / 1.001 / 0.672 ns
   * - ``clknet_leaf_0_ctl_clk``
     - 5, now 6
     - 1.562 / 0.996 / 0.671 ns
     - 1.571 / 1.002 / 0.675 ns

The release 1.2 leaf figures come from the same clock report run on the
release 1.2 layout with the release 1.3 leaf list; the other release 1.2
figures from its closing run.

Slack by path group
-------------------

``make margins`` against the release 1.2 closing run's figures (ns):

.. list-table::
   :header-rows: 1

   * - group
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - SRAM inputs
     - 2.999 to 3.008
     - 0.334, same
     - 6.017 to 6.016
     - 0.103, same
   * - SRAM outputs
     - 0.759, same
     - 4.714 to 4.708
     - 5.466, same
     - 1.686 to 1.682
   * - port registers
     - 0.567 to 0.565
     - 0.224, same
     - 1.103, same
     - 0.061, same
   * - crossings
     - 1.685 to 1.312
     - 1.111 to 1.115
     - 2.762 to 2.761
     - 0.165 to 0.162
   * - rest
     - 0.529 to 0.530
     - 0.296, same
     - 3.807, same
     - 0.079, same
   * - scan (shift mode)
     - 18.903, same
     - 0.224, same
     - 19.363 to 19.364
     - 0.061, same

No group loses more than 10 ps but the crossings' setup at the slow
corner, which loses 373 ps. Its worst endpoint moved from ``scan_out[5]``
to ``u_regs.s_axil_rdata[1]``: the delay cell and buffer that the revision
swap put in front of that register delay every path into it, the core
status bits that the control domain reads among them. The group keeps
1.312 ns.

What changed for the chip
-------------------------

The abstract and the pin order equal release 1.2's, file for file. The two
constraint files differ only in the register clock pin that the port
budgets are written against (``u_corr.angle_total[20]`` and
``u_regs.window_wdata[25]`` for ``u_corr.ref_difference[21]`` and
``u_regs.window_wdata[24]``), which follows the mean clock arrival
(``ctl_clk`` +2 ps at slow, +1 ps at typical and fast; ``clk`` +1 ps at
typical). In the timing models, at the slow corner, the setup of
``s_axil_wdata[2]`` grew by 1.01 ns, since it now also reaches the W1C
request flop in ``spare_control_04``, about 600 um from the port
registers; the setup of ``s_axil_araddr`` bits changed by -0.20 to
+0.23 ns and their hold by up to -0.19 ns, through the read of bit 2; and
89 clock-to-output arcs moved by -6 to +54 ps, the largest on
``s_axil_rdata[18]``, whose register now also drives the scan input of
the W1C request flop 93 um away. At the fast corner the same arcs moved by
at most +0.30 ns (setup of ``s_axil_wdata[2]``). The budgets are unchanged
and met. The chip's scan patterns must be made again from the new netlist,
because four flops joined chain 5 and seven flops changed chains.

Release run
-----------

``signoff run signoff/zelkova_rae_metal.toml --release`` on the layout of
the closing run, with the checkout at 73b3ad4, took 13 min 19 s:

::

   PASS  drc          3 of 3 items passed, 721 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zelkova_rae-metal: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check compared the run's figures with the rows that the closing
run wrote, and lock was not applicable for the same reason as above. The
release run's DRC left out the kit's extra rules, as sign-off does in a
release run of over 10,000 cells; the closing run's DRC ran them and
passed. Neither run checked density (the integration notes, section Fill
and density).

First tries
-----------

The patch was developed on the working build, with ``signoff run --only``
on the results.

* The first run stopped with ODB-0370: the spare cells and release 1.2's
  patch cells are marked dont_touch. The patch now lifts the mark while it
  rewires a cell and puts it back.
* The first balance of the chains moved two flops from chain 5 straight to
  the shortest chains, which lie across the die, with 2,341 and 1,804 um
  more scan wire, and one of them was a control-domain flop, because the
  leaf pattern ``clknet_leaf_*_clk`` also matches ``ctl_clk`` leaves. The
  leaves are now told apart by exact patterns, and flops move between
  neighbouring chains along the path of fewest moves.
* The tie swap of the revision opened the read-address path into
  ``u_regs.s_axil_rdata[1]``, which missed hold by 0.196 ns at the fast
  corner; the repair cells now move with the tie cells (section Metal-only
  stage).
* ``[frozen] layers`` first named the layers that may change, Metal1 to
  Metal5 and Via1 to Via4, and failed on each of them with 27 to 72
  changes, since the check compares the layers that it lists. It now lists
  the four top layers, which must stay, and ``base_layers`` holds the rest.
* The stage first extracted and timed the layout in its own session, but
  extraction drops the router's patches from the database that the stage
  writes, so the timing now runs after the stage.

First closing run
-----------------

The closing run at commit db9b4b8, from a fresh clone, also gave SIGNOFF
PASS (29 passed) with every project script passing, in 38 min 37 s. Its
W1C request took its NAND gate and inverter from groups 02 and 05, the
nearest free ones to the register file, while its flop sat in group 04,
so the write data and the request crossed the control corner three times:
the timing model's setup of ``s_axil_wdata[2]`` grew by 2.23 ns at the
slow corner, and 74 nets were rerouted. A function with a new register now
takes its gates from that register's group; the request's cells lie 9.5 to
11.4 um from the logic they join, the setup growth fell to 1.01 ns, and
the closing run above replaced that one.

Continuous integration
----------------------

``.ci/run`` on a fresh clone of 7aa483f with an empty ``HOME`` passed in
407 s (``10 passed, 0 failed``), while the closing run used the other
cores, and again on a fresh clone of 3bad7f3, which adds this record and
the documents, in 381 s.

Open
----

* The history flop sits in ``spare_control_02``, 112 um from the nearest
  cell it joins, and the W1C request in ``spare_control_04``, about 600 um
  from the register file, because each group holds one flop and the two
  nearer groups' flops were taken. The control unit has no free flop left
  within about 950 um of the register file.
* The revision's hold cells now sit in front of bit 1; a later revision
  that sets another bit needs the same move (integration notes, section
  Release 1.3).
* The two equivalent ECO mutants and the two correlator mutants without
  reset stand as in release 1.2.
