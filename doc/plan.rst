Zelkova-RAE plan
================

Zelkova-RAE is the rotational alignment engine of a wafer prealigner's vision
processor. It takes a 128 x 128, 8-bit image of the wafer edge region and
returns its rotation and translation against a stored reference. It is one
flat block, ``zelkova_rae``, in IHP SG13G2 at 117.5 MHz, with 13 SRAM macros
and 29,752 standard-cell instances, the logic cells of the synthesized
netlist at 10 lanes. The requirements estimated about 33,000, and the
planned size was corrected to the measured count at RTL freeze, with
nothing added and nothing removed. This document is its
specification: the algorithm and its number formats, the units and their
interfaces, the clocking, the floorplan and the power grid. What is seen at
the ports and registers is specified in the Zelkova-RAE interface document.
Release 2.0 lays the same RTL out again for 125 MHz (section The 125 MHz
grade), and release 2.1 cuts the power of that grade with the same ports
and cycles (section Power recovery).

Algorithm
---------

All arithmetic is on integers. ``>>>`` is an arithmetic right shift, which
rounds toward minus infinity, and ``&`` a bitwise and. A value stated as N
bits wraps in N-bit two's complement.

Tables
~~~~~~

``SIN[a] = floor(16384 * sin(2 * pi * a / 256) + 0.5)`` for a = 0 to 255, a
16-bit signed value, and ``COS[a] = SIN[(a + 64) & 255]``.

``RAD[i] = floor(1024 * 15 ** (i / 63) + 0.5)`` for i = 0 to 63, the log-polar
radii in 1/256 pixel, from 1024 (4 pixels) to 15360 (60 pixels).

Sampling
~~~~~~~~

A sample point (x, y) is given in 1/256 pixel as two 18-bit signed values.
Its integer part is ``x0 = x >>> 8``, ``y0 = y >>> 8`` and its fraction
``fx = x & 255``, ``fy = y & 255``. ``pix(i, j)`` is image pixel i of line j
when both lie in 0 to 127, and 0 otherwise, so a neighbour outside the image
has zero weight. The sample is

::

   p00 = pix(x0, y0)        p10 = pix(x0 + 1, y0)
   p01 = pix(x0, y0 + 1)    p11 = pix(x0 + 1, y0 + 1)
   top = p00 * (256 - fx) + p10 * fx
   bot = p01 * (256 - fx) + p11 * fx
   s   = (top * (256 - fy) + bot * fy) >> 12

an unsigned 12-bit value from 0 to 4080.

Pass 1: angular profile
~~~~~~~~~~~~~~~~~~~~~~~

For each angle a from 0 to 255 in turn, and within it each radius i from 0
to 63, the sample point is

::

   x = CX + ((RAD[i] * COS[a] + 8192) >>> 14)
   y = CY + ((RAD[i] * SIN[a] + 8192) >>> 14)

with ``CX`` and ``CY`` the centre copied at the frame's start. The angular
profile is ``A[a]``, the sum of the 64 samples of angle a.

Angular correlation
~~~~~~~~~~~~~~~~~~~

The means are ``MA = (A[0] + ... + A[255]) >>> 8`` and
``MR = (R[0] + ... + R[255]) >>> 8``, with R the reference angular profile as
32-bit signed words and the sum taken in 40 bits. A value v is normalized
with mean m and shift sh as

::

   norm(v, m, sh) = sat16((v - m) >>> sh)

where ``v - m`` is taken in 33 bits and sat16 limits to -32768 to 32767. The
normalized profiles are ``P[j] = norm(A[j], MA, ANG)`` and
``Q[j] = norm(R[j], MR, ANG)``, with ``ANG`` from ``SHIFT``. For each lag k
from 0 to 255

::

   C[k] = sum over j = 0 to 255 of P[j] * Q[(j + k) & 255]

in 40 bits. The peak lag ``k*`` is the smallest k with the largest C[k].
Pixel coordinates have x along a line and y down the lines, so a positive
angle turns +x toward +y. A
rotation of the image by d steps turns the profile into ``A[j] = R[j - d]``,
so the peak lies at ``k* = -d`` and the record gives ``ROT = (256 - k*) & 255``
and ``PEAK = C[k*] >>> 8``.

Pass 2: derotated projections
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``C = COS[ROT]`` and ``S = SIN[ROT]``, the derotated pixel (u, v), for v
from 0 to 127 in turn and within it u from 0 to 127, is sampled at

::

   X(0, 0) = (CX << 6) + ((S * CY - C * CX) >>> 8)
   Y(0, 0) = (CY << 6) + ((-S * CX - C * CY) >>> 8)
   X(u, v) = X(0, 0) + u * C - v * S
   Y(u, v) = Y(0, 0) + u * S + v * C
   x = X(u, v) >>> 6,  y = Y(u, v) >>> 6

where X and Y are 24-bit values in 1/16384 pixel. The products of the start
point fit in 32 bits and are summed exactly before the shift, and the sum is
wrapped to 24 bits. Pass-1 coordinates never wrap. The hardware steps X and Y
by one addition per pixel and per line, which gives the same values. The
row projection ``H[v]`` is the sum of the samples of row v, and the column
projection ``V[u]`` that of column u.

Translational correlation
~~~~~~~~~~~~~~~~~~~~~~~~~

Rows and columns are correlated alike. For the columns, the means are
``MV = (V[0] + ... + V[127]) >>> 7`` and ``MG = (G[0] + ... + G[127]) >>> 7``,
with G the reference column projection (reference words 128 to 255), and
``P[i] = norm(V[i], MV, XY)``, ``Q[i] = norm(G[i], MG, XY)``, with ``XY``
from ``SHIFT``. For each lag k from -32 to 32

::

   T[k] = sum over i = 0 to 127 of P[i] * Q'[i + k]

where ``Q'[m]`` is ``Q[m]`` for m in 0 to 127 and 0 otherwise. The peak lag is
the smallest (most negative) k with the largest T[k], and ``TX = -k*``. The
rows give ``TY`` in the same way, from H and reference words 0 to 127.

The two peaks estimate the pose, and neither is exact for a translated
image. Pass 1 samples about the fixed centre, so a translation of the image
against the centre changes the angular profile and can change ``ROT``. Q' is
0 outside 0 to 127 and T[k] is not divided by the overlap, so lag k loses
``abs(k)`` border products. At the true lag those are products of matching
border values, which are positive wherever the borders differ from the
mean, so the translational peak is biased toward lag 0.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``zelkova_rae``
     - top: instances and wiring only
   * - ``rae_pixel_writer``
     - accepts the stream, checks line length and frame start, steers beats
       to the free frame buffer, holds a frame's last beat until the engine
       takes the frame
   * - ``rae_image_store``
     - eight 512x64 SRAMs in two frames of four parity planes, bit-masked
       writes, read capture at the SRAM outputs, pixel select, frame select
   * - ``rae_resampler``
     - sample points: log-polar in pass 1, derotated raster in pass 2
   * - ``rae_gather``
     - per-plane addresses and pixel selects from the integer coordinate,
       out-of-image flags, bank swap of the returned pixels, fraction
       pipeline
   * - ``rae_interp``
     - bilinear blend of the four neighbours
   * - ``rae_accum``
     - angular profile, row projection and column projection in their
       SRAMs, profile sums and means, profile read port
   * - ``rae_correlator``
     - reference SRAMs, reference sums, normalization, ``LANES`` MAC lanes,
       reference shift register, peak search
   * - ``rae_mac_lane``
     - one lag: 16 x 16 multiply in two stages, 40-bit accumulator
   * - ``rae_sequencer``
     - frame hand-over, phase control, configuration copy, reference sum
       control, result record, interrupt status and core-side registers
   * - ``rae_ctl_bridge``
     - core side of the control crossing: phase tracking, event strobes,
       memory window accesses, read-back holding
   * - ``rae_regfile``
     - AXI4-Lite slave and control registers in the control domain
   * - ``rae_sram_sp512x64``, ``rae_sram_sp256x32``, ``rae_sram_dp256x32``
     - SRAM wrappers: BIST ports tied off, ``A_DLY`` and ``B_DLY`` tied to 1
   * - ``rae_clock_gate``
     - wrapper of the ``sg13g2_slgcp_1`` clock gate, test enable on
       ``scan_en``
   * - ``rae_reset_sync``
     - two-stage reset synchronizer with the ``test_mode`` bypass

``LANES`` is the sizing parameter of ``rae_correlator``, planned at 8. The
requirements accept 6 to 10, but 7 lanes take 45,142 cycles and 6 take
46,917, which is over the 45,000-cycle latency, so only 8, 9 and 10 are used.
Trial synthesis gave 26,563 logic cells at 8 lanes, 28,311 at 9 and 29,752
at 10. Even 10 lanes stay under the estimate of about 33,000, so 10 lanes
were chosen, as the count nearest to it, and the planned size is 29,752.

Sample path
~~~~~~~~~~~

The resampler issues one sample point a cycle, with no stall, for 16,384
cycles in each pass. Each point carries an 18-bit tag through the gather,
the image store and the interpolator to the accumulator, so the accumulator
needs no count of its own.

.. list-table::
   :header-rows: 1

   * - tag bits
     - pass 1
     - pass 2
   * - 7:0
     - angle a
     - row v
   * - 14:8
     - radius i (bits 13:8)
     - column u
   * - 15
     - last radius of the angle
     - last column of the row
   * - 16
     - 0
     - first row (v = 0)
   * - 17
     - last point of the pass
     - last point of the pass

A point's sample leaves the interpolator a fixed number of cycles after the
point leaves the resampler. Interfaces between units are registered at the
sending side.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - description
   * - ``pt_valid``, ``pt_x[17:0]``, ``pt_y[17:0]``, ``pt_tag[17:0]``
     - resampler, gather
     - sample point
   * - ``rd_valid``, ``rd_addr[4][8:0]``, ``rd_sel[4][2:0]``
     - gather, image store
     - plane p = 2 (y mod 2) + (x mod 2) is read at word ``{y[6:1], x[6:4]}``,
       pixel ``x[3:1]`` of the word
   * - ``rd_pix[4][7:0]``
     - image store, gather
     - pixels by plane, from the processing frame
   * - ``nb_valid``, ``nb_pix[4][7:0]``, ``nb_fx``, ``nb_fy``, ``nb_tag``
     - gather, interpolator
     - neighbours p00, p10, p01, p11, zero outside the image
   * - ``smp_valid``, ``smp[11:0]``, ``smp_tag[17:0]``
     - interpolator, accumulator
     - sample

Bit 8b + k of a plane word holds bit b of pixel k, so selecting one pixel of
a word is an 8:1 multiplexer local to each output bit. A beat of line y
writes two pixels into each of the two planes of parity ``y mod 2``, with the
bit mask selecting their 16 bits. Up to release 2.0 no word is packed in
registers, and release 2.1 collects each half word's beats beside its
planes (section Power recovery).

Engine control
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - description
   * - ``engine_free``
     - sequencer, writer
     - the engine can take a frame
   * - ``frame_start``, ``frame_buf``, ``frame_err``
     - writer, sequencer
     - a frame's last beat was accepted in the previous cycle, with its
       buffer and error flag
   * - ``proc_frame``
     - sequencer, image store
     - the buffer being processed
   * - ``pass1_start``, ``pass2_start``, ``pass_cx``, ``pass_cy``, ``pass_rot``
     - sequencer, resampler
     - pass starts, centre and rotation
   * - ``pass1_done``, ``pass2_done``, ``mean_ang[31:0]``, ``mean_xy[31:0]``
     - accumulator, sequencer and correlator
     - last profile word written, and the profile means
   * - ``prof_rd_*``
     - correlator, accumulator
     - profile read, data two cycles after the request
   * - ``ref_sum_start``, ``ref_sum_done``
     - sequencer, correlator
     - reference means
   * - ``ang_start``, ``ang_done``, ``rot[7:0]``, ``peak[31:0]``
     - sequencer, correlator
     - angular correlation
   * - ``xy_start``, ``xy_done``, ``tx[7:0]``, ``ty[7:0]``
     - sequencer, correlator
     - translational correlation
   * - ``mem_*``
     - bridge, correlator and accumulator
     - window accesses, data two cycles after the request

The sequencer runs each frame through pass 1, the angular correlation, pass
2, the translational correlation and the record. It takes a frame when it is
idle, ``HOLD`` is clear, the reference means are valid and the result
register is free.

Correlator schedule
~~~~~~~~~~~~~~~~~~~

The lags are taken ``LANES`` at a time. A group with first lag k0 runs
``N + LANES - 1`` cycles, with N = 256 for the angular and 128 for each
translational correlation. In cycle t of the group, the reference value of
index k0 + t (modulo 256 for the angular correlation, 0 outside 0 to 127 for
the translational ones) enters a ``LANES``-deep shift register, and from
cycle ``LANES - 1`` on the profile value of index ``t - LANES + 1`` is
broadcast to every lane. Lane l multiplies it with the tap that entered
``LANES - 1 - l`` cycles earlier, so it accumulates lag k0 + l. When a group
ends, the lanes' sums are copied into a retire register and compared one a
cycle, in lane order, during the next group, so the peak search needs no
pass of its own. Lags past the last one (256, or 32 for the translations)
are not compared. The row correlation runs first and the column correlation
follows it with no gap.

.. list-table::
   :header-rows: 1

   * - phase
     - cycles at 8 lanes
   * - pass 1: 256 angles x 64 radii
     - 16,384
   * - angular correlation: 32 groups of 263
     - 8,416
   * - pass 2: 128 x 128
     - 16,384
   * - translational correlation: 2 x 9 groups of 135
     - 2,430
   * - pipeline fill, means and record
     - under 200
   * - total
     - about 43,800

The requirements estimate 33,000 + 82,000 / ``LANES`` cycles. The result
latency, counted as the interface document gives under Result record, must
stay within 45,000 cycles for every frame.

Clocks and resets
-----------------

``ctl_clk`` is divided from ``clk`` outside the block. Its rising edges follow
every other rising edge of ``clk`` by 0 to 0.6 ns at the pins. The
constraints time the two as synchronous clocks of one origin and put that
window on ``ctl_clk`` as early and late source latency, so every path between
the domains is an ordinary timed path and there is no synchronizer between
them. The sign-off configuration lists the pair under ``related_clocks``.

The core tracks the control clock's phase from a toggle flop in the control
domain, which it samples every cycle. The phase is valid after two samples
taken out of either reset, and the core ignores control events until then.
A control event lasts one control cycle and is taken by the core in exactly
one cycle. Core data read by the control domain changes only in the core
cycle that follows a control edge, so it is stable for two core cycles
around the next control edge.

Each reset pin is sampled by a two-stage synchronizer of plain flops in its
own domain, so assertion and release both reach the logic on timed edges.
The synchronized reset drives the reset pins of the domain's flops. In
``test_mode`` the synchronizer is bypassed. Each domain exports its
synchronized reset state to the other as a timed signal.

Floorplan
---------

The outline is fixed at RTL freeze (commit 81170ff, the last change to the
RTL). The frozen netlist has 537,763 um2 of standard cells with every flop
counted as its scan flop, and 1,495,040 um2 of macros, so 56% utilization at
1.4:1 gives a core of 2,254.56 x 1,610.28 um (426 rows of 4,697 sites, 3.630
mm2) and a die of 2,275.68 x 1,625.40 um (3.699 mm2). The core starts at
55.99% and ends at 58.8% once the scan chains, the clock trees and the
repairs are in.

The image store is built as two tiles of two macro rows, with the pins of
both rows facing a shared channel, and a spine between the two macro columns
carries the channels' traffic and the clock trunk to the middle band. The
east band holds the register file, the correlator and the reference SRAMs.
The Zelkova-RAE floorplan document gives the macro places, the channel
widths and the tap landings.

Clock tree
----------

Each clock gate is copied until every copy drives at most eight registers
within 40 um, and each copy sits at the centre of its registers, so the gates
are leaves of the tree and need no subtree of their own. Both trees are then
built from the clock ports with a skew bound of 0.2 ns. The nets from the
``clk`` pin down to the first branch run down the spine to the middle band
and are routed with twice the width and spacing on Metal4 and Metal5. The
SRAM clock pins may be reached a little before the registers, within the skew
limit. Insertion delay and skew of ``clk`` over every sink, SRAM clock pins
included, are measured by the project's clock report at each corner from the
extracted final database against 3.0 ns and 0.6 ns.

Power grid
----------

Metal1 rails feed the rows, TopMetal1 straps run north to south over the
core, and Metal5 straps run east to west over every macro and over the
correlator. Supply enters through five TopMetal2 taps per rail, three over the
north edge at W/6, W/2 and 5W/6 and two over the south edge at W/3 and 2W/3.

Static drop is linear in current, so the requirement of 2% at 1.25 times the
power-virus power is 1.6% at that power, and the 1.5% limit at clock-tree
buffers is 1.2%.

Power virus
~~~~~~~~~~~

The power virus keeps every lane's multiplier inputs switching through the
angular correlation while the next frame streams in with random pixels. The
reference words are full scale, +32767 and -32768 after normalization, so
every bit of each lane's reference operand toggles from one term to the
next. The angular profile can't be full scale at every angle, because
neighbouring angles share most of their bilinear neighbours at the inner
radii. The mean of the sign-weighted normalized profile is linear in the
pixels, so its largest value over all images, with each pixel at 0 or 255,
is 22,278.5, against the 32,767.5 that full scale at every angle needs. The
virus image therefore puts the profile on two levels whose 16-bit words are
complements (0x5004 and 0xAFFB), which toggles more bits than full scale at
a few angles would. The profile operand, which all lanes share, toggles
98.2% of its bits per term (``model/virus_activity.py`` on the virus case),
against 61.1% for an image with 12 full-scale angles. A lag group takes
256 + ``LANES`` - 1 cycles, so 96.6% of the cycles carry a term. The row and
column projections are full scale at all 128 values.

The window is the next frame's streaming, which starts 200 cycles after
pass 1 ends and lies inside the 6,890-cycle angular correlation. Both loads
run in every cycle of it, and outside it at most one of them runs, so the
draw is highest there. The same analysis is run at the pass-2 window of the
workload run, where the image store reads four 512x64 words a cycle.

The power by unit below was taken at the slow corner from the two windows of
the sign-off run of release 1.1 at commit 13f47a8 (run record Release 1.1
sign-off, section Power). SRAM power comes from the macros' Liberty.

.. list-table:: power by unit (mW)
   :header-rows: 1

   * - unit
     - virus window
     - pass-2 window
   * - correlator logic
     - 22.79
     - 4.53
   * - image-store SRAMs
     - 15.09
     - 26.30
   * - other SRAMs
     - 5.01
     - 5.95
   * - clock trees
     - 10.35
     - 9.59
   * - the rest
     - 6.47
     - 9.57
   * - block
     - 59.71
     - 55.94

Spare cells
-----------

Release 1.2 adds groups of spare cells to the routed layout of release 1.1,
so that a later logic fix can be made by changing the wiring alone. Each
group is a fixed set of 11 cells placed side by side next to the logic that
it can serve.

.. list-table:: cells of a group
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``sg13g2_inv_1``
     - 2
     - a missing inversion, the most common fix. With an inverter behind
       it, a nand or nor gate becomes an and or an or gate
   * - ``sg13g2_nand2_1``
     - 2
     - an added term of a condition
   * - ``sg13g2_nor2_1``
     - 1
     - an added term of an enable or a clear
   * - ``sg13g2_a22oi_1``
     - 1
     - an and-or of two terms, the gate that the netlist uses most (3,520
       instances). With one input pair held low it is a nand gate
   * - ``sg13g2_mux2_1``
     - 1
     - a select, and with an inverter an exclusive or
   * - ``sg13g2_buf_2``
     - 1
     - drives a rewired net that has become long
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - a pipeline stage or a status bit, with a reset so that it starts
       known
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 each
     - constants. The tielo holds every input of the group low

A group takes 39.36 um of row (148.8 um2).

Count and share
~~~~~~~~~~~~~~~

Spare cells make 1.5 to 2% of the logic instances, which are the standard
cells without fill, tap and antenna cells. Release 1.1 has 39,458, so a
share of 1.5% gives 54 groups, and the rule of reach below raises that to
71 groups, 781 cells (1.98%), which add 0.29 points to the core
utilization.

The groups are shared out by each unit's count of logic cells, the gates and
flops with two or more inputs. Buffers, inverters, delay cells and tie cells
are not counted, because they carry signals rather than logic and the repair
steps placed many of them along long nets and at the SRAM pins. Clock-tree
buffers and clock gates belong to no unit, because no metal-only change
rewires the tree. Cells under a unit's hierarchy take its name, and the
gates and buffers that synthesis and repair left without one take the unit
that most of their netlist neighbours have.

.. list-table:: units
   :header-rows: 1

   * - unit
     - instance names
     - logic cells
     - groups
     - farthest cell from a group
     - 95% of cells within
   * - correlator (``corr``)
     - ``u_corr``
     - 17,551
     - 31
     - 348.6 um
     - 120.3 um
   * - gather and interpolator (``sample``)
     - ``u_resampler``, ``u_gather``, ``u_interp``
     - 6,061
     - 11
     - 208.0 um
     - 110.4 um
   * - sequencer and registers (``control``)
     - ``u_seq``, ``u_regs``, ``u_bridge``, the reset synchronizers
     - 1,084
     - 6
     - 382.6 um
     - 177.6 um
   * - pixel writer (``writer``)
     - ``u_writer``
     - 155
     - 3
     - 387.3 um
     - 375.6 um
   * - accumulator (``accum``)
     - ``u_accum``
     - 911
     - 5
     - 368.2 um
     - 126.4 um
   * - image store (``store``)
     - ``u_store``
     - 1,339
     - 15
     - 431.6 um
     - 222.7 um

The resampler is counted with the gather and the interpolator, because it
feeds them every cycle and is placed with them in the middle band. Every
unit gets at least two groups, since the writer, the control logic and the
accumulator each lie in two places. The image store's logic lies in strips
along its two channels, each about 1,600 um long, and along the edges of
the middle band next to the tiles. Its share by count, two or three groups,
left its capture registers about 1,000 um from a group, so it gets at least
six. The rest is shared by count, with the largest remainders taking the
groups left over.

That share left some cells of the control logic, the writer, the
accumulator and the image store 530 to 760 um from the nearest group of
their unit. The unit with the farthest cell therefore gets one more group
at a time until each unit has a group within 400 um of every cell, a wire
that a group's buffer drives well within the slew limit, or until the
spares reach 2% of the logic instances. On release 1.1 the limit of 2%
ended the rule with the image store's farthest cell at 432 um. Distances
are measured along x plus y, from each logic cell to the centre of the
nearest group of its own unit.

Placement
~~~~~~~~~

Each unit's logic cells are divided into as many clusters as the unit has
groups, by k-means started from an equal-count bisection of the cells. A
group is anchored in the free stretch of row nearest to its cluster's centre
that is long enough for its flop, and its cells are legalized around that
point while every other instance is locked. No other cell moves, and the
script stops if one does. The groups are numbered from west to east within
their unit. Every instance is named ``spare_UNIT_NN_ROLE`` (for example
``spare_corr_03_nand2_a``), and each group's tie net
``spare_UNIT_NN_low``.

Every input of a group, the flop's clock, data, scan and reset pins
included, is tied to the group's own tielo. The outputs and the tiehi are
left open. Every cell but the flop is marked dont_touch, so that no repair
step resizes or removes it. The flop is left free, because the clock tree
builder stops at a flop that it may not touch. With its clock held low and
its reset asserted, the flop never switches.

The groups are added after the fill is removed and before the release's own
changes are placed and routed. The same script can run after detailed
placement in a full layout, where it depends on no routing.
Release 2.0 places them that way in its full flow, and they are routed
with the rest of the layout. The count and places of its groups follow from
its own netlist and placement. Since the release 1.3 function comes from
the RTL in that layout, every group starts whole.

Metal-only changes
~~~~~~~~~~~~~~~~~~

A fix takes cells from the nearest group of the unit that it changes. Their
inputs are cut from the tie net and wired to the new signals, and the loads
are moved onto their outputs. Only the Metal1 to Metal5 wiring and the Via1
to Via4 cuts change. The cells themselves, and every layer up to the
contacts, stay as they are, as do TopMetal1, TopMetal2 and their vias,
which hold only the power grid. The dont_touch mark is lifted only while a
cell is rewired.

A flop taken into use gets its clock from the nearest leaf net of its own
clock that has room under the fanout limit of 8, its reset from the nearest
net of its own domain's reset tree with room, and ``scan_en``. It is
stitched by wires between two flops of the nearest scan chain whose clocks
come from leaves of the same clock, so that the chain needs no new lockup
latch. The control domain's flops are all on one chain, so a new control
register lengthens that chain. Where the chains would then differ by more
than one flop, flops of the core clock pass from the longest chain to a
neighbouring chain, along the path of fewest moves to a shortest chain. A
flop moves only where it drives its successor's scan input directly, so
that no repair cell is left without a load, and it goes between two flops
of the other chain within about 250 um. The floorplan check, the scan shift
and the clock report count the flops that are still tied apart, as spares.

Spare cells in use
~~~~~~~~~~~~~~~~~~

Release 1.3 (``eco/metal_patch.tcl``) uses 17 cells of four groups of the
control unit. Each function takes the nearest group with a free cell of
each kind it needs, in the order of the table, and a function with a new
register takes its other cells from that register's group where it has
them. Every group has one flop, so the four new registers take the four
nearest groups. The distance is from the cell to the nearest cell that it
is wired to, spare cells included, with clock, reset and scan wiring left
out (``9_metal/spare_use.txt``).

.. list-table::
   :header-rows: 1

   * - function
     - group
     - cells
     - distance (um)
   * - ``IRQ_STATUS`` bit 2 and its next state
     - ``spare_control_03``
     - flop, both inverters, mux, ``nand2_a``, a22oi
     - 4.3 to 12.4
   * - one-cycle history of the refused-beat flag
     - ``spare_control_02``
     - flop
     - 111.8
   * - ``IRQ_ENABLE`` bit 2
     - ``spare_control_05``
     - flop, mux
     - 9.0
   * - W1C request of bit 2
     - ``spare_control_04``
     - flop, ``nand2_a``, ``inv_a``
     - 9.5 to 11.4
   * - ``irq`` with bit 2
     - ``spare_control_03``, ``05``
     - ``nand2_b`` of each
     - 14.8, 219.2
   * - read data bit 2
     - ``spare_control_02``
     - ``inv_a``, a22oi, ``nand2_b``
     - 12.3 to 24.7

Every group of the other units is whole. What the four control groups
still hold:

.. list-table::
   :header-rows: 1

   * - group
     - free cells
   * - ``spare_control_00``, ``01``
     - all 11
   * - ``spare_control_02``
     - ``inv_b``, ``nand2_a``, nor2, mux, buffer, tiehi, tielo
   * - ``spare_control_03``
     - nor2, buffer, tiehi, tielo
   * - ``spare_control_04``
     - ``inv_b``, ``nand2_b``, nor2, a22oi, mux, buffer, tiehi, tielo
   * - ``spare_control_05``
     - both inverters, ``nand2_a``, nor2, a22oi, buffer, tiehi, tielo

The tielo of each group keeps holding its unused inputs. The control unit
has no free flop left within 950 um of the register file, so a later
change that needs a control register takes ``spare_control_01`` (1,531,
880) or ``00``, or a group of another unit.

Spare flops of the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group holds one flop, and after release 1.3 the control unit has no free
flop near the register file. A new register bit there would sit as far
away as release 1.3's W1C request did (about 600 um, with 1.01 ns more
setup on ``s_axil_wdata[2]`` at the slow corner). From release 2.0,
``flow/spare_flops.tcl`` therefore adds spare flops beside the groups,
each named ``spare_regs_NN_flop`` with a tie-low cell that holds its
inputs as in a group, until every flop of ``u_regs`` has a free spare flop
within 150 um. ``scripts/spare_reach.py`` checks that distance on the
routed layout.

Group places
~~~~~~~~~~~~

``flow/spares.tcl`` writes this table to ``spare_groups.txt`` in the
results folder of its stage (``build/zelkova_rae_eco/8_eco`` for release
1.2). The table below was written by the ECO stage of release 1.2 on the
release 1.1 layout. The centre is the mean of the group's cell centres, and
the served cells are the unit's logic cells nearest to that group.
Release 2.0's table is written by the same script in its full flow under
``build/zelkova_rae_g125``.

================  =======  =======  =======  =====  ======  =============
group             unit     x (um)   y (um)   cells  served  farthest (um)
================  =======  =======  =======  =====  ======  =============
spare_corr_00     corr     1056.61  806.69   11     581     325.3
spare_corr_01     corr     1271.52  825.24   11     674     172.5
spare_corr_02     corr     1461.77  816.65   11     625     181.5
spare_corr_03     corr     1641.73  794.32   11     754     178.2
spare_corr_04     corr     1749.60  1460.97  11     344     268.3
spare_corr_05     corr     1751.91  252.06   11     519     270.5
spare_corr_06     corr     1758.02  387.45   11     400     152.8
spare_corr_07     corr     1808.55  748.61   11     594     139.8
spare_corr_08     corr     1819.03  562.36   11     496     152.4
spare_corr_09     corr     1879.29  179.55   11     565     141.7
spare_corr_10     corr     1890.15  859.95   11     216     173.5
spare_corr_11     corr     1895.91  1185.03  11     562     192.0
spare_corr_12     corr     1900.93  329.72   11     475     121.6
spare_corr_13     corr     1925.06  500.16   11     306     132.6
spare_corr_14     corr     1967.13  343.81   11     787     114.7
spare_corr_15     corr     2004.61  1084.00  11     620     192.6
spare_corr_16     corr     2006.05  693.97   11     325     146.7
spare_corr_17     corr     2018.09  810.12   11     381     125.2
spare_corr_18     corr     2027.30  902.22   11     707     162.0
spare_corr_19     corr     2036.25  527.31   11     581     129.1
spare_corr_20     corr     2055.40  240.03   11     555     123.4
spare_corr_21     corr     2064.26  638.65   11     618     122.3
spare_corr_22     corr     2087.56  452.40   11     674     131.7
spare_corr_23     corr     2113.48  388.82   11     715     138.3
spare_corr_24     corr     2124.65  1164.41  11     797     348.6
spare_corr_25     corr     2157.34  990.88   11     705     122.7
spare_corr_26     corr     2170.91  796.38   11     551     124.0
spare_corr_27     corr     2195.08  724.56   11     607     127.9
spare_corr_28     corr     2194.12  610.47   11     758     127.7
spare_corr_29     corr     2204.68  885.72   11     567     121.1
spare_corr_30     corr     2243.17  460.30   11     492     123.2
spare_sample_00   sample   390.76   829.37   11     712     139.0
spare_sample_01   sample   402.76   697.07   11     495     145.8
spare_sample_02   sample   495.71   735.90   11     535     144.4
spare_sample_03   sample   540.39   958.57   11     413     138.9
spare_sample_04   sample   602.84   833.15   11     541     123.0
spare_sample_05   sample   629.11   655.14   11     519     127.5
spare_sample_06   sample   632.47   1003.93  11     716     119.3
spare_sample_07   sample   688.49   765.11   11     631     148.2
spare_sample_08   sample   704.20   900.16   11     592     131.3
spare_sample_09   sample   819.32   947.92   11     384     202.9
spare_sample_10   sample   841.61   754.80   11     523     208.0
spare_control_00  control  864.74   1022.83  11     93      382.6
spare_control_01  control  1530.55  879.54   11     32      295.2
spare_control_02  control  1771.24  1256.16  11     319     283.8
spare_control_03  control  1805.67  1512.86  11     328     172.1
spare_control_04  control  1981.27  1131.42  11     236     288.5
spare_control_05  control  2026.17  1478.15  11     76      123.2
spare_writer_00   writer   188.03   802.91   11     25      378.4
spare_writer_01   writer   379.42   1021.46  11     123     387.3
spare_writer_02   writer   805.83   1041.39  11     7       183.1
spare_accum_00    accum    943.51   694.32   11     220     190.2
spare_accum_01    accum    948.17   873.70   11     246     138.9
spare_accum_02    accum    1129.83  860.98   11     129     173.3
spare_accum_03    accum    1264.89  875.07   11     96      342.2
spare_accum_04    accum    1726.25  1183.66  11     220     368.2
spare_store_00    store    180.22   1356.16  11     62      429.3
spare_store_01    store    182.88   273.02   11     73      431.6
spare_store_02    store    373.05   849.30   11     59      425.2
spare_store_03    store    458.40   1357.88  11     54      152.7
spare_store_04    store    461.85   1047.92  11     184     402.1
spare_store_05    store    471.23   266.15   11     62      164.6
spare_store_06    store    491.61   578.17   11     172     304.1
spare_store_07    store    699.23   1366.13  11     71      227.1
spare_store_08    store    737.06   264.77   11     59      210.7
spare_store_09    store    825.51   1052.73  11     67      254.9
spare_store_10    store    876.48   592.26   11     67      283.9
spare_store_11    store    1138.30  1363.38  11     106     222.1
spare_store_12    store    1144.58  255.15   11     89      211.1
spare_store_13    store    1500.74  262.37   11     105     186.1
spare_store_14    store    1528.23  1366.47  11     109     408.0
================  =======  =======  =======  =====  ======  =============

Test
----

Every flop is a scan flop, in 8 chains whose lengths differ by at most one.
Clock gates take ``scan_en`` as their test enable.

The 125 MHz grade
-----------------

Release 2.0 is the block at 125 MHz, for a chip whose camera and motion
controller run faster. It is a new full layout of release 1.3's RTL,
unchanged, with ``clk`` at 8.0 ns (125 MHz) and ``ctl_clk`` at 16.0 ns
(62.5 MHz). ``ctl_clk`` is still divided from ``clk``, with its edges 0 to
0.6 ns after the ``clk`` edge that they follow. Release 1.3 at 117.5 MHz
stays signed off and is built from the same checkout
(``make signoff RELEASE=1.3``), and the two layouts are the two grades of
one design.

What stays and what changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Function, register map, cycle behaviour and ``ID`` (0x5A4B0102) are the
same in both grades, so the chip tells them apart by its own part number.
A later change to either layout takes the next revision value that neither
grade has used. The outline, edges, pins, macros, power grid and taps are
those of release 1.3, because the chip's floorplan holds the block's slot,
and a chip can take either grade into it. Sign-off's ``[frozen]`` check of
the grade compares the ports, pins, pin order, outline and TopMetal2 supply
landings with release 1.3's final DEF, which make rebuilds for it.

Every figure that the requirements give in nanoseconds keeps its value,
because it describes the neighbours and the chip: the uncertainty (0.26 ns
setup, 50 ps hold), the port budgets, the ``ctl_clk`` window, scan shift at
25 MHz, and the clock tree's 3.0 ns insertion delay and 0.6 ns skew.
Figures in cycles keep their cycles. At 10 lanes a frame takes 41,650
cycles, and the result latency is 41,649 cycles for a last beat accepted at
an even ``clk`` edge and 41,650 for one accepted at an odd edge (run record
Result latency by edge parity), all under 45,000. A frame of 41,650 cycles
takes 333.2 us at 125 MHz. The IR limits are unchanged and hold at the grade's
power at 125 MHz. Hold does not depend on the period and keeps its
targets. The
locked periods are ceilings, so the grade signs off under the same locked
limits with its own configuration.

One set of constraints serves both grades. ``constraints/func.sdc`` takes
the periods from one table, selected by the environment variable
``CLOCK_GRADE`` (``g117`` for 8.51 ns, ``g125`` for 8.0 ns), with
``ctl_clk`` at twice ``clk`` and the reset pins' maximum delay following
each period. The grade's sign-off configuration is
``signoff/zelkova_rae_g125.toml`` (``zelkova_rae-g125``). It sets
``CLOCK_GRADE=g125`` for its modes and takes a design file that
``scripts/grade_design.py`` makes from ``design.json``, with periods of
8.0 and 16.0 ns and ``+period_ns=8.0`` on every bench run, so that no run
judges the grade at 8.51 ns. The testbench is release 1.3's, unchanged.
Make builds release 2.0 by default, in ``build/zelkova_rae_g125``, and
``RELEASE=1.3``, ``1.2`` and ``1.1`` build the earlier line.

Synthesis uses release 1.3's settings and leaves timing repair to the
layout, so that the netlist keeps the area that the outline was sized for.
The Zelkova-RAE floorplan document, section The 125 MHz grade, gives the
rule. The gather path and the correlator are laid out again for 8.0 ns
from the same floorplan.

Budgets at 8.0 ns
~~~~~~~~~~~~~~~~~

The budgets are at the slow corner with 5% derate. Release 1.3's slack by
path group is that of its closing run (run record Release 1.3, section
Slack by path group). Its slack by interface and by crossing direction was
read with the same timer, constraints and sign-off parasitics on its final
database, and the worst of these equal the groups' figures. The figures at
8.0 ns are estimates, release 1.3's slack less what the shorter period
takes (0.51 ns of a ``clk`` cycle, 1.02 ns of a ``ctl_clk`` cycle), and
the measured ones are in the run record Release 2.0.

.. list-table::
   :header-rows: 1

   * - path
     - time at 8.0 ns
     - release 1.3 slack
     - estimate at 8.0 ns
   * - 512x64 read into the capture flops
     - 8.0 - 0.26 ns, less 6.6 x 1.05 ns clock-to-output and setup
     - +0.76 ns
     - +0.25 ns
   * - 256x32 read
     - 8.0 - 0.26 ns, less 5.3 x 1.05 ns and setup
     - within the SRAM outputs
     - +1.6 ns
   * - stream inputs to registers, after 3.4 ns outside
     - 8.0 - 3.4 - 0.26 = 4.34 ns, less setup
     - +1.34 ns (``s_axis_tuser`` to ``u_writer.frame_err``)
     - +0.83 ns
   * - ``s_axis_tlast`` to ``s_axis_tready``, 3.4 ns outside at each end
     - 8.0 - 3.4 - 3.4 - 0.26 = 0.94 ns
     - +0.61 ns
     - +0.10 ns
   * - result and ``irq`` outputs, after 4.25 ns outside
     - 8.0 - 4.25 - 0.26 = 3.49 ns
     - +1.50 ns (``res_data[36]``)
     - +0.99 ns
   * - control inputs, after 7.7 ns outside
     - 16.0 - 7.7 - 0.26 = 8.04 ns, less setup
     - +0.57 ns (``s_axil_awaddr[3]`` to ``u_regs.centre_y[4]``)
     - -0.46 ns with release 1.3's delay cells
   * - control outputs, after 7.7 ns outside
     - 16.0 - 7.7 - 0.26 = 8.04 ns
     - +5.26 ns
     - +4.2 ns
   * - ``clk`` to ``ctl_clk``, captured at the window's early edge
     - 8.0 - 0.26 ns, less setup
     - +1.31 ns (into ``u_regs.s_axil_rdata[1]``)
     - +0.80 ns
   * - ``ctl_clk`` to ``clk``, launched at the window's late edge
     - 8.0 - 0.6 - 0.26 ns, less setup
     - +1.68 ns (``scan_out[5]``)
     - +1.17 ns, and +0.20 ns for a path as slow as the other direction's
   * - the rest (gather, interpolator, correlator)
     - 8.0 - 0.26 ns, less setup
     - +0.53 ns
     - +0.02 ns before the layout is rebuilt

The SRAM read data keeps its capture flops with no logic in front of them,
and the SRAM clock pins may be tapped earlier than the flops within the
skew limit. Every result output comes straight from a register, with only
buffers after it. The two crossing
directions have their own budgets and are reported apart by
``scripts/path_groups.tcl``, which gives the margins by path group at each
corner.

The port budgets count from the mean clock arrival at the port registers,
so a stream input register clocked 0.1 ns before the mean loses 0.1 ns.
The stream input registers are therefore placed at their pins by script,
and their clock arrival is held no earlier than that mean.
``scripts/port_paths.tcl`` prints the breakdown of the worst stream-input
and result-output paths (port buffer, wire, logic, clock arrival against
the mean) at placement and after routing, and routing starts only with
both positive. The path from ``s_axis_tlast`` to ``s_axis_tready`` counts
both of its budgets from the same clock pin, so its clock arrival cancels,
and it has 0.94 ns for its gates and the port buffers.

The control inputs are the tightest port paths at 8.0 ns, although their
budget is counted on a 16.0 ns cycle, because each ``ctl_clk`` cycle is
1.02 ns shorter. About 4.6 ns of release 1.3's worst control input path at
the slow corner are hold delay cells, more than the path needs for its own
hold (+1.04 ns at the fast corner), since the cells also serve shorter
paths through the same pins. With the same cells it would miss setup by
about 0.46 ns, so the layout must repair hold on the control inputs
against their setup, and the run record Release 2.0 gives their margin.

Where a path still fails with placement, sizing and buffering done, the
RTL gets a register stage only with the report that shows the failure.
Cycle behaviour is part of the grade, so such a stage is a change of the
design and goes to review before it is made.

Power
~~~~~

Dynamic power rises with the clock. Release 1.3's 59.75 mW in the virus
window, scaled to 125 MHz, gives about 63.6 mW, an upper estimate since
leakage does not scale. The drop at 1.25 times the virus power then rises
from 0.525% to about 0.56% per rail, against the 2% limit (1.6% at the
analysed power). The drop at the clock-tree cells and the pass-2 window
are checked again at 125 MHz, with the workload run at 8.0 ns giving the
activity and the virus window. The measured figures are in the run record
Release 2.0.

Power recovery
--------------

Release 2.1 is the 125 MHz grade with its power cut. Its ports, register
map, ``ID`` (0x5A4B0102, since the function is unchanged) and cycle
behaviour at every port are those of release 2.0, and it is laid out again
at 8.0 ns on release 2.0's outline, pins, grid, landings, spare groups and
spare flops. Releases 2.0 and 1.3 stay signed off and are built from the
same checkout, from their sources made by taking the release 2.1 change
(``eco/release_2_1_rtl.patch``) off a copy of ``rtl/``. Release 2.1's
sign-off configuration is ``signoff/zelkova_rae_g125_lp.toml``
(``zelkova_rae-g125-lp``), whose ``[frozen]`` check compares the ports,
pins, pin order, outline and TopMetal2 landings with release 2.0's final
DEF, which make rebuilds for it.

The changes below are given in the order of their estimated saving. The
estimates, the measured savings and the area of each are in the run record
Release 2.1.

Store reads
~~~~~~~~~~~

Successive sample points often read the same word of a bank. A plane word
holds eight pixels of one parity across 16 image columns of two image rows,
so in pass 2 a bank's word changes about every 16 points at small
rotations, and in pass 1 the radius steps are below a pixel at the inner
radii. The image store keeps, for each bank (plane) of the processing
frame, the address of the last read issued to it and a valid bit. A read
whose address for a bank equals that bank's kept address, with the valid
bit set, is not issued to the macro (``A_MEN`` and ``A_REN`` stay low), and
the bank's data comes from its capture register, which keeps the whole
word because its clock gate opens only for the capture of an issued read.
The pixel select after the capture runs for every read, issued or skipped,
since the pixel position can differ. No second word register is kept.

The capture registers keep the word because the macro's own output is not
relied on: its model holds ``A_DOUT`` while ``A_MEN`` or ``A_REN`` is low,
but its Liberty gives ``A_DOUT`` only an unconditional arc from ``A_CLK``,
with no state in which it holds.

The valid bit is cleared by the core reset, by ``scan_en``, by a change of
the frame to be processed, by every frame start, and by any write to the
bank's macro. A skipped read therefore returns exactly what an issued read
would, and the read latency is unchanged. The number of reads issued to a
bank in a pass is the number of changes of its word address, plus one for
the first read after each clearing event.

Store writes
~~~~~~~~~~~~

A beat of line y writes two pixels into each of the two planes of parity
``y mod 2``, so in release 2.0 each plane word is written four times, once
for each of its beats. In release 2.1 each store channel holds the first
beat of each half word (beats 0 and 1, or 2 and 3, of a word) in a
register beside its two planes, and writes the half word once, with the
mask of both beats, in the cycle in which release 2.0 writes its second
beat. The hold register (32 bits for each channel, with its word address,
frame and half) is shared by the two frames, since only one frame is
written at a time. Stream beats, not packed words, still cross the spine.
Collecting all four beats of a word would have saved a quarter more of the
writes, but its 192 flops put the starting utilization at 57.06% with the
spare cells, over the bound in section Targets.

Every stream case writes exactly the pixels that release 2.0 writes, with
the same final contents of the store:

.. list-table::
   :header-rows: 1

   * - case
     - write
   * - second beat of a half word
     - the half word, in the cycle of that beat
   * - short line (``s_axis_tlast`` on the first beat of a half word)
     - that beat alone, in its cycle
   * - long line
     - beats past the 32nd are not collected
   * - restart (``s_axis_tuser`` inside a frame)
     - the held beat, when its channel receives the first beat of another
       half word, which comes before the frame can be processed
   * - refused last beat
     - the half word, when the beat is accepted
   * - core reset
     - the held beat, in the second cycle after the reset ends, two cycles
       before the first new beat can reach the store

Where a held beat must be flushed in the cycle of a beat that ends its
line, that beat is held in turn and written in the next cycle, which is
free because the next beat of the stream belongs to the other line parity
or starts a half word. The hold register and its flags have no reset, so
that a core reset keeps the beats that release 2.0 had already written. A
flag left set by power-up or scan shift writes only into a buffer that no
frame reads before a whole new frame has been written over it. A clean
frame makes 1,024 writes to each of its four planes.

Idle units
~~~~~~~~~~

The correlator's registers outside the MAC lanes are clocked through one
clock gate at the root of the correlator's subtree, so that the buffers
behind it stop too. The lanes' own gates sit beside it on the free clock,
because a gate behind a gate is clocked about 0.5 ns ahead of its
registers, which took the clock skew over its limit. The gate is
open while a correlation runs, and also for every reference access over
the control port, for the reference-mean pass after ``CTRL.HOLD`` is
released and for every frame-start load of correlator registers, because
these run while no correlation does. The gather and the interpolator are
each clocked through one root gate, open while a point is in their
pipeline and in the cycle a point enters. Every enable is formed from
registers. The reference SRAMs stay on the free clock, because their clock
pin draws no power while ``A_MEN`` is low (slow Liberty of the 256x32
macro).

.. list-table::
   :header-rows: 1

   * - gate
     - open in the cycle of
     - edges in a frame
   * - correlator
     - ``ref_sum_start``, ``ang_start`` or ``xy_start``, every cycle of the
       mean pass and of both correlations, a reference access (a read takes
       a second cycle for its data)
     - 8,843 of 41,650, and the reference traffic
   * - gather
     - a point's ``pt_valid`` through its ``nb_valid`` (N + 7 edges for a
       run of N points)
     - 32,782
   * - interpolator
     - a point's ``nb_valid`` through its ``smp_valid`` (N + 2 edges)
     - 32,772

Clock tree
~~~~~~~~~~

The clock stage already clusters each gate's sinks by location before the
tree is built, and places a copy of the gate at each cluster, so no tree
buffer lies behind a gate and a closed gate stops its sinks' clock pins.
``scripts/clock_power.tcl`` reports the trees' power from the root to the
gates, in the gate copies and behind them. The idle gates above add the
sinks of three units to what a closed gate stops.

Control-clock window
~~~~~~~~~~~~~~~~~~~~

The 0 to 0.6 ns window of ``ctl_clk`` belongs to the pair of clocks. The
control port's budgets count from ``ctl_clk`` at the boundary, so the
window is charged to the paths between the two clocks and to no path that
starts and ends on one clock. Up to release 2.0 the constraints put the
window on ``ctl_clk`` as source latency. Two ``ctl_clk`` registers share a
clock pin that returns it as reconvergence pessimism, but the control
port's paths have none in common with the edge their budgets count from,
so each was charged 0.6 ns for setup and for hold, and release 2.0
carries some 4.5 ns of hold cells on control inputs.

In release 2.1 (``CTL_WINDOW=crossings``) ``ctl_clk`` has no source
latency, and the window is added to the inter-clock uncertainty of the two
checks that it shortens: hold into ``ctl_clk``, where the capturing edge
can come late, and setup out of ``ctl_clk``, where the launching edge can.
The other two checks are worst at the early edge, where the window adds
nothing. An inter-clock uncertainty replaces that of the clocks, so each
entry includes the specification's 0.26 ns setup or 50 ps hold
uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - check
     - worst ``ctl_clk`` edge
     - window charged
     - uncertainty
   * - ``clk`` to ``ctl_clk``
     - setup
     - early, at capture
     - 0
     - 0.26 ns
   * - ``clk`` to ``ctl_clk``
     - hold
     - late, at capture
     - 0.6 ns
     - 0.65 ns
   * - ``ctl_clk`` to ``clk``
     - setup
     - late, at launch
     - 0.6 ns
     - 0.86 ns
   * - ``ctl_clk`` to ``clk``
     - hold
     - early, at launch
     - 0
     - 0.05 ns
   * - inside ``ctl_clk``, control port included
     - setup and hold
     - the same edge at both ends
     - 0
     - 0.26 ns, 0.05 ns
   * - inside ``clk``
     - setup and hold
     - none
     - 0
     - 0.26 ns, 0.05 ns

On release 2.0's layout with sign-off's parasitics both forms give every
crossing the same slack to the picosecond in each direction, check and
corner, and the control port gains 0.600 ns in setup and hold at both
corners. The shift-mode constraints select the window by the same setting.
Synthesis keeps the source-latency form in every release, since the form
changes no path that synthesis times. The change saves no measurable power
(the hold cells in front of the control inputs switch only with control
traffic, 0.3 uW in the workload), and is made for the margin and the area
of the hold cells that it frees.

Result outputs
~~~~~~~~~~~~~~

In release 2.0 each result register's net fed the ``res_data`` port and the
register file's read-back, so the port sat behind two buffers. In release
2.1 (``RESULT_PORT_PATH=1``) each result register's read-back and scan
loads are put behind one buffer beside it after placement, and the port
buffer takes the register's net alone, which later repair leaves as it is.

Sizing
~~~~~~

A power-recovery sizing step after the clock tree's repair was tried and
dropped. Its estimate was 0.05 mW of the frame average, under the 0.5%
below which a recovery item is not made, because about 35,000 of the cells
are of the smallest drive already, and on a layout it changed the
workload's power by nothing measurable.

Targets
~~~~~~~

Each target is measured at 8.0 ns and the slow corner the same way on
release 2.0 and release 2.1:

* the whole-frame average power of the workload run, at least 15% below
  release 2.0's 56.31 mW, so at most 47.9 mW;
* the virus-window power of sign-off at least 10% below release 2.0's
  63.03 mW, so at most 56.7 mW, with both IR limits met;
* the store window, a frame streaming into one half of the store during
  pass 1 of the frame before it, held to the same IR limits;
* worst setup and hold in sign-off not below release 2.0's (+0.161 ns and
  +0.032 ns), the result outputs at least +0.9 ns, and insertion delay and
  skew within their limits at three corners;
* frame interval and result latencies at release 2.0's 41,650, and 41,649
  and 41,650 cycles;
* starting utilization at most 57.0%, release 2.0's 56.39% with the spare
  cells plus 0.6 point (about 21,000 um2) for the collection and address
  registers, the comparators and the gates. More area goes back to
  review.

The whole-frame average comes from ``scripts/frame_power.py``, which books
each cycle's power to the phase that the cycle is in (pass 1, angular
correlation, pass 2, translational correlation, idle) over the steady
frames of the workload run, so that the frame average is the cycle-weighted
sum of the phase powers. The power analysis that sign-off uses charges an
SRAM port busy in a share d of the cycles d squared of its accesses,
because it multiplies the duties of the enable and the strobe, so the
script counts each port's clock edges by the state of its enables and
charges the counted accesses. The store window is found in the locked
bench's back-pressure run by ``scripts/store_window.py``, and sign-off's
power and drop are taken over it.

The square derivative
---------------------

Release 3.0 takes the 125 MHz grade, with release 2.1's power recovery,
into the square slot of a second chip. Its RTL is release 2.1's, unchanged:
the same ports, register map, ``ID`` (0x5A4B0102; the chip tells the two
apart by part number) and cycles. It is laid out again on a square outline
with its own floorplan, pins, grid and clock tree, and every bench run of
its sign-off sets ``+period_ns=8.0``. Releases 2.1, 2.0 and 1.3 stay signed
off and are built from the same checkout, release 2.1 still to its layout
digest. Release 3.0's configuration is ``signoff/zelkova_rae_sq.toml``
(``zelkova_rae-sq``), which includes its own locked limits
(``signoff/zelkova_rae_sq.limits.toml``: the 125 MHz periods, the same
budgets, drop limit and layers, and the square outline as goals). Its
``[frozen]`` check keeps the ports, names and directions, of release 2.1's
final DEF, which make rebuilds for it. Pins, pin order and outline change
by design.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The core is 508 rows of 3,988 sites, 1,914.24 x 1,920.24 um, which holds
release 2.1's 551,610 um2 of cells, 9,812 um2 of spare cells and 1,495,040
um2 of macros at 55.95%, and with release 2.1's margins the die is 1,935.36
um square. Two store columns and the spine take about 1,700 um of the width,
so no east band of release 2.1's width is left. The store keeps its rows,
channels and orientations, and the middle band between rows B and C keeps
release 2.1's height, so that channels X and Y, and the bank-swap and
pixel-select stages that join them, are no farther apart than in release
2.1. The middle band holds what it holds in release 2.1: the writer at the
west edge, the resampler, gather and interpolator at the spine, and the
three accumulator SRAMs with their logic east of them. The extra 310 um of
height is a north band above row A, under the three north taps and the
control port, which takes the two reference SRAMs, the correlator, the
sequencer and the register file. The correlator reaches down the strip east
of the store to the accumulator SRAMs. The floorplan document gives the
places, the bands and the reasons for the three changes that global route
asked for: a 90 um spine, the accumulator SRAMs in swapped rows, and the
strip beside rows C and D kept empty in global placement.

Every port stays on the edge that release 2.1 gives it, and each
interface's pins stay together and in release 2.1's order along that edge,
placed against the registers that serve them. The taps stay at the same
fractions of the die width, so they are 322.56 um apart, and the TopMetal1
straps lie across the whole core at a pitch of 29.32 um, the tap spacing
over 11. The supply still enters from the north and south edges only.

Clock tree
~~~~~~~~~~

Release 2.1's clock stage copies each clock gate at every cluster of at
most eight sinks within 40 um, so the average copy drove under three sinks
and its 1,661 copies, clocked in every cycle, drew 5.6 mW of the trees'
12.6 mW in the virus window. Release 3.0 (``GATE_CLUSTERS=drive``) sizes each
copy's cluster by its load instead: a copy takes any cluster of at most
eight sinks, the fanout limit of the kit's Liberty, whose clock pins and
estimated wire stay within the load of eight register clock pins within 40
um (30.5 fF at the slow corner). A copy's delay and edge, and so the lead of
its clock pin over its registers and the skew, then stay within those of
release 2.1's worst copy, while sparse registers share a copy over a wider
span. No buffer is put behind a copy, because a buffer there adds its
delay, about 0.15 ns at the slow corner, to the lead of the gate's clock pin
over its registers, and release 2.1 already used 0.554 of the 0.6 ns of
skew over all sinks, gate clock pins included. The clock trees' power is
reported from the root to the gates, in the gate copies and behind them,
against release 2.1's.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The grid is release 2.1's. The middle of the die is about 968 um from the
nearest tap, against about 810 um in release 2.1, and the correlator, about
40% of the virus power, is a concentrated load, which a uniform scaling of
release 2.1's drop does not bound. Before a placement is accepted,
``make early-ir`` spreads each unit's virus-window power from release 2.1
over its cells in the placed layout, at 1.25 times, and solves the grid.
Straps and vias are added where a figure comes within 0.3 points of either
limit and the analysis shows the current crowding.

Targets
~~~~~~~

At 8.0 ns and the slow corner with OCV, and hold at the fast corner too:

* SIGNOFF PASS of ``zelkova_rae-sq`` under its locked limits, DRC, LVS and
  antennas clean, and no global-route overflow before detailed routing;
* worst setup at least +0.15 ns and hold at least +0.03 ns in sign-off,
  result outputs at least +0.9 ns, insertion delay at most 3.0 ns and skew
  at most 0.6 ns at three corners on both clocks' reports;
* static drop at most 2% a rail and 1.5% at the clock-tree cells at 1.25
  times power, in the virus window and in the store window;
* whole-frame average power of the workload at most 36.0 mW (release 2.1's
  34.29 mW plus 5%), virus window at most 56.7 mW, and clock-tree power in
  the frame average not above release 2.1's 11.10 mW, each by the scripts
  that measured release 2.1;
* frame interval and result latencies at release 2.1's 41,650, and 41,649
  and 41,650 cycles;
* starting utilization 55.95% with the spares, 8 scan chains within one
  flop, spare groups spread by release 2.1's rule and a spare flop within
  150 um of every register-file flop.

The set-up lock (release 3.1)
-----------------------------

The second chip's firmware loads the reference profiles, ``CENTRE`` and
``SHIFT`` once at boot and then locks them, so that no later write from
another master on the chip's control bus changes what the engine aligns
against. Release 3.1 adds ``LOCK.SETUP`` at 0x034 and layout revision 0x03
to release 3.0's routed layout by a change of its signal wiring alone. The
function, its reset rules and where requests meet are given in the
Zelkova-RAE interface, sections Registers and Where requests meet.
Releases 3.0, 2.1, 2.0 and 1.3 stay signed off and buildable from the same
checkout.

Sources
~~~~~~~

``rtl/`` keeps release 3.0's RTL, which is release 2.1's, so that make
rebuilds release 3.0's database from it. Release 3.1's change is
``eco/release_3_1_rtl.patch``, a register and its gating in
``rae_regfile.sv`` and bit 0's tie-high in ``rae_revision.sv``, and its
bench is ``eco/release_3_1_tb.patch`` on the locked bench, which changes
only the expected ``ID`` and adds the ``lock`` run. make applies both to a
copy (``make rtl-3.1`` writes it, with the grade's design file), which is
what the release's synthesis, equivalence, bench, coverage and mutants
read. A bench holds at most 12 runs in sign-off, so the ``lock`` run takes
the place of the ``status`` run, whose meetings of a ``STATUS`` read with
a waiting last beat the two ``races`` runs repeat; the ``status`` run is
kept as an extra bench of release 3.1's configuration.

Layout
~~~~~~

The stage starts from release 3.0's final database only once its DEF gives
the layout digest of the signed-off one (``eco/release_3_0.digest``). The
patch ``eco/lock_patch.tcl`` finds its objects by what their gates take,
not by the names that synthesis gave them:

* ``ID`` bit 0: the tie cell in the cone of the read data register of bit
  0. Release 3.0's layout drives the seven bits that read 0 from one
  tie-low, so only the gate input of bit 0 moves, to the tie-high of bit 1.
  A spare tie-high would serve too, but it drives nothing in release 3.0
  and the frozen check counts it as a cell added once it is connected.
* the set term: the write fire, address bits 11:10 and 9:6 low, and bit 3
  low with bit 2 high, each from the decode gates that the other registers
  share, ANDed with bits 5 and 4, ``s_axil_wstrb[0]`` and
  ``s_axil_wdata[0]``, and ORed with the lock itself;
* ``CENTRE`` and ``SHIFT``: the decode nets that serve those registers and
  no other, taken as far back as they go (the ``CENTRE`` select and the two
  byte enables of ``SHIFT``), each ANDed with the inverted lock;
* the window refusal: the one gate behind ``STATUS.READY``'s repair cells
  that also takes the write address and reaches the window request, whose
  ready input is ANDed with the inverted lock;
* the read data of bit 0: the term of 0x034 with the lock, ORed into the
  read value at the first o21ai between the read data register and ``ID``'s
  tie, ahead of its read-accept input.

Each gate comes from the nearest control group with a free cell of its
kind, in the order of the table. The distance is from the cell to the
nearest cell that it is wired to (``8_metal/spare_use.txt``).

.. list-table::
   :header-rows: 1

   * - function
     - group
     - cells
     - distance (um)
   * - ``LOCK.SETUP``
     - ``spare_regs_02``
     - flop
     - 153.7
   * - the lock inverted
     - ``spare_control_04``
     - ``inv_b``
     - 14.2
   * - set term
     - ``spare_control_04``, ``02``
     - both nand2, nor2, a22oi and ``inv_a`` of 04, both nand2 and nor2 of 02
     - 1.9 to 12.8
   * - ``CENTRE`` and ``SHIFT`` enables
     - ``spare_control_04``, ``02``, ``01``
     - the mux of each
     - 14.2, 302.4, 3.8
   * - window refusal
     - ``spare_control_01``, ``02``
     - ``nand2_a`` of 01, ``inv_b`` of 02
     - 3.8, 442.0
   * - read data bit 0
     - ``spare_control_01``, ``02``
     - ``nand2_b``, nor2, a22oi and ``inv_a`` of 01, a22oi and ``inv_a`` of 02
     - 1.9 to 10.6

The register file lies at the top of the spine and ``spare_control_04``
among its cells, but a group holds eight gates, so the lock takes the two
next groups too, 300 and 500 um away. Every path through them has more
than 5 ns of setup margin on the 16 ns control clock.

The flop takes the ungated ``ctl_clk`` leaf with room nearest to it,
counted together with its distance from the logic that it joins:
``clknet_leaf_14_ctl_clk``, which clocks only the lockup latch of chain 2
and so runs in every ``ctl_clk`` cycle. Its reset is the nearest reset net
of the control domain with room, and its scan enable the nearest
``scan_en`` net. Only chain 2 holds ``ctl_clk`` flops, and it is one of
the long chains (578 flops, against 577 for chains 5 and 7), so the flop
goes between two ``ctl_clk`` flops of chain 2 and two core flops then pass
along the cheapest path to chain 5, which leaves chains of 578 and one of
577 with no new change between the clock trees.

What the control groups and the register file's spare flops still offer:

.. list-table::
   :header-rows: 1

   * - group
     - free cells
   * - ``spare_control_00``, ``03``, ``05``
     - all 11
   * - ``spare_control_01``
     - ``inv_b``, buffer, flop, tiehi, tielo
   * - ``spare_control_02``, ``04``
     - buffer, flop, tiehi, tielo
   * - ``spare_regs_00``, ``01``
     - flop

With ``spare_regs_02`` in use, 133 of the register file's 135 flops keep a
free spare flop within 150 um, and the farthest, ``u_regs.write_ready``,
lies 195.7 um from one (``spare_control_04_flop``). Any of the three spare
flops of the register file would leave 173.9 to 223.2 um, so the 150 um
reach of release 3.0 holds only until the first of them is used, and
release 3.1 reports it rather than holding it.

Targets
~~~~~~~

At 8.0 ns and the slow corner with OCV, and hold at the fast corner too:

* SIGNOFF PASS of ``zelkova_rae-sq-metal`` under release 3.0's locked
  limits, with the frozen check against release 3.0's final DEF keeping
  ports, placement, base layers, pins, pin order, outline and the top
  metals, and cells added, removed, moved and resized at 0; DRC, LVS and
  antennas clean;
* worst setup at least +0.15 ns, hold at least +0.03 ns, result outputs at
  least +0.9 ns, and setup and hold by path group at both corners beside
  release 3.0's, with the control-port paths through the new logic apart;
* insertion delay at most 3.0 ns and skew at most 0.6 ns on both clocks at
  three corners;
* static drop at most 2% a rail and 1.5% at the clock-tree cells at 1.25
  times power, in the virus and store windows;
* frame average at most 36.0 mW and virus window at most 56.7 mW; frame
  interval 41,650 cycles and result latencies 41,649 and 41,650;
* 8 scan chains within one flop, the new flop included, shifted through in
  the final netlist.
