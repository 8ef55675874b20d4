Zelkova-RAE floorplan and power grid
====================================

The block is a 1.4:1 rectangle. The image store fills the west 1,630 um as
two tiles of four 512x64 SRAMs, one tile along the north edge and one along
the south edge, with frame 0 in the west column and frame 1 in the east one.
The middle band between the tiles holds the pixel writer at the west edge,
the resampler, the gather at the spine between the two columns, the
interpolator and the accumulator with its three SRAMs. The east band holds the
register file under the control port, the correlator lanes between the two
reference SRAMs, the peak search and the result record. Supply enters only at
ten TopMetal2 landings on the north and south edges.

The scripts in flow/ find every object by query. They compute the macro
places from the outline and the macros' LEF sizes. The outline was fixed at
RTL freeze for the frozen netlist of 29,752 instances.

Outline
-------

Utilization is the area of the synthesized netlist's standard cells, with
every plain flop counted at the area of its scan twin, plus the macros' area,
over the core area. The floorplan script sizes the core for 56% at 1.4:1 and
rounds it to whole rows and sites.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells of the frozen netlist, scan flops in place
     - 537,763 um2
   * - macros (8 x 512x64, 4 x 256x32, 1 x two-port 256x32)
     - 1,495,040 um2
   * - core for 56%
     - 3,630,005 um2
   * - core, 426 rows of 3.78 um and 4,697 sites of 0.48 um
     - 2,254.56 x 1,610.28 um, 55.99%
   * - margin east and west, north and south
     - 10.56 um, 7.56 um
   * - die
     - 2,275.68 x 1,625.40 um (3,698,890 um2), ratio 1.4001

The margins hold the pins and the first wire from each. They stand in the
ratio of the outline, 22 sites against 2 rows, so that the die keeps the
core's shape and its corner stays on the site and track grid. The grid needs
no ring, because it is fed from above at the landings.

Metal1 to Metal5 carry tracks every 0.48 um in x and 0.42 um in y, which is
the cells' pin grid. Signals are routed on Metal2 to Metal5.

Macros
------

Each SG13G2 SRAM has all signal pins on Metal2 along one long edge, and
blocks Metal1 to Metal4 over its area. In R0 the pins face south, in MX north.
No macro is rotated, so the Metal4 supply pins stay upright for the Metal5
stripes that cross them. Every macro is fixed with its lower-left corner on
the site and row grid and a 40 um halo on every side, inside which no row is
left.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - orientation
     - lower left (um)
     - pins face
   * - ``u_store.u_f0_p0.u_macro``, ``u_store.u_f1_p0.u_macro``
     - 512x64
     - R0
     - (24.96, 1425.06), (884.64, 1425.06)
     - channel X
   * - ``u_store.u_f0_p1.u_macro``, ``u_store.u_f1_p1.u_macro``
     - 512x64
     - MX
     - (24.96, 1111.32), (884.64, 1111.32)
     - channel X
   * - ``u_store.u_f0_p2.u_macro``, ``u_store.u_f1_p2.u_macro``
     - 512x64
     - R0
     - (24.96, 321.30), (884.64, 321.30)
     - channel Y
   * - ``u_store.u_f0_p3.u_macro``, ``u_store.u_f1_p3.u_macro``
     - 512x64
     - MX
     - (24.96, 7.56), (884.64, 7.56)
     - channel Y
   * - ``u_accum.u_ang.u_macro``, ``u_accum.u_row.u_macro``
     - 256x32
     - R0
     - (1024.80, 948.78), (1481.76, 948.78)
     - accumulator channel
   * - ``u_accum.u_col.u_macro``
     - two-port 256x32
     - MX
     - (1024.80, 555.66)
     - accumulator channel
   * - ``u_corr.u_ref_xy.u_macro``
     - 256x32
     - R0
     - (1848.48, 1307.88)
     - correlator lanes
   * - ``u_corr.u_ref_ang.u_macro``
     - 256x32
     - MX
     - (1848.48, 7.56)
     - correlator lanes

Rows A and D lie against the north and south edges of the core, so only the
channels and the middle band are open to logic. The channels reach the middle
band only through the spine and the passage west of the rows, which together
carry the read data of the frame 0 planes and the stream beats. Frame 0
therefore stands 14.40 um off the west edge of the core. The accumulator
SRAMs are kept west of the east band, except for 58 um of ``u_col`` and
229 um of ``u_row``, and the reference SRAMs stand at the east edge of the
core, ``u_ref_ang`` on its south edge and ``u_ref_xy`` under the register
rows, so that the correlator fills the east band between their pin edges and
no logic lies behind either of them. The widths follow from the halo and from
the logic that each space holds.

.. list-table::
   :header-rows: 1

   * - space
     - width
     - derivation
   * - channel X and channel Y, pin edge to pin edge
     - 122.40 um
     - two 40 um halos and 10 rows between them (0.062 mm2 over the 1,629 um
       of the channel) for the image store's cells, 0.047 mm2 over both
       channels, so that each channel is under 40% full
   * - spine between the frame columns
     - 75.20 um
     - the two halos overlap, so the spine has no rows. At 60 um its Metal2
       and Metal4 tracks, after the router's derating, fell short of the
       read data and the clock trunk by up to 11 tracks
   * - passage west of frame 0
     - 14.40 um, plus the 10.56 um margin
     - no rows. With the macros on the core edge the margin alone fell short
       by up to 14 vertical tracks beside rows B and C
   * - middle band, row C to row B
     - 579.78 um
     - what the outline leaves between the tiles
   * - rows between the spine and ``u_ang``
     - 100.16 um
     - room for the gather at the spine
   * - accumulator channel, ``u_col`` to ``u_ang`` and ``u_row``
     - 256.15 um
     - what the middle band leaves after the three SRAMs and their halos
   * - east band, halo of frame 1 to the core edge
     - 556.00 um
     - what the outline leaves east of the image store
   * - correlator region between the reference SRAMs
     - 556.00 x 1,101.54 um
     - between the reference SRAMs' halos, less the east ends of ``u_row``
       and ``u_col``, which is room for the lanes (0.36 mm2 of cells) at the
       placement density of 0.60
   * - register rows above ``u_ref_xy``
     - 151.18 um
     - the register file and the control port's logic under its pins

Row pieces shorter than 50 um are removed after the rows are cut, because
they could miss the TopMetal1 straps of one net.

Pins
----

Pins are spread evenly over the stretch of edge given below, in the order
listed, from west to east on the north and south edges and from south to
north on the west and east edges. Buses run in bit order, bit 0 first.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - stretch (um)
     - order
   * - pixel stream
     - west, Metal3
     - y = 552.64 to 1052.42, the middle band
     - ``s_axis_tdata[0]`` to ``[31]``, ``s_axis_tlast``, ``s_axis_tuser``,
       ``s_axis_tvalid``, ``s_axis_tready``
   * - result record and interrupt
     - east, Metal3
     - y = 166.34 to 1267.88, between the reference SRAMs
     - ``res_data[0]`` to ``[63]``, ``res_valid``, ``res_ready``, ``irq``
   * - clocks and resets
     - north, Metal4
     - x = 795.04 to 855.36, the spine
     - ``rst_n``, ``clk``, ``ctl_clk``, ``ctl_rst_n``
   * - control port
     - north, Metal4
     - x = 1709.12 to 2265.12, the east band
     - the AW, W, B, AR and R channels in turn, each with its address or
       data bits, then valid and ready
   * - test
     - south, Metal4
     - x = 1709.12 to 1808.48, west of ``u_ref_ang``
     - ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[7]``,
       ``scan_out[0]`` to ``[7]``

The floorplan step writes the pin order for the chip to
``build/zelkova_rae/2_floorplan/pin_order.txt``, one port a line with its
edge, layer and centre in um.

Power grid
----------

The grid has two nets, VDD and VSS. TopMetal1 straps carry the current north
and south from the landings, Metal5 spreads it east and west over the macros
and over the east band, and the Metal1 rails feed the rows.

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - width
     - pitch of each net
     - extent
   * - Metal1
     - rails on the rows
     - 0.44 um
     - 7.56 um, VDD and VSS alternating every 3.78 um
     - every row
   * - Metal5
     - SRAM stripes, east to west
     - 4.0 um
     - 25 um, VSS 12.5 um above VDD
     - over every macro, crossing its Metal4 pins ``VDD!``, ``VDDARRAY!``
       and ``VSS!``
   * - Metal5
     - east band straps, each on a rail of its own net
     - 3.0 um
     - 22.68 um, every third pair of rails
     - rows east of x = 1679.84
   * - TopMetal1
     - straps, north to south
     - 8.0 um
     - 31.24 um, VSS 15.62 um east of VDD
     - the whole die height
   * - TopMetal2
     - tap landings only
     - 150 x 30 um
     -
     - the ten rectangles below

The rails reach TopMetal1 through stacked vias at every crossing, held to two
cuts a row so that each stack blocks about two Metal2 and two Metal4 tracks.
The east band straps join the grid through those same stacks. The SRAM
stripes have full via arrays down to the macro pins and up to TopMetal1, and
each landing has an array of TopVia2 cuts on every strap of its net under it.
The flow stops if any supply pin shape of an SRAM has no via from the grid.

The TopMetal1 pitch is the tap spacing W/6 (374.88 um) divided by 12, so
every tap sees the same straps. A VDD strap stands three quarters of a pitch
west of each tap and a VSS strap as far east, and each landing lies on five
straps of its net. TopMetal1 covers 51% of its layer, under the LEF maximum of
70%.

Tap landings
~~~~~~~~~~~~

Each tap is a VDD landing and a VSS landing side by side, 10 um apart, VDD to
the west, reaching from the die edge 30 um into the block. These ten
rectangles are the block's only supply pins.

.. list-table::
   :header-rows: 1

   * - tap
     - x (um)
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

Static drop
~~~~~~~~~~~

The strap widths and pitches come from OpenROAD's ``analyze_power_grid`` on
the first placement of the current netlist, with the landings as the only
sources and the kit's layer and via resistances. The power-virus workload
does not run yet, so the cell powers are a model of it: 60 mW at the slow
corner, of which 9 mW goes to the SRAMs (0.75 mW to each 512x64 and 0.6 mW
to each of the others), 30 mW to the correlator's cells (the instances under
``u_corr``, 0.124 mm2) and 21 mW to the other cells by area. Each row below changes one thing from the chosen grid.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - chosen grid
     - 0.84%
     - 0.61%
   * - no east band straps
     - 2.00%
     - 1.01%
   * - east band straps on every fourth pair of rails
     - 0.95%
     - 0.65%
   * - east band straps on every second pair of rails
     - 0.75%
     - 0.57%
   * - TopMetal1 6 um
     - 0.97%
     - 0.73%
   * - TopMetal1 10 um
     - 0.77%
     - 0.53%
   * - landings 100 um wide
     - 0.89%
     - 0.74%
   * - landings 50 um deep
     - 0.82%
     - 0.59%
   * - stacked vias of four cuts a row
     - 0.83%
     - 0.60%

The correlator lanes stand 550 um and more south of the 5W/6 tap, and
without Metal5 in the east band their current reaches few TopMetal1 straps.
Straps on every third pair of rails take 26% of the band's Metal5 and bring
the VDD drop from 2.00% to 0.84%, while every second pair would take 40% for
another 0.09 points.
TopMetal1 at 10 um would cover 64% of its layer, close to the maximum, and a
wider landing costs no routing.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - VDD drop
     - VSS drop
     - worst place
   * - power-virus model
     - 60 mW
     - 0.84% (9.1 mV)
     - 0.61% (6.5 mV)
     - correlator flops in the east band
   * - pass-2 model: 26 mW in the frame 0 SRAMs, 10 mW in ``u_col``
     - 60 mW
     - 0.30%
     - 0.52%
     - west end of channel Y
   * - the flow's power, input activity 0.5, no clock tree
     - 28 mW
     - 0.23%
     - 0.22%
     - east band

All these figures are estimates. The cell powers are a model and not the
workload's, the placement has no clock tree, and the SRAM power is spread
over each macro's area. Current density is not checked.

Planning model against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's static analysis of the routed layout gives 0.354% (3.82 mV) on VDD
and 0.339% on VSS at 61.28 mW in the power-virus window, where the study
above gave 0.84% and 0.61% at 60 mW. Both used the kit's layer and via
resistances, and feeding the landings as pins or as 10 um points over them
gives the same drop. The gap was taken apart by repeating the VDD analysis on
the routed layout with one input changed at a time.

.. list-table::
   :header-rows: 1

   * - analysis
     - layout
     - cell powers
     - VDD drop
   * - the router's own power-grid analysis (the study above)
     - first placement
     - model, 60 mW
     - 0.84%
   * - the router's own power-grid analysis
     - routed
     - model, 60 mW
     - 0.66%
   * - the same, without the east band straps
     - routed
     - model, 60 mW
     - 1.10%
   * - OpenROAD's ``analyze_power_grid``, as sign-off runs it
     - routed
     - model, 60 mW
     - 0.41%
   * - the same, without the east band straps
     - routed
     - model, 60 mW
     - 0.52%
   * - the same
     - routed
     - workload, 61.28 mW
     - 0.35%, as sign-off

Most of the gap is the analysis itself. On the same layout and powers the
router's analysis gives 1.6 times the drop that sign-off's gives. The excess is
an even offset over the east band (10.3 mV against 5.3 mV along a correlator
row without the straps) that hardly changes along a row in either analysis,
so it comes from the via stacks and straps above the rails and not from the
Metal1 rail model.
It also credits the east band straps with 0.44 points, where sign-off's
analysis credits them with 0.11. The routed layout, whose named correlator
cells cover 0.167 mm2 against 0.124 mm2 at the first placement, takes the
study's figure from 0.84% to 0.66%. The power model accounts
for the last 0.06 points. It put 30 mW on the correlator's named cells and 9 mW
on the SRAMs, while the workload gives 23.35 mW to the correlator's logic,
20.11 mW to the SRAMs (15.09 mW of it in the image store, which writes the
next frame during the window) and 10.50 mW to the clock trees, spread over
the whole block.

A new grid is therefore planned with OpenROAD's ``analyze_power_grid``, fed
at the landing rectangles as pins, and with per-instance power from the
workload's virus window where a database with a clock tree exists, or else
with the unit shares above. ``scripts/ir_maps.py`` draws the maps and the
drop by region from a sign-off output folder, at 1.25 times the power.

.. list-table::
   :header-rows: 1

   * - window
     - power
     - VDD, at 1.25 times the power
     - VSS, at 1.25 times the power
     - clock-tree cells, at 1.25 times the power
   * - power virus
     - 61.28 mW
     - 0.442% (limit 2%)
     - 0.424%
     - 0.442% (limit 1.5%)
   * - pass 2, on an earlier routed layout
     - 56.15 mW
     - 0.245%
     - 0.241%
     - 0.245%

The drop is linear in power, so with the workload's distribution the limit
of 1.6% per rail at the analysed power is reached at about 277 mW, and the
clock-cell limit of 1.2% at about 208 mW. The worst drop lies on a broad
plateau over the east band, south of ``u_ref_ang`` and among the correlator
lanes, and no bin of 10 um rises more than 0.10 points above the median of
the 200 um around it, so the maps show no hot spot. Because sign-off's
analysis credits the east band straps with only 0.11 points, they can be
thinned if the correlator's routing needs Metal5 tracks.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a DEF and the flow's settings to the
targets above. It prints one line per check and exits with 1 if any fails.
Its ``--stage`` option names the DEF's stage. The floorplan stage is the
database after the scan swap and the power grid. The scan chains are stitched
after the first global placement, so they are checked from the placed stage
on.

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - utilization
     - within 1 point of 56% at the floorplan stage, and reported later
   * - outline
     - die ratio within 1% of 1.4
   * - keep-outs
     - 13 macros inside the core, each with a halo of at least 40 um, no
       macro in another's halo, no row in a halo, and from the placed stage
       no cell in a halo
   * - orientation
     - every macro as in the table above, the two frames of a plane side by
       side, rows A to D from north to south, and the pin edges of each pair
       at least two halos apart across their channel
   * - pin sides
     - every signal port on its interface's edge, the control port over the
       east band and the clocks and resets above the spine
   * - routing layers
     - no signal layer above Metal5 in the flow's settings, on a signal pin
       or in a routed wire, and at least one such setting found
   * - supply pins
     - VDD and VSS pins on TopMetal2 only
   * - taps
     - five landings per net, each tap a VDD landing west of a VSS landing,
       centred on its sixth of the die width
   * - scan flops
     - no instance of a Liberty flop without a test cell
   * - scan chains
     - 8 chains from ``scan_in`` to ``scan_out`` through buffers, inverters
       and lockup latches, lengths differing by at most one, every scan flop
       on a chain

The 125 MHz grade
-----------------

Release 2.0, the 125 MHz grade, keeps the outline, the macro places, the
pins and their order, the power grid and the tap landings of this document,
so that the chip holds one slot for both grades. Sign-off's frozen check
of the grade compares its pins, pin order, outline and landings with
release 1.3's.

The outline is not resized for the grade. Its netlist is synthesized with
release 1.3's settings, and timing repair is left to the layout, so that
the cell area stays within 1% of the same RTL synthesized for 8.51 ns.
Each 1% of the frozen cell area is 0.15 points of utilization (5,378 um2
over the 3.630 mm2 core). The grade then starts at the freeze's 55.99% plus
the few cells of the release 1.2 and 1.3 changes (release 1.3's synthesis
has 29,905 logic cells against the frozen 29,752). The spare groups, which
took 0.29 points on release 1.1, and the register file's spare flops are
placed later in the flow, so utilization at the floorplan is given with
and without them, beside release 1.3's, in the run record Release 2.0. A
grade that needs more area to close goes back to review rather than onto a
fuller outline.

The square derivative
---------------------

Release 3.0 is release 2.1's netlist on the square slot of a second chip,
with a floorplan, pins, grid and clock tree of its own. The scripts above
take ``OUTLINE=square`` for it, which ``make`` sets for ``RELEASE=3.0``,
and find every object by query as for the other releases.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - release 2.1's cells, scan flops in place
     - 551,610 um2
   * - spare groups and spare flops
     - 9,812 um2
   * - macros
     - 1,495,040 um2
   * - core for 56% with the spares
     - 3,672,254 um2, 1,916.3 um square
   * - core, 508 rows of 3.78 um and 3,988 sites of 0.48 um
     - 1,914.24 x 1,920.24 um, 55.95% with the spares, 55.68% without
   * - margins, as release 2.1's
     - 10.56 um east and west, 7.56 um north and south
   * - die
     - 1,935.36 x 1,935.36 um (3,745,618 um2), ratio 1.0000

One row more or fewer moves utilization by about 0.11 points, one site
column by 0.014. The core is 310 um taller than release 2.1's and 340 um
narrower, which is 82 rows of height and 709 sites of width.

Macros
~~~~~~

The image store keeps release 2.1's rows, channels and orientations, with
frame 0 14.4 um off the west edge and the middle band 604.98 um high
between rows B and C. The 82 rows that the square adds lie above row A as
the north band. The spine is 90 um wide in place of 75 um, because besides
the store's nets it carries those between the north band and the middle
band (the sequencer alone sends 112 nets to the resampler), and at 75 um it
was up to 4 tracks short at global route. The accumulator SRAMs keep their
places along the middle band, but swap rows: ``u_col`` takes the top and
faces south, ``u_ang`` and ``u_row`` face north from the bottom. With
``u_row`` at the top it ended 27 um short of the core edge, and the nets
down the strip east of the store passed it there 10 tracks over Metal2's
capacity. Both reference SRAMs stand in the north band on row A's halo,
facing north, each at the west end of its frame's column, so that the
band's rows run unbroken over the spine and east of ``u_ref_xy``.

.. list-table:: macro places of release 3.0 (um, die coordinates)
   :header-rows: 1

   * - macro
     - orientation
     - lower left
     - upper right
   * - ``u_store.u_f0_p0``, ``u_f1_p0`` (row A)
     - R0
     - (24.96, 1425.06), (899.52, 1425.06)
     - (809.44, 1616.40), (1684.00, 1616.40)
   * - ``u_store.u_f0_p1``, ``u_f1_p1`` (row B)
     - MX
     - (24.96, 1111.32), (899.52, 1111.32)
     - (809.44, 1302.66), (1684.00, 1302.66)
   * - ``u_store.u_f0_p2``, ``u_f1_p2`` (row C)
     - R0
     - (24.96, 321.30), (899.52, 321.30)
     - (809.44, 512.64), (1684.00, 512.64)
   * - ``u_store.u_f0_p3``, ``u_f1_p3`` (row D)
     - MX
     - (24.96, 7.56), (899.52, 7.56)
     - (809.44, 198.90), (1684.00, 198.90)
   * - ``u_accum.u_col``
     - R0
     - (1039.68, 933.66)
     - (1742.51, 1070.63)
   * - ``u_accum.u_ang``
     - MX
     - (1039.68, 555.66)
     - (1456.32, 674.44)
   * - ``u_accum.u_row``
     - MX
     - (1496.64, 555.66)
     - (1913.28, 674.44)
   * - ``u_corr.u_ref_ang``
     - MX
     - (24.96, 1659.42)
     - (441.60, 1778.20)
   * - ``u_corr.u_ref_xy``
     - MX
     - (899.52, 1659.42)
     - (1316.16, 1778.20)

The floorplan step writes these places to ``macros.txt`` beside its
database.

Bands
~~~~~

In global placement each cell is held to the band of its unit, booked by
its name or, for the unnamed logic of the flat netlist, by its netlist
neighbours (``scripts/unit_bands.py``). Left free, the placer filled the
middle band with the correlator and put the resampler over row A. The
bands steer global placement only and are removed before repair, the clock
tree and legalization. The rows of the strip beside rows C and D are kept
empty in global placement, because ``u_row`` leaves only 11 um between
itself and the core edge, and store cells placed there sent 78 nets past
it.

.. list-table:: bands at the start of global placement, release 3.0
   :header-rows: 1

   * - band
     - area
     - units
     - cells
     - cell area
     - rows
     - density
   * - sample
     - middle band west of ``u_col``'s halo
     - pixel writer, resampler, gather, interpolator
     - 7,830
     - 118,495 um2
     - 508,378 um2
     - 23.3%
   * - control
     - north band, strip down to the middle band, middle band east of the
       sample band
     - correlator, accumulator, sequencer, register file, control bridge
     - 25,051
     - 392,110 um2
     - 658,287 um2
     - 59.6%
   * - rest
     - channels X and Y and the rows along the tiles
     - image store, reset synchronizers, clock gates
     - 4,700
     - 85,066 um2
     - 231,170 um2
     - 36.8%

The place stage writes these figures to ``bands.txt``. Cells are spread to
50% in global placement, where release 2.1 used 60%, because the square
core has 0.37 mm2 more rows for the same cells.

Pins
~~~~

Every port stays on release 2.1's edge, and each interface keeps release
2.1's order along it. The pixel stream lies along the middle band as in
release 2.1, the clocks and resets over the spine. The result record and
``irq`` lie on the east edge along the north band and the strip's top,
where the sequencer's result registers are placed at them. The control port
starts east of the clocks at 4 um a pin, over the register file at the top
of the spine. The test ports lie under the strip.

.. list-table::
   :header-rows: 1

   * - interface
     - edge, layer
     - stretch (um, die)
   * - pixel stream
     - west, Metal3
     - y = 552.6 to 1071.3
   * - result record and interrupt
     - east, Metal3
     - y = 1656.4 to 1927.8
   * - clocks and resets
     - north, Metal4
     - x = 809.4 to 899.5
   * - control port
     - north, Metal4
     - x = 899.5 to 1323.5
   * - test
     - south, Metal4
     - x = 1724.0 to 1924.8

Grid and taps
~~~~~~~~~~~~~

The grid is release 2.1's, built by the same script. The taps lie at the
same fractions of the die width, now 322.56 um apart, and the TopMetal1
pitch is that spacing divided by 11, 29.32 um, with a VDD strap three
quarters of a pitch west of each tap, so each landing again covers five
straps of its net and every row of the strip crosses straps of both nets.
Metal5 straps lie on every third pair of rails over the whole north band
and over the strip.

.. list-table:: tap landings of release 3.0
   :header-rows: 1

   * - tap
     - x (um)
     - VDD rectangle (um)
     - VSS rectangle (um)
   * - north, W/6
     - 322.56
     - (167.56, 1905.36) to (317.56, 1935.36)
     - (327.56, 1905.36) to (477.56, 1935.36)
   * - north, W/2
     - 967.68
     - (812.68, 1905.36) to (962.68, 1935.36)
     - (972.68, 1905.36) to (1122.68, 1935.36)
   * - north, 5W/6
     - 1612.80
     - (1457.80, 1905.36) to (1607.80, 1935.36)
     - (1617.80, 1905.36) to (1767.80, 1935.36)
   * - south, W/3
     - 645.12
     - (490.12, 0.00) to (640.12, 30.00)
     - (650.12, 0.00) to (800.12, 30.00)
   * - south, 2W/3
     - 1290.24
     - (1135.24, 0.00) to (1285.24, 30.00)
     - (1295.24, 0.00) to (1445.24, 30.00)

Early drop estimate
~~~~~~~~~~~~~~~~~~~

Before a placement is taken on to the clock tree, ``make early-ir`` spreads
each unit's virus-window power from release 2.1's closing sign-off run over
that unit's cells in the placed layout, puts each SRAM's own power on it,
scales all by 1.25 and solves the grid with the router's static analysis,
fed at the ten landings alone. Release 2.1's table is written by
``scripts/unit_power.py``. On release 2.1's own placement the estimate reads
0.819% VDD and 0.604% VSS against sign-off's 0.507% and 0.480%, because the
router's solver models the rails and the TopMetal2 vias more coarsely and
reads about 1.6 times sign-off's drop on the same powers, so the estimate
errs high. Registers stand in for the clock-tree cells, which do not exist
yet.

.. list-table:: early estimate at 1.25 times virus power, release 3.0 placement
   :header-rows: 1

   * - rail
     - worst drop
     - at registers
     - place
   * - VDD
     - 0.660%
     - 0.660%
     - (1898, 1236), correlator lanes in the strip
   * - VSS
     - 0.430%
     - 0.430%
     - (1916, 899), correlator lanes in the strip

Both figures lie more than 0.3 points below their limits (2% a rail, 1.5%
at the clock-tree cells), so no strap or via was added to release 2.1's
grid.

Open points
-----------

The spine, the west passage and the channels were sized from the missing
tracks at global route, as the run record on congestion gives, and the
first global route now has no overflow. The read-capture flops are
not placed next to the DOUT pins by these scripts. TopMetal2 has a minimum
density of 25% that the landings alone do not meet, and Metal5 and TopMetal1
also have density windows, which are left to the fill step. The landing
rectangles above are this block's proposal and must agree with the chip's
power plan.
