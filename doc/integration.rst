Zelkova-RAE integration notes
=============================

Zelkova-RAE is handed to the chip top as a hardened block with its own
supply landings, two synchronous clocks and a scan port. The behaviour at the
ports and registers is specified in the Zelkova-RAE interface document, and
the outline, macro places and grid in the Zelkova-RAE floorplan document.
These notes describe release 1.3, the layout of release 1.2 changed in its
signal wiring alone (section Release 1.3). Release 1.2 is the layout of
release 1.1 with a functional ECO and spare-cell groups added (section
Release 1.2). Release 2.0 is a second grade of the same design at 125 MHz,
which the chip can take into the same slot (section The two grades), and
release 2.1 is that grade with its power cut, in the same slot again
(section Release 2.1).

Views
-----

``make views`` builds every view of release 2.1 from its final database
into ``build/zelkova_rae_g125_lp/views`` and checks the timing models and
the abstract before it ends. With ``RELEASE=2.0`` it builds those of
release 2.0 into ``build/zelkova_rae_g125/views``, with ``RELEASE=1.3`` those of release
1.3 from ``build/zelkova_rae_metal/9_metal`` into
``build/zelkova_rae_metal/views``, with ``RELEASE=1.2`` those of release
1.2 from ``build/zelkova_rae_eco/8_eco`` into
``build/zelkova_rae_eco/views``, and with ``RELEASE=1.1`` those of release
1.1 from ``build/zelkova_rae/7_final`` into ``build/zelkova_rae/views``.
The rules are in ``flow/views.mk``. The table names the files of release
1.3, and every release takes the same files from its own final stage.

.. list-table::
   :header-rows: 1

   * - view
     - file in ``views/``
     - made from
   * - layout
     - ``zelkova_rae.gds``
     - a copy of ``9_metal/zelkova_rae.gds`` (``make metal``)
   * - abstract
     - ``zelkova_rae.lef``
     - the final database, by ``flow/views_abstract.tcl``
   * - netlist
     - ``zelkova_rae.v``
     - a copy of ``9_metal/zelkova_rae.v``, without supply pins or fill cells
   * - timing models
     - ``zelkova_rae_slow.lib``, ``zelkova_rae_typical.lib``,
       ``zelkova_rae_fast.lib``
     - the final database and that corner's SPEF, by ``flow/views_model.tcl``
   * - parasitics
     - ``zelkova_rae_slow.spef``, ``zelkova_rae_typical.spef``,
       ``zelkova_rae_fast.spef``
     - sign-off's extraction of ``9_metal/zelkova_rae.def``
   * - constraints
     - ``zelkova_rae_func.sdc``, ``zelkova_rae_shift.sdc``
     - ``constraints/func.sdc`` and ``shift.sdc`` as read on the final
       database at the slow corner, by ``flow/views_sdc.tcl``
   * - pin order
     - ``pin_order.csv``
     - the final DEF and the written constraints, by
       ``scripts/pin_table.py``
   * - IR maps
     - ``ir/ir_*.png``
     - copies of the maps that ``scripts/ir_maps.py`` drew from the
       release's own sign-off runs (``ir_maps/`` in its build folder)
   * - mean clock arrival
     - ``clock_arrival.txt``
     - the timing model sessions
   * - check
     - ``check.txt``
     - ``scripts/check_views.tcl`` and ``scripts/check_views.py``

The parasitics are sign-off's own (``signoff run --only parasitics`` on the
final DEF), so that the chip times the block with exactly the extraction it
was signed off with. That extraction scales the capacitance by 1.12 at the
slow corner and by 0.88 at the fast one, and holds the kit's via
resistances, neither of which the flow's own extraction in the clock report
does. The run takes about two minutes. ``make views`` fails if the release's
own sign-off has drawn no IR map, so that one grade's views never carry the
other's maps; the maps in ``doc/`` are release 2.1's.

Corners
~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - SPEF
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum capacitance
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - minimum capacitance

The kit has no fast SRAM view at -40 C, so the fast corner takes the -55 C
one, as the block's own sign-off does.

Timing models
-------------

Each model is one Liberty cell, ``zelkova_rae``, written in a session that
has only its own corner's libraries loaded, because with several corners in
one session the fast model takes the slow clock-to-output. The models hold
the setup and hold checks of every input against its clock, the
clock-to-output arcs of every output with an early and a late table, the one
combinational arc (``s_axis_tlast`` to ``s_axis_tready``), the clock pins'
insertion delay and pulse-width limits, and the pin capacitances and limits.

The models are written from ``constraints/func.sdc`` less three kinds of
lines, which are taken off at build time:

* ``set_driving_cell``, which the writer would count into every arc;
* ``set_timing_derate``, which the writer applies to the checks and not to
  the arcs, so that a model with derates is inconsistent;
* the ``ctl_clk`` source latency, which the writer leaves out.

The delays are therefore nominal at each corner. The chip applies its own
5% on-chip variation to the block's arcs, with the derates it uses for its
other cells.

The model leaves out:

* every path inside the block, which is closed by the block's sign-off,
  including the paths between ``clk`` and ``ctl_clk`` that rely on the
  arrival window below;
* clock uncertainty, which the chip sets on its own clocks;
* crosstalk, which neither the block's sign-off nor the model computes;
* the bound on the reset inputs. The constraints time ``rst_n`` and
  ``ctl_rst_n`` by a maximum delay of one cycle of their clock and no hold
  check, but the model holds them as plain setup checks against the clock
  pin. Since both are asynchronous at the chip, their setup arcs should be
  disabled there and the resets bounded as in the block;
* the scan shift mode. The models are functional only, with ``scan_en`` and
  ``test_mode`` at 0, so the shift mode is timed at the chip from the
  netlist and SPEF with ``zelkova_rae_shift.sdc``.

Check
~~~~~

``make check-views`` (part of ``make views``) times every port of the block
itself at each corner, from the final database with the same SPEF and
constraints and with the uncertainty taken off, and compares the figures
with the model at zero input slew and the constraints' output load. The
model's writer takes each late arc with every other input at its
transition limit, because their slews merge in shared gates, and each early
arc with ideal edges, so the block is timed the same way. A model
value may lie at most 5 ps on the optimistic side of the block's own figure
and at most 10 ps on the pessimistic side. The check also compares the
abstract with the final DEF: die size, and every pin's name, layer and
rectangle. It exits with 1 on any mismatch and on any file or line that it
cannot read.

.. list-table::
   :header-rows: 1

   * - arcs
     - count per corner
     - largest difference, model less block
   * - setup
     - 214
     - +0.01 ps
   * - hold
     - 210
     - +0.01 ps
   * - clock to output, late
     - 228
     - +9.4 ps (pessimistic, ``s_axil_rdata[3]`` at the slow corner)
   * - clock to output, early
     - 228
     - -3.4 ps
   * - combinational
     - 2 early, 2 late
     - +0.5 ps

The figures are from the view check of the release 1.3 closing run
(commit 7aa483f), and equal those of releases 1.1 and 1.2 within 0.02 ps. The cause
of the 9.4 ps on ``s_axil_rdata[3]`` was not examined.

Constraints for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

The two SDC files are the block's modes as its sign-off reads them, with the
port budgets written against one register clock pin of this layout, the one
nearest the mean clock arrival at the slow corner. They need no procedure of
the sign-off tools and serve to time the block from its netlist and SPEF in
the chip's context. ``clock_arrival.txt`` gives the mean arrival of each
clock at the port registers at each corner (for ``clk`` 1.440 ns at slow,
0.940 ns at typical and 0.653 ns at fast, and for ``ctl_clk`` 1.551, 0.972
and 0.646 ns, on the layout of release 1.3).

Requirements on the chip
------------------------

Clocks
~~~~~~

``ctl_clk`` must be ``clk`` divided by two, with every rising edge of
``ctl_clk`` arriving at the block's pin 0 to 0.6 ns after the rising edge of
``clk`` that it follows, at every corner. The block's constraints time every
path between the two clocks over that window, and the block has no
synchronizer between them, so an edge outside the window is not covered by
sign-off. Neither the timing models nor any chip-level check of the block's
ports can show a violation of the window. The chip must prove it on its own
clock tree.

Resets
~~~~~~

Each reset pin is sampled by a two-stage synchronizer in its own domain, for
assertion as for release, so the block's outputs keep their state until the
second rising edge of their clock after the pin falls. It must stay low for
at least 8 cycles of its own clock (``clk`` for ``rst_n``, ``ctl_clk`` for
``ctl_rst_n``), with both clocks running. Either reset can be applied alone. What each reset clears is
given in the interface document.

Scan access
~~~~~~~~~~~

In scan shift mode ``scan_en`` and ``test_mode`` are held at 1, both clock
pins carry the same 25 MHz scan clock, and ``rst_n`` and ``ctl_rst_n`` are
held at 1. The 8 chains run from ``scan_in[i]`` to ``scan_out[i]``, with
lengths that differ by at most one, and a lockup latch where a chain passes
from the ``ctl_clk`` tree to the ``clk`` tree. In the functional mode
``scan_en`` and ``test_mode`` must be 0, and ``scan_in`` and ``scan_out``
are held to the result record's budget.

Supply landings
~~~~~~~~~~~~~~~

Supply enters only through ten TopMetal2 landings, a VDD and a VSS landing
at each of the chip's five taps per rail, which the chip's grid must land
on. They are the abstract's only supply pins. The block has no ring. Each
landing is 150 by 30 um and reaches from the die edge into the block. The
rectangles below are those of the current layout, whose die is 2,275.68 by
1,625.40 um, and follow the rule given in the floorplan document.

.. list-table::
   :header-rows: 1

   * - tap
     - centre x (um)
     - VDD rectangle (um)
     - VSS rectangle (um)
   * - north, W/6
     - 379.28
     - (224.28, 1595.40) to (374.28, 1625.40)
     - (384.28, 1595.40) to (534.28, 1625.40)
   * - north, W/2
     - 1137.84
     - (982.84, 1595.40) to (1132.84, 1625.40)
     - (1142.84, 1595.40) to (1292.84, 1625.40)
   * - north, 5W/6
     - 1896.40
     - (1741.40, 1595.40) to (1891.40, 1625.40)
     - (1901.40, 1595.40) to (2051.40, 1625.40)
   * - south, W/3
     - 758.56
     - (603.56, 0.00) to (753.56, 30.00)
     - (763.56, 0.00) to (913.56, 30.00)
   * - south, 2W/3
     - 1517.12
     - (1362.12, 0.00) to (1512.12, 30.00)
     - (1522.12, 0.00) to (1672.12, 30.00)

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block.
The chip may route over the block only on TopMetal2, away from the landings.

Static drop
~~~~~~~~~~~

The specification allows 2% of static drop per rail at 1.25 times the
power-virus power, of which the block's own drop from its landings is the
share below. The chip's drop to the landings adds to it. The maps in
``views/ir/`` show the block's drop at the power-virus and pass-2 windows.

.. list-table::
   :header-rows: 1

   * - layout
     - virus power
     - drop at the virus power, worst rail
     - drop at 1.25 times the virus power
   * - commit 85bfa29
     - 61.3 mW
     - 0.354%
     - 0.44%
   * - release 1.0, commit b6bee98
     - 59.7 mW
     - 0.421% VDD, 0.395% VSS
     - 0.526% VDD, 0.493% VSS
   * - release 1.1, commit 13f47a8
     - 59.7 mW
     - 0.420% VDD, 0.393% VSS
     - 0.525% VDD, 0.491% VSS
   * - release 1.2, commit 0f5ef8a
     - 59.7 mW
     - 0.420% VDD, 0.393% VSS
     - 0.525% VDD, 0.491% VSS
   * - release 1.3, commit 7aa483f
     - 59.8 mW
     - 0.420% VDD, 0.393% VSS
     - 0.525% VDD, 0.492% VSS

Fill and density
~~~~~~~~~~~~~~~~

The block is handed over without fill, since the kit's fill generator runs
inside the chip's seal ring. Before fill, the kit's density rules find the
block's global density below the minimum on Activ (27.9%), Metal1 (25.2%),
Metal2 (19.0%), Metal3 (21.6%), Metal4 (22.8%), Metal5 (22.1%) and
TopMetal2 (1.2%, the landings alone), and some 800 um windows below 25% on
Metal1 to Metal5. TopMetal1 (53.8%) and GatPoly (18.2%) meet their ranges
and no maximum is exceeded. The chip's fill step must therefore run on
the merged GDS, where it can place fill among the block's own shapes,
since the abstract obstructs Metal1 to TopMetal1 over the whole block, and
the chip's density check must include the block's GDS. The figures are from the
release 1.0 layout, whose wiring release 1.1 changes only by its hold
repair. Release 1.2 adds 820 small cells and reroutes 329 nets, release
1.3 reroutes 73, and neither was checked again.

Release 1.2
-----------

Release 1.2 is the routed layout of release 1.1 with a functional change
and 71 spare-cell groups added by a scripted ECO (``flow/eco.tcl`` and
``eco/patch.tcl``). No cell of release 1.1 moved or was removed, and the
die, core, pins, pin order and supply landings are unchanged.

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.1
   * - register map
     - ``ID`` reads 0x5A4B0101 (0x5A4B0100 before), its bits 7:0 being the
       layout revision. ``STATUS`` bit 5, ``WAITING``, shows a frame's last
       beat refused. Both are specified in the interface document
   * - abstract, pin order
     - none: both equal release 1.1's, file for file
   * - timing models
     - at the slow corner the setup of ``s_axil_araddr`` and
       ``s_axil_arvalid`` grew by up to 0.85 ns and their hold fell by up to
       0.17 ns, since they also feed the new read decode. The clock-to-output
       of 84 outputs moved by -34 to +57 ps and the arc from
       ``s_axis_tlast`` to ``s_axis_tready`` by up to +66 ps, where the
       router moved wires for the new cells. The budgets are unchanged and
       met (run record Release 1.2)
   * - constraints
     - only the register clock pin that each port budget is written
       against, which moved with the mean arrival by 1 ps
   * - GDS, netlist, SPEF
     - new, with 820 cells added: 781 in the spare groups, 35 for the
       change and 4 cells of hold repair
   * - IR maps
     - redrawn from release 1.2 (section Static drop)

Spare groups
~~~~~~~~~~~~

The groups are shared over the units by their count of logic cells, with
more groups where a unit's cells lie far apart, and placed among each
unit's cells, so that every logic cell has a group of its unit within
about 430 um. The Zelkova-RAE plan, section Spare cells,
lists every group's place, which ``flow/spares.tcl`` also writes to
``8_eco/spare_groups.txt``.

.. list-table::
   :header-rows: 1

   * - unit
     - groups
     - centres or area (um)
   * - correlator
     - 31
     - x 1,057 to 2,243, y 180 to 1,461
   * - resampler, gather and interpolator
     - 11
     - x 391 to 842, y 655 to 1,004
   * - sequencer, register file and bridge
     - 6
     - (865, 1,023), (1,531, 880), (1,771, 1,256), (1,806, 1,513),
       (1,981, 1,131), (2,026, 1,478)
   * - pixel writer
     - 3
     - (188, 803), (379, 1,021), (806, 1,041)
   * - accumulator
     - 5
     - (944, 694), (948, 874), (1,130, 861), (1,265, 875), (1,726, 1,184)
   * - image store
     - 15
     - x 180 to 1,528 along both channels (y 255 to 273 and 1,356 to
       1,366) and beside the middle band (y 578 to 1,053)

Port budgets
------------

The block's timing assumes these external delays, counted from the mean clock
arrival at the block's port registers. Every input is driven by an
``sg13g2_buf_4`` and every output loaded with 10 fF in the block's sign-off.
``pin_order.csv`` lists every pin with its edge, layer, rectangle, clock and
budgets in both modes.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input delay
     - output delay
   * - pixel stream (``s_axis_*``)
     - ``clk``
     - 0 to 3.4 ns
     - 0 to 3.4 ns
   * - result record (``res_*``) and ``irq``
     - ``clk``
     - 0 to 4.25 ns
     - 0 to 4.25 ns
   * - control port (``s_axil_*``)
     - ``ctl_clk``
     - 0 to 7.7 ns
     - 0 to 7.7 ns
   * - scan ports, functional mode
     - ``clk``
     - 0 to 4.25 ns
     - 0 to 4.25 ns
   * - every data port, shift mode
     - scan clock
     - 0 to 10 ns
     - 0 to 10 ns

``s_axis_tready`` depends on ``s_axis_tlast`` through two gates in the same
cycle, which the pixel-stream budgets cover and the timing models hold as a
combinational arc.

Release 1.3
-----------

Release 1.3 is the routed layout of release 1.2 with its signal wiring
changed alone, by a scripted metal-only ECO (``flow/metal_eco.tcl`` with
``eco/metal_patch.tcl``). Seventeen cells of four spare groups of the
control unit are wired in for ``IRQ_STATUS`` bit 2 and ``IRQ_ENABLE`` bit
2, and revision bits 0 and 1 swap their tie cells for revision 0x02. No
cell was added, removed, moved or resized, fill included, and the die,
core, pins, pin order, supply landings and power grid are unchanged
(sign-off's frozen check, run record Release 1.3).

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - change from release 1.2
   * - register map
     - ``ID`` reads 0x5A4B0102. ``IRQ_STATUS`` bit 2, ``WAITING``, is set
       when a frame's last beat is refused, and ``IRQ_ENABLE`` bit 2
       enables it into ``irq``. All three are specified in the interface
       document
   * - masks
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5,
       nine masks. The cells' own layers up to the contacts, TopVia1,
       TopMetal1, TopVia2 and TopMetal2 are unchanged
   * - abstract, pin order
     - none: both equal release 1.2's, file for file
   * - constraints
     - only the register clock pin that each port budget is written
       against, which moved with the mean arrival (``ctl_clk`` +2 ps at
       the slow corner, +1 ps at the others)
   * - timing models
     - at the slow corner the setup of ``s_axil_wdata[2]`` grew by 1.01 ns,
       since it also reaches the new W1C request flop, and the setup of
       ``s_axil_araddr`` bits changed by -0.20 to +0.23 ns and their hold
       by up to -0.19 ns, through the read of bit 2. The clock-to-output
       of 89 outputs moved by -6 to +54 ps (``s_axil_rdata[18]``, whose
       register now also feeds a new scan input). The budgets are unchanged
       and met
   * - GDS, netlist, SPEF
     - new: the same cells with 72 nets rewired and one other net moved
   * - scan
     - four flops joined chain 5 and seven flops changed chains, all by
       wiring. The chains keep 564 or 565 flops, but the chip's scan
       patterns must be made again from the new netlist
   * - IR maps
     - redrawn from release 1.3 (section Static drop)

The chip takes again the GDS, the netlist, the SPEF, the timing models,
the constraints and its own scan patterns. The abstract and the pin order
stay as they are.

RTL for the chip's simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.3 on, ``rtl/``, ``tb/`` and ``design.json`` hold the
released sources. The chip's RTL simulation and lint take the files of
``design.json``'s ``files`` list, in that order, with the kit's Verilog
models of the standard cells (``sg13g2_stdcell.v`` with ``sg13g2_udp.v``),
for the clock-gate cell and the revision's tie cells that the RTL
instantiates, and of the SRAMs (``libs.ref/sg13g2_sram/verilog``).
``make sources`` makes the sources of release 1.2 in
``build/zelkova_rae_eco/src`` and of release 1.1 in
``build/zelkova_rae/src`` from the patches in ``eco/``, and checks each
against the digest of that release's sources.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A logic fix is made on the layout by changing wires alone, with the cells
of the spare groups, as ``eco/metal_patch.tcl`` does for release 1.3. Each
group holds two inverters, two NAND2, a NOR2, an AND-OR-invert
(``sg13g2_a22oi_1``), a 2:1 mux, a buffer, a scan flop with reset and a
tie-high and a tie-low cell. Their inputs are on the group's tie-low net
and their outputs are open. A fix takes the cells of the nearest group of
the unit that it changes, moves every input it uses from the tie net to
the new signals and its loads onto the outputs. A spare flop takes its
clock from the nearest leaf of its own clock with room under the fanout
limit, its reset from its own domain's reset tree and ``scan_en``, and is
stitched into the nearest scan chain, with flops moved between
neighbouring chains where the chains would otherwise differ by more than
one. Only the Metal1 to Metal5 wiring and the Via1 to Via4 cuts change.
The sign-off configuration keeps ``base_layers`` and lists the four top
layers in its ``[frozen]`` table, which proves the change metal-only. The
Zelkova-RAE plan, section Spare cells in use, gives each cell's function
and distance. What the groups hold after release 1.3, by unit:

.. list-table::
   :header-rows: 1

   * - unit
     - used by release 1.3
     - still free
   * - correlator, resampler with gather and interpolator, pixel writer,
       accumulator, image store
     - none
     - every cell of their 65 groups
   * - sequencer, register file and bridge
     - 17 cells: the flops of ``spare_control_02`` to ``05``, both
       inverters, both NAND2, the mux and the a22oi of ``03``, an inverter,
       a NAND2 and the a22oi of ``02``, a NAND2 and an inverter of ``04``,
       the mux and a NAND2 of ``05``
     - ``spare_control_00`` and ``01`` whole, and in ``02`` to ``05`` 19
       gates (4 inverters, 3 NAND2, 4 NOR2, 2 a22oi, 2 muxes, 4 buffers)
       and a tie-high and a tie-low in each

The layout revision changes with every such fix. Each bit of ``ID`` bits
7:0 enters the read data through its own AND-OR gate
(``u_regs.eco_revision_bitN``), whose input A2 is driven by one tie cell.
In release 1.3 the tie-high ``u_regs.u_revision.u_bit0`` drives bit 1 and
the tie-low ``u_bit1`` drives bit 0, and bits 2 to 7 keep their own
tie-lows. A new revision swaps tie cells between bits, or takes a tie cell
of the nearest spare group (``spare_control_02`` or ``03``, 70 to 170 um
from the revision gates). A bit that reads 1 opens a path from the read
address ports to its read data register, which needs about 0.2 ns of hold
delay at the fast corner, so the repair cells in front of the read data
registers move with the tie cells: release 1.3 moved a delay cell and a
buffer from bit 0 to bit 1.

The two grades
--------------

Release 1.3 is the grade at 117.5 MHz and release 2.0 the grade at
125 MHz. Release 2.0 is a new full layout of release 1.3's RTL, unchanged,
on the same outline, with the same pins and pin order, macro places, power
grid and supply landings. Sign-off's frozen check of release 2.0 compares
its ports, pins, pin order, outline and TopMetal2 landings with release
1.3's final DEF, so a chip can take either grade into the same slot. Both
are built from one checkout, and the chip's RTL simulation takes the same
sources for both (section RTL for the chip's simulation).

.. list-table::
   :header-rows: 1

   * - grade
     - release
     - ``clk``
     - ``ctl_clk``
     - views
   * - 117.5 MHz
     - 1.3
     - 8.51 ns
     - 17.02 ns
     - ``make views RELEASE=1.3``, in ``build/zelkova_rae_metal/views``
   * - 125 MHz
     - 2.0
     - 8.0 ns
     - 16.0 ns
     - ``make views``, in ``build/zelkova_rae_g125/views``

Views of each grade
~~~~~~~~~~~~~~~~~~~

For each grade the chip takes that grade's own set of views: the GDS, the
abstract, the timing models at the three corners with that grade's clocks,
the netlist, the SPEF, the constraints of both modes with that grade's
periods, the pin order and the IR maps at that grade's power. The views of
one grade never serve the other. The two layouts differ in every cell
place and wire, so the models' arcs, the clock arrival that the port
budgets are written against (``clock_arrival.txt``) and the scan chains
differ too, and the chip makes its scan patterns for each grade from that
grade's netlist.

Telling the grades apart
~~~~~~~~~~~~~~~~~~~~~~~~

Function, register map and cycle behaviour are the same in both grades,
and ``ID`` reads 0x5A4B0102 in both. The chip therefore tells the grades
apart by its own part number. A later change to either layout takes the
next layout revision that neither grade has used, so the first such change
reads 0x5A4B0103 whichever grade it is made on.

Clocks at 125 MHz
~~~~~~~~~~~~~~~~~

At 125 MHz ``clk`` has a period of 8.0 ns and ``ctl_clk`` of 16.0 ns
(62.5 MHz). ``ctl_clk`` must still be ``clk`` divided by two, with every
rising edge arriving at the block's pin 0 to 0.6 ns after the rising edge
of ``clk`` that it follows, at every corner, as in section Requirements on
the chip. Every other requirement on the chip holds in both grades as
stated there. The port budgets keep their nanoseconds (section Port
budgets), the reset lengths their cycles, and scan shift runs at 25 MHz.

Spare cells of releases 2.0 and 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 places its spare groups in the full flow, 65 groups of the same
eleven cells, every cell free. Each group beyond the units' shares sits at
the farthest cell of its unit, so every unit's logic has a group within
400 um. Two more spare flops with a tie-low each, ``spare_regs_00_flop``
and ``spare_regs_01_flop``, stand beside the register file, so that every
register-file flop has a free spare flop of the control unit within
150 um (137 um at most). Release 2.1 places the same groups and flops
(133 um at most). A metal-only change on either follows the procedure
above. ``eco/lookup.tcl`` takes the free ``spare_regs`` flops as control
flops wherever a layout has them, and ``eco/metal_patch.tcl`` lifts their
tie nets' dont-touch while it rewires them. In release 2.0 the revision ties
``u_regs.u_revision.u_bit0`` to ``u_bit7`` feed the read data through the
gates that synthesis built for them, and a new revision swaps those tie
cells.

Power at 125 MHz
~~~~~~~~~~~~~~~~

Dynamic power rises with the clock. Release 2.0 draws 63.03 mW in the
power-virus window (release 1.3: 59.75 mW), a little less than the clock
ratio gives because leakage and part of the SRAM power do not follow the
clock. The block's own drop at 1.25 times that power is 0.553% on VDD and
0.557% on VSS (release 1.3: 0.525% and 0.492%), against the 2% of the
specification, and 0.553% at the clock-tree cells. The pass-2 window draws
59.06 mW with 0.321% of drop at 1.25 times (run record Release 2.0). The
chip's power plan must take the grade's own figure, and the IR maps of
each grade come with its views.

Release 2.1
-----------

Release 2.1 is the 125 MHz grade with its power cut. Its ports, pins, pin
order, outline and TopMetal2 landings equal release 2.0's (sign-off's
frozen check against release 2.0's final DEF), and its function, register
map, cycle behaviour and ``ID`` (0x5A4B0102) are release 2.0's, so the chip
tells the two apart by its own part number, as it tells the grades apart.
``ctl_clk`` keeps every requirement of section Clocks at 125 MHz.

What the chip retakes
~~~~~~~~~~~~~~~~~~~~~

The chip takes every view of release 2.1 anew from ``make views``
(``build/zelkova_rae_g125_lp/views``). Compared file by file with release
2.0's, the abstract equals it but for its antenna figures and the pin order
but for its budgets. The GDS, netlist, SPEF and timing models differ, since
every cell place and wire is new, and so do the scan chains (8 chains of
577 or 578 flops), so scan patterns are made from release 2.1's netlist.
The constraints of release 2.1 charge the ``ctl_clk`` window to the paths
between the two clocks as inter-clock uncertainty instead of as source
latency on ``ctl_clk`` (the Zelkova-RAE plan, section Power recovery); the
window itself is still a requirement on the chip, and the timing models
leave it out as before.

Power of each release
~~~~~~~~~~~~~~~~~~~~~

The figures are at the slow corner, from each release's sign-off and, for
the frame average, from ``make frame-power`` on its final layout (run
records Release 2.0 and Release 2.1). The chip's power plan takes the
release's own figures, and the IR maps of each release come with its
views.

.. list-table::
   :header-rows: 1

   * - release
     - virus window
     - drop at 1.25 x, VDD and VSS
     - second window
     - whole-frame average of the workload
   * - 1.3, 117.5 MHz
     - 59.75 mW
     - 0.525%, 0.492%
     - 55.97 mW (pass 2)
     - not measured
   * - 2.0, 125 MHz
     - 63.03 mW
     - 0.553%, 0.557%
     - 59.06 mW (pass 2), 71.86 mW (store window)
     - 56.31 mW
   * - 2.1, 125 MHz
     - 54.77 mW
     - 0.507%, 0.480%
     - 33.65 mW (store window)
     - 34.29 mW

The store window is the store's heaviest legal load, a frame streaming
into one half of the store during pass 1 of the frame before it, which a
camera that sends frames back to back makes. In release 2.0 it draws more
than the virus window, and in release 2.1 less than half of it.

Release 3.0
-----------

Release 3.0 is release 2.1's RTL in the square slot of a second chip. Its
function, register map, cycle behaviour and ``ID`` (0x5A4B0102) are release
2.1's, so the chip tells the two apart by its own part number. Its ports,
names and directions, equal release 2.1's (sign-off's frozen check against
release 2.1's final DEF), and ``ctl_clk`` keeps every requirement of section
Clocks at 125 MHz. The outline, pins and supply landings are its own.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 1,935.36 um square (3,745,618 um2), the core 1,914.24 x 1,920.24
um with 10.56 um margins east and west and 7.56 um north and south. Every
port is on release 2.1's edge, and each edge carries release 2.1's pins in
release 2.1's order: the pixel stream on the west (y = 552.6 to 1,071.3
um), the result record and ``irq`` on the east (y = 1,656.4 to 1,927.8 um),
the clocks and resets (x = 809.4 to 899.5 um) and then the control port
(x = 899.5 to 1,323.5 um) on the north, and the test ports on the south
(x = 1,724.0 to 1,924.8 um). The pin order file of release 3.0
(``build/zelkova_rae_sq/views/pin_order.csv``) gives each pin's place, and
``compare_2_1.txt`` beside it lists the changes against release 2.1.

Supply landings
~~~~~~~~~~~~~~~

The second chip's power plan lands five taps per rail at release 2.1's
fractions of the die width, three over the north edge at W/6, W/2 and 5W/6
(322.56, 967.68 and 1,612.80 um) and two over the south edge at W/3 and
2W/3 (645.12 and 1,290.24 um). Each tap is a VDD and a VSS landing of 150 x
30 um on TopMetal2, 10 um apart with VDD to the west, as the floorplan
document's table gives. They are the block's only supply pins, and
sign-off fed the grid there alone.

What the chip takes
~~~~~~~~~~~~~~~~~~~

The chip takes every view of release 3.0 from ``make views``
(``build/zelkova_rae_sq/views``): the GDS, the abstract, the timing models
at three corners, the netlist, the SPEF, the constraints of both modes,
the pin order and the IR maps of the virus and store windows. No view of
release 2.1 serves it. The scan chains are new (8 chains of 577 or 578
flops), so scan patterns are made from release 3.0's netlist. The port
budgets, the ``ctl_clk`` window and the resets are release 2.1's.

Power
~~~~~

Release 3.0 draws 52.99 mW in sign-off's virus window against release
2.1's 54.77 mW, with 0.602% of drop on VDD and 0.410% on VSS at 1.25 times
that power, and 0.602% at the clock-tree cells (run record Release 3.0).
The chip's power plan takes these figures. The drop of the block adds to
the chip grid's own, within the chip's share of the 2% limit.

Release 3.1
-----------

Release 3.1 is the routed layout of release 3.0 with its signal wiring
changed alone, by a scripted metal-only ECO (``flow/metal_eco.tcl`` with
``eco/lock_patch.tcl``). It adds ``LOCK.SETUP`` at 0x034, which the
firmware sets after it has loaded the reference profiles, ``CENTRE`` and
``SHIFT``, and layout revision 0x03. A spare flop of the register file and
21 gates of three control groups are wired in. No cell was added, removed,
moved or resized, fill included, and the die, core, pins, pin order,
supply landings and power grid are release 3.0's (sign-off's frozen check
against release 3.0's final DEF, run record Release 3.1).

What changed for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - change from release 3.0
   * - register map
     - ``ID`` reads 0x5A4B0103. ``LOCK`` at 0x034, bit 0 ``SETUP``, is set
       by a write of 1 and cleared only by ``ctl_rst_n``; while it is set,
       writes to ``CENTRE`` and ``SHIFT`` change nothing and reference
       window writes are answered with SLVERR. The interface document
       specifies it, with its resets and where requests meet
   * - masks
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5,
       nine masks. The cells' own layers up to the contacts, TopVia1,
       TopMetal1, TopVia2 and TopMetal2 are unchanged
   * - abstract, pin order
     - none: both equal release 3.0's (``compare_3_0.txt`` in the views)
   * - GDS, netlist, SPEF
     - new: the same cells with 54 nets rewired and 3 other nets moved by
       the router
   * - timing models, constraints
     - new, with the differences that ``compare_3_0.txt`` lists; the port
       budgets are unchanged and met
   * - scan
     - the new flop joined chain 2 and two core flops changed chains, all
       by wiring. The chains keep 577 or 578 flops, but the chip's scan
       patterns must be made again from the new netlist
   * - IR maps
     - redrawn from release 3.1's sign-off
   * - RTL
     - release 3.1's RTL, a view of its own (below)

The chip takes again the GDS, the netlist, the SPEF, the timing models,
the constraints, the IR maps and its own scan patterns, all from
``make views`` (``build/zelkova_rae_sq_metal/views``). The abstract and the
pin order stay as they are.

RTL of release 3.1
~~~~~~~~~~~~~~~~~~

``rtl/``, ``tb/`` and ``design.json`` hold release 3.0's sources, which
are release 2.1's. ``make rtl-3.1`` writes release 3.1's sources to
``build/zelkova_rae_sq_metal/src`` by applying ``eco/release_3_1_rtl.patch``
and ``eco/release_3_1_tb.patch`` to a copy, and ``make views`` puts its
RTL into the views as ``rtl/``. The chip's simulation takes the files of
that copy's ``design.json`` ``files`` list, in that order, with the kit's
models of the standard cells and SRAMs, as for earlier releases.

Spare cells after release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Zelkova-RAE plan, section The set-up lock, lists each function of the
change with its cells, group and distance. After it, the control groups
``spare_control_00``, ``03`` and ``05`` are whole, ``01`` keeps an
inverter, the buffer, the flop and its tie cells, and ``02`` and ``04``
keep the buffer, the flop and the tie cells. The register file keeps two
spare flops (``spare_regs_00`` and ``01``), and 133 of its 135 flops lie
within 150 um of a free spare flop, the farthest (``u_regs.write_ready``)
195.7 um away. Every group of the other units is whole.
