Release 3.0
===========

Release 3.0 lays release 2.1's RTL out on the square slot of a second chip
(the Zelkova-RAE plan, section The square derivative, and the floorplan
document's section of the same name). Seven trial placements led to the
floorplan that was taken on. This record gives them, the clock stage, the
sign-off runs and what failed or went unchecked.

Outline
-------

The floorplan step of every trial printed the same areas::

    floorplan: cells 551610 um2, macros 1495040 um2, core 1914.24 x 1920.24 um, die 1935.36 x 1935.36 um, utilization 55.68%

With the 9,812 um2 of spare groups and spare flops that the place stage
adds, utilization is 55.95%, and ``scripts/check_floorplan.py`` passed the
outline at ratio 1.0000 and utilization within a point of 56%.

Trial placements
----------------

Each trial was laid out from synthesis to the clock tree with 4 threads
(8 in trials 1 and 2), its placed timing read by ``make placed-timing`` and
its global route after the tree by ``make congestion``. The layout picture
of each placement was drawn by ``scripts/layout_image.py``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed WNS
     - global-route overflow
     - what it showed
   * - 1
     - plan's first floorplan, units free
     - -0.439 ns (``u_accum.in_sample`` to ``group_sum``)
     - not run
     - the correlator filled the middle band and the resampler went over
       row A
   * - 2
     - every cell held to its unit's band in global placement
     - +0.368 ns
     - 260, all but 2 on Metal2
     - 210 tracks in the gcells between ``u_row`` and the east edge, 5 in
       the spine
   * - 3
     - ``u_col`` on top, ``u_ang`` and ``u_row`` at the bottom
     - -0.053 ns (a 512x64 read)
     - 4
     - the east edge cleared; one track each in the spine and under the
       control port
   * - 4
     - spread to 50%; control port 4 um a pin
     - -0.038 ns
     - 19
     - store cells spread into the strip beside rows C and D sent 78 nets
       past ``u_row``
   * - 5
     - that strip kept empty in global placement
     - +0.082 ns
     - 6
     - 4 in the spine, 2 under the control port
   * - 6
     - control port starting at the spine's east edge
     - +0.363 ns
     - 4, Metal4 in the spine
     - the spine alone was short
   * - 7
     - spine 90 um wide
     - +0.369 ns
     - none
     - taken on

Trial 1 placed the design by wire length alone on the plan's floorplan. The
correlator, by far the largest unit, took the middle band next to the
accumulator SRAMs that it reads, and the resampler was pushed over row A,
so the accumulator's one-cycle bin sum stretched over the band and missed
by 0.44 ns. From trial 2 on, ``scripts/unit_bands.py`` books every cell to
its unit, by name or by its netlist neighbours, and ``flow/regions.tcl``
holds each unit to its band in global placement only.

In trial 2 the strip east of the store was pinched to 27 um between
``u_row``, at the top of the middle band, and the core edge, and the
correlator's nets down the strip overflowed Metal2 there::

    violation type: Vertical congestion
        comment: capacity:37 usage:43 congestion:6
        bbox = (1922.4000, 950.4000) - (1935.3600, 957.6000) on Layer -

A placement driven by routability (1,408 report lines) and a lower density
(238) did not clear it, because they leave the pinch as it is. Trial 3
turned the accumulator SRAMs over: ``u_col``, which ends 197 um short of
the edge, went to the top and faces south, and ``u_ang`` and ``u_row`` face
north from the bottom. Trials 4 and 5 kept the store's cells out of the
strip beside rows C and D, behind the new pinch at the bottom. In trial 6
the spine alone was left short, by one track in four gcells, since it now
carries the nets between the north band and the middle band beside the
store's (218 nets at row B's level, the sequencer's 112 to the resampler
among them). A Metal2 derate of 0.45 in place of 0.5 cleared the spine but
left two tracks under the control port, and was not taken. Widening the
spine from 75 to 90 um cleared every gcell::

    Tightest area (1065.6, 1843.2) (1094.4, 1872.0) um: 103% of what detailed routing can fill; 0.0% of the die is above 100%.
    0.0% of the die over capacity, 0 lines in the congestion report
    PASS

Floorplan record of the accepted placement
------------------------------------------

The macro places are in the floorplan document. The bands at the start of
global placement, from ``bands.txt`` of the place stage:

.. list-table::
   :header-rows: 1

   * - band
     - cells
     - cell area
     - rows
     - density
   * - sample (writer, resampler, gather, interpolator)
     - 7,830
     - 118,495 um2
     - 508,378 um2
     - 23.3%
   * - control (correlator, accumulator, sequencer, register file, bridge)
     - 25,051
     - 392,110 um2
     - 658,287 um2
     - 59.6%
   * - rest (image store, reset synchronizers, clock gates)
     - 4,700
     - 85,066 um2
     - 231,170 um2
     - 36.8%

Early drop estimate
-------------------

``make early-ir`` on the accepted placement, release 2.1's virus-window
power by unit (54.77 mW) at 1.25 times::

    VDD    whole rail                   0.660%     7.13      1898, 1236     below the limit of 2.0% (u_corr.g_lane[3].u_mac.product[29]$_DFF_P_)
    VDD    registers (clock-tree cells) 0.660%     7.13      1898, 1236     below the limit of 1.5% (u_corr.g_lane[3].u_mac.product[29]$_DFF_P_)
    VSS    whole rail                   0.430%     4.64      1916, 899      below the limit of 2.0% (u_corr.g_lane[4].u_mac.sum[26]$_DFF_P_)
    VSS    registers (clock-tree cells) 0.430%     4.64      1916, 899      below the limit of 1.5% (u_corr.g_lane[4].u_mac.sum[26]$_DFF_P_)

On trial 2's placement it read 0.823% and 0.592%, worst in the south-east
corner, where the correlator's lanes then reached down the strip to the
south edge. On release 2.1's own placement it reads 0.819% and 0.604%
against sign-off's 0.507% and 0.480%: the router's solver models the Metal1
rails and the TopMetal2 vias more coarsely and reads about 1.6 times
sign-off's drop on the same layout and powers, and the database's layer
resistances add 0.05 points on VDD. Every figure was more than 0.3 points
below its limit, so release 2.1's grid was kept without a strap or via
added.

Placed timing by stage
----------------------

``make placed-timing`` at the slow corner, release 2.1's placement (the
closing run's layout) against release 3.0's accepted one, setup slack and
the length of the worst path from its start pin to its end pin:

.. list-table::
   :header-rows: 1

   * - stage
     - release 2.1, placed
     - release 3.0, placed
     - release 2.1, with the tree
     - release 3.0, with the tree
   * - store read
     - +0.192 ns, 240 um
     - +0.443 ns, 207 um
     - +0.312 ns
     - +0.439 ns
   * - pixel select
     - +4.196 ns, 138 um
     - +4.619 ns, 1,021 um
     - +4.116 ns
     - +4.451 ns
   * - frame select
     - +4.501 ns, 794 um
     - +5.219 ns, 1,416 um
     - +4.386 ns
     - +5.278 ns
   * - bank swap
     - +5.662 ns, 480 um
     - +3.855 ns, 934 um
     - +5.439 ns
     - +3.163 ns
   * - correlator to accumulator SRAMs
     - +4.440 ns, 752 um
     - +2.155 ns, 2,236 um
     - +4.193 ns
     - +2.057 ns
   * - accumulator reads to the correlator
     - +1.025 ns, 1,510 um
     - +1.031 ns, 1,546 um
     - +0.821 ns
     - +1.347 ns
   * - lanes
     - +0.313 ns
     - +0.415 ns
     - +0.267 ns
     - +0.384 ns
   * - reference reads
     - +1.116 ns, 1,055 um
     - +1.261 ns, 572 um
     - +0.779 ns
     - +1.012 ns

The store read, the lanes and the reference reads gained. The select and
bank-swap stages are longer than in release 2.1, because the store's cells
are held out of the middle band in global placement and its select
registers land in the channels and the spine, but each keeps over 3 ns.
The correlator's requests reach the accumulator SRAMs over 2.2 mm, from
the correlator's read register in the north band, against the plan's
estimate of about 600 um, with 2 ns to spare.

Clock stage
-----------

Release 2.1's clock stage made 1,661 gate copies of at most eight sinks
within 40 um. With ``GATE_CLUSTERS=drive`` a copy takes any cluster of at
most eight sinks whose load stays within 30.5 fF, and the stage made 1,081
copies::

    cts: 1081 clock gate cells drive their registers, drive clusters

A copy that drives buffers behind it was tried on the accepted placement:
up to four copies of one gate within 120 um were merged, the remaining
copy driving a buffer (``sg13g2_buf_2``) at each former copy's place. It
left 547 copies and 718 buffers behind them, and the skew over all sinks
of ``clk`` at the slow corner rose from 0.550 to 0.683 ns, because each
buffer adds its delay to the lead of its gate's clock pin over the
registers::

    register     4485      1.395      1.710
    gate          547      1.026      1.496
    skew_ns 0.683 (limit 0.600)

With the tree builder's skew bound tightened from 0.2 to 0.1 ns it read
0.778 ns. Neither was taken, and no buffer stands behind a copy.

Sign-off run
------------

``make signoff`` from a fresh clone of commit ea80de5 with an empty build
folder, 4 threads (8 for the detailed router), laid release 3.0 out from
``rtl/``, rebuilt release 2.1 to its layout digest for the frozen check,
and ran sign-off in 82 min 30 s. Every check passed but the record, which
needs a row of the run's figures in ``runs/signoff.csv`` that no run had
yet written::

    PASS  drc          3 of 3 items passed, 4269 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for zelkova_rae-sq: run once with --record, and commit it
    SIGNOFF FAIL zelkova_rae-sq (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The steps of ``make signoff`` after sign-off were then run by hand on that
layout, in the recipe's order (the floorplan check, the clock-cell drop of
both windows, the store window's power and drop, IR maps, slack by path
group, views, port paths, the comparison with release 2.1's views, hold
cells, clock-tree power and frame power), in 25 min 13 s, and all passed.
The closing run below repeats the whole of it with the record.

Closing run
-----------

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
80f628c with an empty build folder, 4 threads (8 for the detailed router),
ran beside three other sign-off runs and passed end to end in 93 min 48 s.
Its final DEF gives the same digest, section by section, as the run at
ea80de5, and the 20 figures that it recorded equal those committed from
that layout::

    PASS  drc          3 of 3 items passed, 3697 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS zelkova_rae-sq: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    PASS VDD: worst drop at a clock cell 0.481% (5.20 mV at clkbuf_leaf_113_clk), limit 1.20%, over 1483 cells
    PASS VSS: worst drop at a clock cell 0.328% (3.54 mV at clkbuf_leaf_112_clk), limit 1.20%, over 1483 cells
    PASS: pin_order.csv and zelkova_rae.lef kept on a 1935.36 x 1935.36 um outline; arcs of every port listed at 3 corners, 6 sets in one release only

The record was first written by ``signoff run --record`` on the layout of
the run at ea80de5 (SIGNOFF PASS, 29 passed) and committed at 52543c2.
``signoff run signoff/zelkova_rae_sq.toml --release`` on that layout, from
a checkout of 52543c2 beside the locked limits, passed in 27 min 28 s::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1540 s
    PASS  drc          3 of 3 items passed, 1639 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS zelkova_rae-sq: 31 passed; not applicable: rebuilt, levels, faults

At a release only the locked bench counts toward mutants, and the four
mutants that survive it for release 2.1 survive it here (a skipped read,
a half-word write, the resampler's gate enable and the write collection),
each caught by ``tests/power`` in the ordinary run, where every mutant was
caught. The kit's extra DRC rules are not run at a release of over 10,000
cells, and ran in the ordinary runs.

Releases 2.1, 2.0 and 1.3
-------------------------

``make signoff RELEASE=2.1`` from a fresh clone of commit 01cf5c5, which
holds the tightened correlator gate check and release 3.0's flow scripts,
passed end to end in 1 h 44 min: release 2.0 rebuilt to its digest for the
frozen check, release 2.1 to its new digest, SIGNOFF PASS (30 passed), and
the frame average again 34.29 mW.

``make signoff RELEASE=2.0`` and ``RELEASE=1.3`` from fresh clones of
80f628c were run at low priority beside the closing run, the record run
and the release run, with a load of about 40 on 15 cores. Both rebuilt
their layouts (release 1.3 with releases 1.1 and 1.2 at their digests) and
passed every check but gate-level simulation, where seven runs each gave
no verdict within sign-off's 20 minutes::

    FAIL  gatesim      17 of 24 items passed, 3961 s
            fail final/test=poses,ctl_delay_ns=0.6: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes

Sign-off's gate-level simulation alone (``signoff run ... --only
gatesim``), rerun on each of those layouts once the machine was quieter,
passed 24 of 24 in 21 min 33 s (release 1.3) and 21 min 42 s (release 2.0),
side by side::

    PASS  gatesim      24 of 24 items passed, 1291 s
    SIGNOFF PARTIAL zelkova_rae-metal (not signed off): 1 passed; not run: lock, design, bench, ...
    PASS  gatesim      24 of 24 items passed, 1300 s
    SIGNOFF PARTIAL zelkova_rae-g125 (not signed off): 1 passed; not run: lock, design, bench, ...

No single run at 80f628c gave releases 2.0 and 1.3 SIGNOFF PASS. Their
last whole passes are those of commit 31f2f79 (run record Release 2.1),
and release 2.0's layout rebuilt to its digest in the release 2.1 run at
01cf5c5.

Figures against release 2.1
---------------------------

Release 2.1's figures are from its closing run (a fresh clone of 9eff826),
release 3.0's from the run above. Drops are at 1.25 times the window's
power, from sign-off's voltage files.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - release 2.1
     - release 3.0
   * - setup, sign-off
     - at least +0.15 ns
     - +0.251 ns
     - +0.314 ns (a correlator lane, slow corner)
   * - hold, sign-off
     - at least +0.03 ns
     - +0.054 ns
     - +0.057 ns (fast corner)
   * - result outputs, slow corner
     - at least +0.9 ns
     - +2.422 ns
     - +1.611 ns
   * - stream inputs, slow corner
     -
     - +0.229 ns
     - +0.236 ns
   * - virus-window power, sign-off
     - at most 56.7 mW
     - 54.77 mW
     - 52.99 mW
   * - drop in the virus window, VDD and VSS
     - 2% a rail
     - 0.507%, 0.480%
     - 0.602%, 0.410%
   * - drop at the clock-tree cells, virus window
     - 1.5%
     - 0.485%
     - 0.602% (``clkbuf_leaf_113_clk``)
   * - store window: power, drop VDD and VSS, clock cells
     - 2% a rail, 1.5% at the clock cells
     - 33.65 mW, 0.219% (worse rail), 0.220%
     - 31.66 mW, 0.209%, 0.236%, 0.235%
   * - whole-frame average of the workload
     - at most 36.0 mW
     - 34.29 mW
     - 32.33 mW
   * - clock trees in the frame average
     - at most 11.10 mW
     - 11.10 mW
     - 9.08 mW
   * - insertion delay, ``clk``, slow / typical / fast
     - at most 3.0 ns
     - 1.669 / 1.067 / 0.718 ns
     - 1.702 / 1.085 / 0.732 ns
   * - skew, ``clk``, slow / typical / fast
     - at most 0.6 ns
     - 0.554 / 0.354 / 0.240 ns
     - 0.550 / 0.336 / 0.227 ns
   * - insertion delay and skew, ``ctl_clk``, slow
     - 3.0 and 0.6 ns
     - 
     - 1.638 ns, 0.009 ns
   * - frame interval and result latency
     - 41,650 and 41,649 cycles
     - 41,650 and 41,649
     - 41,650 and 41,649
   * - starting utilization with the spare cells
     - 55.95%
     - 56.65%
     - 55.94% (62 spare groups, 9,437 um2)
   * - spare flop reach of the register file
     - 150 um
     - 133 um
     - 115.7 um
   * - hold cells, fast corner
     -
     - 577 (81.5 ns)
     - 801 (122.8 ns)

The drop grew by 0.1 point on VDD with the die's 310 um of extra height,
and fell on VSS. Both stay under a third of the limit, as the early
estimate had foretold at 0.660% and 0.430%. Release 3.0 has 224 more hold
cells: 326 on the paths between the two clocks against 211, and 387 into
the SRAMs against 282. Their cause was not traced.

Power by phase, unit and kind
-----------------------------

``make frame-power`` books each cycle of the locked workload run on the
final netlist to its phase, on sign-off's parasitics at the slow corner.

.. list-table:: power by phase (mW)
   :header-rows: 1

   * - phase
     - cycles
     - release 2.1
     - release 3.0
   * - pass 1
     - 32,800
     - 30.75
     - 28.74
   * - angular correlation
     - 13,814
     - 54.45
     - 52.51
   * - pass 2
     - 32,810
     - 28.42
     - 26.49
   * - translational correlation
     - 3,868
     - 42.09
     - 40.30
   * - frame
     - 83,300
     - 34.29
     - 32.33

.. list-table:: power by unit, frame average (mW)
   :header-rows: 1

   * - unit
     - release 2.1
     - release 3.0
   * - image store
     - 8.15
     - 7.61
   * - pixel writer, resampler, gather, interpolator
     - 3.93
     - 4.01
   * - accumulator
     - 4.58
     - 4.56
   * - correlator
     - 5.27
     - 5.82
   * - sequencer, register file, bridge, reset synchronizers
     - 1.22
     - 1.25
   * - clock trees
     - 11.10
     - 9.08

.. list-table:: power by kind, frame average (mW)
   :header-rows: 1

   * - kind of cell
     - release 2.1
     - release 3.0
   * - SRAM macros
     - 9.11
     - 9.11
   * - clock-tree cells and clock gates
     - 11.10
     - 9.08
   * - sequential
     - 10.72
     - 10.72
   * - combinational
     - 3.37
     - 3.42

The clock trees give 2.02 mW of the 1.96 mW saved. The correlator's share
rose by 0.55 mW, most of it in the passes (0.81 and 0.42 mW against 0.06
and 0.07), where its clock is gated; the cause was not traced, and the
attribution of unnamed cells to units by their neighbours may account for
part of it.

Clock-tree power
----------------

``make clock-power`` splits the trees' power at the virus window, from
sign-off's power table:

.. list-table:: clock-tree power at the virus window (mW)
   :header-rows: 1

   * - part
     - release 2.1
     - release 3.0
   * - ``clk`` from the root to the gates
     - 6.772 (492 cells)
     - 5.792 (367 cells)
   * - gate copies
     - 5.625 (1,661 copies)
     - 4.342 (1,081 copies)
   * - behind the gates
     - 0 (no cell)
     - 0 (no cell)
   * - ``ctl_clk``
     - 0.190
     - 0.198
   * - all
     - 12.586
     - 10.332

Fewer copies took 1.28 mW off the copies themselves and 0.98 mW off the
tree that drives them, which has 125 fewer buffers. A copy drives at most
7 sinks over at most 120.9 um of half perimeter, against 8 sinks and
49.7 um.

Slack by path group
-------------------

``make margins`` on sign-off's parasitics, func mode:

.. list-table::
   :header-rows: 1

   * - group
     - release 2.1, slow setup / hold
     - release 3.0, slow setup / hold
     - release 2.1, fast setup / hold
     - release 3.0, fast setup / hold
   * - SRAM inputs
     - 0.826 / 0.307
     - 1.024 / 0.211
     - 5.126 / 0.080
     - 5.214 / 0.060
   * - SRAM read 512x64
     - 0.297 / 5.824
     - 0.438 / 5.975
     - 5.025 / 2.090
     - 5.007 / 2.150
   * - SRAM read 256x32
     - 0.799 / 4.756
     - 0.850 / 4.704
     - 5.246 / 1.712
     - 5.244 / 1.718
   * - stream inputs
     - 0.229 / 0.210
     - 0.236 / 0.144
     - 0.640 / 0.058
     - 0.642 / 0.054
   * - result ready
     - 1.382 / 0.664
     - 0.960 / 1.366
     - 2.766 / 0.215
     - 2.596 / 0.448
   * - stream and result outputs
     - 1.985 / 0.254
     - 1.611 / 0.380
     - 3.079 / 0.085
     - 2.778 / 0.126
   * - control port
     - 2.318 / 0.279
     - 2.229 / 0.407
     - 5.811 / 0.080
     - 5.707 / 0.128
   * - ``clk`` to ``ctl_clk``
     - 1.025 / 1.460
     - 0.647 / 1.453
     - 3.357 / 0.205
     - 2.279 / 0.232
   * - ``ctl_clk`` to ``clk``
     - 1.224 / 0.848
     - 1.809 / 0.974
     - 2.266 / 0.274
     - 5.269 / 0.262
   * - gather
     - 1.137 / 0.294
     - 0.721 / 0.366
     - 2.780 / 0.054
     - 2.707 / 0.086
   * - correlator
     - 0.250 / 0.335
     - 0.314 / 0.347
     - 2.944 / 0.086
     - 2.937 / 0.102
   * - rest
     - 0.421 / 0.324
     - 0.770 / 0.373
     - 2.638 / 0.096
     - 2.545 / 0.085

Views
-----

``make views`` built the views of release 3.0, which passed their check
(2,652 arcs at three corners against the layout's own timing, abstract as
the DEF), and the comparison with release 2.1's passed::

    PASS: pin_order.csv and zelkova_rae.lef kept on a 1935.36 x 1935.36 um outline; arcs of every port listed at 3 corners, 6 sets in one release only

The table in ``compare_2_1.txt`` lists each port group's arcs at each
corner. The six sets in one release only are scan chains 2 and 5, whose
first and last flops changed clock: ``scan_in[2]`` is timed from
``ctl_clk`` in release 3.0 and from ``clk`` in release 2.1, and
``scan_out[5]`` the other way round.

What failed or went unchecked
-----------------------------

* Trials 1 to 6 above, and the buffered copies of the clock stage, which
  broke the skew limit.
* The select and bank-swap stages of the store are about twice as long as
  in release 2.1, and the correlator's requests to the accumulator SRAMs
  over three times, all with over 2 ns of slack. A variant that left 50 um
  of the middle band along the tiles to the store's cells overflowed at
  global route and was not taken.
* The correlator's power in the passes rose without a traced cause.
* The early estimate leaves out release 3.0's own activity, its clock tree
  and repair cells, and the store window. Its solver reads about 1.6 times
  sign-off's drop.
* Releases 2.0 and 1.3 have no whole SIGNOFF PASS at 80f628c: their runs
  timed out in gate-level simulation at low priority, and only that check
  was run again.
* The kit's density rules, scan patterns, flat chip timing and silicon are
  not run, as for release 2.1.

Correlator power in the passes and hold cells, traced
-----------------------------------------------------

The two figures of release 3.0 that were left untraced above were taken
apart on the closing run's layout and frame power run (its build folder
``build/zelkova_rae_sq``, from the clone of 80f628c) against release 2.1's
(``build/zelkova_rae_g125_lp`` of a build of the same layout), with two
scripts added for it: ``scripts/unit_trace.py`` splits one unit's power of
a frame power run by phase, kind, class of cell and register clock, and
``scripts/hold_trace.tcl`` lists every hold cell and every hold endpoint
with its clock arrivals, which ``scripts/hold_compare.py`` groups. Their
outputs are not committed, and the commands below make them again.

Correlator power in the passes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 0.81 and 0.42 mW are not the correlator's. ``frame_power.py`` (and
``power_by_unit.py``) book an unnamed cell to the unit of most of its
neighbours on the final DEF's nets, and ``clock_ir.read_def`` takes every
pair in parentheses of a net's statement as a pin, so on a routed DEF each
routing point, such as ``( 973660 1380540 )`` or ``( * 1380540 )``, reads
as a pin of a cell named ``973660`` or ``*``. Those names join unrelated
nets that share a coordinate, and push 8,300 nets over the 40 members at
which a net is left out of the vote::

    2.1: the nets read 1151190 pins from the routed DEF (19272 names of no cell, 8310 nets over 40 members), their connections 146387 (0, 0)
    3.0: the nets read 1156965 pins from the routed DEF (18117 names of no cell, 8355 nets over 40 members), their connections 143482 (0, 0)

Which unit a cell falls to then follows the wiring's coordinates, not the
netlist, and differs between the two layouts of the same netlist. In
release 3.0 it books to the correlator 1,573 cells of the resampler
(0.424 mW in pass 1), 320 of the interpolator (0.161 mW), 622 of the image
store (0.102 mW) and 223 of the gather (0.101 mW), whose unit follows from
the nets' connections alone; these are the sample path's cells, which run
in the passes, and the same cells by name drew the same power in release
2.1 (the two layouts share the synthesized netlist). In release 2.1 it
booked 36 cells of the control bridge (0.026 mW) to the correlator. With
the connections alone, the correlator draws 0.027 and 0.029 mW in the
passes in release 2.1 and 0.025 and 0.027 mW in release 3.0:

.. list-table:: correlator power by phase (mW), frame power runs of both closing layouts
   :header-rows: 1

   * - phase
     - release 2.1, as booked
     - release 2.1, by connections
     - release 3.0, as booked
     - release 3.0, by connections
   * - pass 1
     - 0.064
     - 0.027
     - 0.814
     - 0.025
   * - angular correlation
     - 25.34
     - 26.78
     - 25.89
     - 26.97
   * - pass 2
     - 0.069
     - 0.029
     - 0.416
     - 0.027
   * - translational correlation
     - 21.88
     - 23.18
     - 22.34
     - 23.58
   * - frame average
     - 5.27
     - 5.54
     - 5.82
     - 5.59
   * - cells
     - 20,257
     - 22,010
     - 21,984
     - 22,420

.. list-table:: the correlator in the passes, by connections, pass 1 / pass 2 (mW)
   :header-rows: 1

   * - part
     - release 2.1
     - release 3.0
     - release 3.0, as booked
   * - internal, switching, leakage
     - 0.009 / 0.010, 0.000 / 0.000, 0.018 / 0.018
     - 0.005 / 0.008, 0.002 / 0.000, 0.019 / 0.019
     - 0.261 / 0.115, 0.535 / 0.282, 0.019 / 0.019
   * - registers on copies of ``u_corr.u_gate`` (1,098)
     - 0.012 / 0.011
     - 0.007 / 0.010
     - 0.007 / 0.010
   * - registers on copies of the lanes' gates (1,210)
     - 0.004 / 0.006
     - 0.004 / 0.005
     - 0.004 / 0.005
   * - registers on another clock
     - none
     - none
     - 0.002 / 0.002 (``scan_lockup_0``, a ``ctl_clk`` latch of the sequencer)
   * - logic
     - 0.009 / 0.009
     - 0.011 / 0.009
     - 0.647 / 0.282
   * - repair buffers
     - 0.001 / 0.001 (2,235 cells)
     - 0.002 / 0.002 (2,634)
     - 0.151 / 0.113 (2,851)
   * - hold cells
     - 0.000 / 0.000 (93)
     - 0.000 / 0.000 (82)
     - 0.001 / 0.002 (221)
   * - gate copies at its registers, booked to the clock trees
     - 1.310 / 1.310 (962 cells)
     - 0.873 / 0.873 (632 cells)
     - 0.874 / 0.875 (633 cells)

Every correlator register sits behind a copy of the correlator's own
gates in both releases, the correlator's hold cells and repair buffers
together draw under 2 uW in a pass, and all its nets, those of its
requests down the strip to the accumulator SRAMs among them, switch
0.002 mW in pass 1. The gate copies run every cycle, but they draw
0.44 mW less than release 2.1's.
No single net carries the booked power: the largest cell booked to the
correlator in pass 1 is ``rebuffer12398`` on ``net12398`` at 0.0047 mW, an
image store buffer by its connections, and the 0.81 mW spread over about
2,700 cells. Counted by connections, the units' frame averages of the two
releases agree within 0.05 mW but for the clock trees:

.. list-table:: frame average by unit (mW), by connections
   :header-rows: 1

   * - unit
     - release 2.1
     - release 3.0
     - release 2.1, as booked
     - release 3.0, as booked
   * - image store
     - 7.41
     - 7.41
     - 8.15
     - 7.61
   * - resampler, gather, interpolator
     - 1.68, 1.63, 0.79
     - 1.68, 1.68, 0.78
     - 1.60, 1.54, 0.48
     - 1.47, 1.72, 0.49
   * - accumulator
     - 4.56
     - 4.53
     - 4.58
     - 4.56
   * - correlator
     - 5.54
     - 5.59
     - 5.27
     - 5.82
   * - sequencer and register file, control bridge
     - 1.12, 0.12
     - 1.13, 0.10
     - 1.12, 0.09
     - 1.15, 0.09
   * - clock trees
     - 11.10
     - 9.08
     - 11.10
     - 9.08

This is shown, not only likely: the script gives the booked figures of
``frame_power.rst`` to its last digit, and reading the nets' connections
alone takes the rise away. The other figures of this record and of
release 2.1's that are booked by unit (the power by unit of
``frame_power.py``, the correlator logic of ``power_by_unit.py`` and the
unit table ``runs/release_2_1_unit_power.tsv`` of ``unit_power.py``,
which the early drop estimate spreads) were read from routed DEFs the same
way. ``unit_bands.py`` and ``early_ir.py`` read DEFs without routes and are
not affected.

For the scripts, not the layout: ``clock_ir.read_def`` takes a routed
DEF's routing points as pins, so the power by unit of ``frame_power.py``,
``power_by_unit.py`` and ``unit_power.py`` moved about 2,700 sample-path
cells (0.79 mW in pass 1) to the correlator in release 3.0; it should read
each net's connections only, before the first ``+``.

Hold cells
~~~~~~~~~~

``scripts/hold_trace.tcl`` takes each hold cell's path as
``hold_cells.tcl`` does and gives the same counts (577 and 801), and its
endpoint list gives each endpoint's worst hold path. The slack before
repair is estimated as the slack less the delay of the hold cells on that
path, with the wires as they are now. The repair aims at 0.10 ns of slack
by sign-off's constraints into the SRAMs and from ``ctl_clk`` to ``clk``
(0.12 ns of hold uncertainty and a 0.03 ns margin, ``flow/cts.tcl`` and
``flow/route.tcl``), 0.03 ns elsewhere.

.. list-table:: hold cells by endpoints, fast corner
   :header-rows: 1

   * - endpoints
     - release 2.1
     - release 3.0
     - change
   * - image store SRAMs of frame 0 (``u_f0_p*``)
     - 106
     - 204
     - +98
   * - image store SRAMs of frame 1
     - 47
     - 62
     - +15
   * - accumulator and reference SRAMs from ``clk``
     - 129
     - 121
     - -8
   * - ``u_ref_ang`` writes from ``ctl_clk``
     - 2
     - 54
     - +52
   * - ``u_ref_xy`` writes from ``ctl_clk``
     - 63
     - 53
     - -10
   * - ``u_seq.pass_cx`` and ``pass_cy`` from ``ctl_clk``
     - 2
     - 63
     - +61
   * - other ``ctl_clk`` to ``clk``
     - 29
     - 30
     - +1
   * - ``clk`` to ``ctl_clk`` (106 and 112 at ``s_axil_rdata``)
     - 115
     - 126
     - +11
   * - control port, stream and result outputs
     - 6
     - 34
     - +28
   * - inside ``clk``, stream inputs, scan ports
     - 78
     - 54
     - -24
   * - all
     - 577
     - 801
     - +224

.. list-table:: the three endpoint sets that gained, fast corner, sign-off's parasitics
   :header-rows: 1

   * - endpoints, release
     - cells
     - launch / capture clock (ns)
     - tree levels above launch / capture
     - data path (ns)
     - slack before repair, mean / worst (ns)
     - endpoints under 0.10 ns
   * - frame-0 SRAM ``A_DIN`` (256), 2.1
     - 105
     - 0.654 / 0.631
     - 8.3 / 7.0
     - 0.549
     - +0.189 / -0.152
     - 98
   * - frame-0 SRAM ``A_DIN`` (256), 3.0
     - 186
     - 0.671 / 0.700
     - 9.3 / 9.0
     - 0.413
     - +0.009 / -0.235
     - 196
   * - ``u_ref_ang`` ``A_DIN`` (32), 2.1
     - 2
     - 0.635 / 0.679
     - 11 / 8
     - 0.842
     - +0.439 / +0.266
     - 0
   * - ``u_ref_ang`` ``A_DIN`` (32), 3.0
     - 50
     - 0.669 / 0.724
     - 13 / 9
     - 0.353
     - -0.069 / -0.202
     - 30
   * - ``pass_cx``, ``pass_cy`` from ``ctl_clk`` (32), 2.1
     - 2
     - 0.634 / 0.754
     - 11 / 8
     - 0.578
     - +0.501 / +0.203
     - 0
   * - ``pass_cx``, ``pass_cy`` from ``ctl_clk`` (32), 3.0
     - 63
     - 0.666 / 0.742
     - 13 / 9.1
     - 0.308
     - +0.276 / +0.182
     - 0

The SRAMs: 98 of the 105 more cells into the SRAMs are at the inputs of
the image store's frame-0 planes, 81 of them at ``A_DIN``. In release 2.1
the tree reached those four SRAMs' clock pins through 7 cells and their
write registers (``u_store.write_data``, ``hold_data``) through 8 or 9, so
the SRAMs clocked 0.023 ns ahead of their registers at the fast corner.
In release 3.0, whose root buffer stands at the north edge beside the
``clk`` pin (y 1916 of 1935 um; release 2.1's stood 260 um inside its
die, at y 1368 of 1625 um), the SRAMs are reached through 9 cells and their
registers through 8 to 10 (9.3 on average), and the SRAMs clock 0.029 ns
after them. The write paths are also 0.14 ns shorter on average. The slack before repair fell by 0.18 ns and
twice as many endpoints fell under the repair's aim, at every corner:

.. list-table:: frame-0 SRAM ``A_DIN``, capture less launch clock and endpoints under 0.10 ns
   :header-rows: 1

   * - corner
     - release 2.1
     - release 3.0
   * - fast
     - -0.023 ns, 98
     - +0.029 ns, 196
   * - typical
     - -0.032 ns, 65
     - +0.044 ns, 178
   * - slow
     - -0.049 ns, 54
     - +0.074 ns, 166

167 of the 204 were put in at the clock tree step (61 of 106 in release
2.1), whose hold repair found twice as many endpoints as release 2.1's
(``5_cts/zelkova_rae.log``, release 2.1 then 3.0)::

    [INFO RSZ-0046] Found 198 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 269 hold buffers.
    [INFO RSZ-0046] Found 402 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 421 hold buffers.

The tree's levels and arrivals are shown; that the square outline's
north root is what moved the SRAMs' taps is likely, not shown. The
accumulator's SRAMs, at the bottom in both releases, got 14 fewer cells.

The reference SRAM ``u_ref_ang``: release 2.1 had it in the south-east at
(1848, 8) um, about 1.4 mm below the register file's window registers
(``u_regs.window_wdata``, at y 1470 to 1500 um), so its writes from
``ctl_clk`` had 0.84 ns of wire and logic and 0.44 ns of hold slack
without repair. Release 3.0 puts both reference SRAMs in the north band
beside the register file (``u_ref_ang`` at (25, 1659) um, the window
registers at y 1750 to 1807 um), and the same path takes 0.35 ns, 30 of
its 32 endpoints under the aim. ``u_ref_xy`` was already near the window
registers in release 2.1 and got 10 fewer. This is shown, and follows from
the floorplan.

The sequencer's centre copies ``u_seq.pass_cx`` and ``pass_cy``, which
take the register file's ``centre_x`` and ``centre_y`` from ``ctl_clk``,
now lie in the north band with them too, and the path is 0.31 ns against
0.58 ns. Yet at sign-off's parasitics none of the 32 endpoints is under
the aim at any corner (worst +0.182 ns fast, +0.310 typical, +0.551 slow),
and all 63 cells were put in at the route step. On the global-route
estimate that the route step's repair times (``estimate_parasitics
-global_routing`` on the final layout), ``clk`` reaches these registers
0.165 ns later than extracted (0.907 against 0.742 ns; release 2.1 0.891
against 0.754), while ``ctl_clk`` moves by 0.011 ns, which leaves 8 of the
32 endpoints of release 3.0 under the aim against 1 of release 2.1's. So
the likely cause is the shorter crossing together with that estimate of
the ``clk`` trunk, which ``flow/route.tcl`` already notes; it is not shown,
since the estimate was taken on the repaired layout. The same estimate,
0.149 ns late at ``u_ref_ang``'s clock pin, is likely also why its repaired
writes end with +0.37 to +0.56 ns at sign-off, far above the aim. The
``ctl_clk`` tree was matched to ``clk`` at the exchanging registers in both (``cts: ctl_clk at 1.693 ns
behind 7 buffers, clk at 1.705 ns`` and ``at 1.712 ns behind 10 buffers,
clk at 1.707 ns``), and capture less launch moved by at most 0.044 ns on
these crossings, the wrong way for hold only at ``u_ref_ang`` (by
0.012 ns), so the ``ctl_clk`` tree is not what changed.

The crossings from ``clk`` to ``ctl_clk`` gained 11 (``s_axil_rdata``
needs about 0.31 ns of repair in both), and the control port and the
result outputs 28, all at the route step with at least 0.077 ns of slack
before repair at sign-off (the route step repairs the control inputs to
0.06 ns more), likely for the same estimates; they were not traced
further.

For a later layout: release 3.0's tree clocks the image store's frame-0
SRAMs 0.03 ns after their write registers, where release 2.1's clocked
them 0.02 ns before, which with shorter write paths doubled their hold
cells (105 to 186); tapping those SRAMs' clock pins a level above their
registers, as release 2.1's tree did, should take most of them off.

Commands
~~~~~~~~

From the checkout's root, with ``B21`` and ``B30`` the two build folders
above and ``H`` a folder for the outputs:

::

   python3 scripts/unit_trace.py --run 2.1 $B21/7_final/zelkova_rae.def $B21/frame_power \
     --run 3.0 $B30/7_final/zelkova_rae.def $B30/frame_power --out $H/power

wrote ``summary.txt`` (the lines and frame averages above), ``split_2.1.tsv``
and ``split_3.0.tsv`` (pass 1 and 2 by kind, class, register clock, name,
unit by connections, the gate copies at the registers and the largest
cells) and ``moved.tsv`` (cells that changed unit between the layouts),
in 70 s. For each release, corner (fast, typical, slow on sign-off's
parasitics; fast on ``placement`` and ``global_routing`` estimates):

::

   CLOCK_GRADE=g125 CTL_WINDOW=crossings LAYOUT_DB=$B30/7_final/zelkova_rae.odb \
     CORNER_LIB_FILES="$FAST_LIB_FILES" SDC_FILE=$PWD/constraints/func.sdc \
     SPEF_FILE=$B30/signoff/zelkova_rae_sq/parasitics/fast_1p32V_m40C.spef HOLD_PARASITICS=spef \
     PLATFORM_DIR=/opt/orfs/flow/platforms/ihp-sg13g2 HOLD_TRACE=$H/hold/trace_3.0_fast.tsv \
     HOLD_ENDPOINTS=$H/hold/ends_3.0_fast.tsv HOLD_FROM_CLOCK=ctl_clk \
     HOLD_PINS='u_seq.pass_cx*/D u_seq.pass_cy*/D' HOLD_PINS_FILE=$H/hold/pass_c_3.0_fast.tsv \
     laypnr -no_splash -no_init -threads 4 -exit scripts/hold_trace.tcl
   python3 scripts/hold_compare.py --run 2.1 $H/hold/trace_2.1_fast.tsv $H/hold/ends_2.1_fast.tsv \
     --run 3.0 $H/hold/trace_3.0_fast.tsv $H/hold/ends_3.0_fast.tsv --least 1 --out $H/hold/compare_fast_all.tsv

each session in 2 to 4 s, with ``FAST_LIB_FILES`` the list of
``flow/config.mk`` (``$H/hold/run_trace.sh`` holds the variables of each
corner and estimate). ``hold_compare.py`` with the ``pass_c_*`` files gave
the centre copies' rows, and ``hold_cells.tcl`` was run the same way on
release 2.1's layout (``$H/hold/hold_cells_2.1.txt``, 577 cells,
81.46 ns), since its build folder had no ``hold_cells.txt``. The places
are those of the final DEFs, the stage of each cell from the names of the
hold cells in ``5_cts/zelkova_rae.def``.

What went unchecked
~~~~~~~~~~~~~~~~~~~

* The frame power and the tables of earlier records were not run again
  with a corrected reader; the figures by connections come from
  ``unit_trace.py`` on the existing instance tables.
* The correlator's 0.05 mW more in the frame average by connections sits
  in the correlations (+0.19 and +0.40 mW), and was not traced.
* The slack before repair leaves the wires as they are after repair, and
  the global-route estimate was taken on the final layout, not on the one
  that the route step repaired. Why the tree builder tapped the frame-0
  SRAMs at the registers' level was not traced into the builder.
* The 28 cells at the control port and the result outputs, the 11 more
  from ``clk`` to ``ctl_clk`` and the 24 fewer inside ``clk``, at the
  stream inputs and at the scan ports were not traced.
