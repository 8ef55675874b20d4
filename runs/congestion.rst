Congestion at global route
==========================

The runs start from commit a754d5c with the synthesized netlist of the
frozen RTL (29,752 instances). Each one was taken through floorplan, scan,
placement and clock tree with 4 threads, and then through the global route
and its repair rounds from ``flow/route.tcl``. Detailed routing was not run.

Cause
-----

The first global route of the last routed layout left 1,613 gcell edges over
their derated capacity:

::

   [INFO GRT-9010] 1613 gcell edges exceed the adjusted capacity by 3196 tracks; all have free tracks.
   [WARNING GRT-9014] 117 gcell edges have more wires than free tracks. Detailed routing has to find their way.

The second line is from the last repair round. The map of the overflow over
the placed cells, with each cell given the unit of its nets, showed four
places:

* The east ends of ``u_row`` and ``u_col`` reached 229 um into the east band,
  up to the west corners of the reference SRAMs. The correlator lanes
  (0.36 mm2 of cells) were left 356 x 519 um between those SRAMs, so they
  spread into the middle band west of ``u_col`` and into the rows north of
  ``u_ref_xy`` and south of ``u_ref_ang``. Lane and tap nets then ran east to
  west through the 43 um strip between ``u_col`` and row C, which gave the
  longest stretch of horizontal overflow, and round the corners of the
  reference SRAMs.
* The reference SRAMs stood on the east edge of the core, and the result
  record's pins lay south of ``u_ref_ang``. Nets from the lanes to the
  result logic and to the register file ran north and south in the 10.56 um
  margin east of the SRAMs.
* Frame 0 stood on the west edge of the core. The read data of planes 1
  and 2 (``u_store.capture_f0_p1``, ``u_store.capture_f0_p2``) and the stream
  beats reach the middle band only through the spine and the die margin,
  and the margin was over by up to 14 vertical tracks beside rows B and C.
* The spine was over by up to 11 vertical tracks beside rows B and C, with
  the read data of both frames, ``u_store.select_final`` and the clock tree.

The Metal5 straps over the macros and over the east band were not the cause.
The overflow lay in the spaces between macros, and no edge under the east
band straps overflowed once the lanes had room there.

Fix
---

The accumulator SRAMs keep their places west of the east band, with
``u_col`` aligned with ``u_ang`` in place of ``u_row``, so that it reaches
the band by 58 um. ``u_ref_ang`` moves to the south edge of the core, with
its pins still facing north, and ``u_ref_xy`` moves up until 151 um of rows
are left above it for the register file. The lanes then have 556 x 1,102 um
between the two pin edges, and no logic is left behind either SRAM. The
result record's pins move to the east edge between the two SRAMs, beside
the peak search, and the test ports to the south edge west of
``u_ref_ang``. These changes were run alone first (run 1).

Frame 0 then moves 14.40 um off the west edge of the core, and the spine
widens from 60 um to 75 um, each sized to the tracks that were missing
(run 2). The east band narrows from 585 um to 556 um. Orientation, halos,
utilization, pin sides and layers pass the floorplan check.

Results
-------

Detour is the global-route length of a net on an SRAM signal pin over the
half perimeter of its pins' bounding box, for nets of at least 20 um. It is
taken after the first global route, except in the baseline, where it was
taken after the repair rounds. Slack is the setup WNS of ``clk`` at the slow
corner.

.. list-table::
   :header-rows: 1

   * - run
     - overflow, first global route
     - overflow after repair
     - detour, reference SRAM nets
     - detour, accumulator SRAM nets
     - placed WNS (ns)
     - WNS, first global route (ns)
     - WNS after repair (ns)
     - utilization
   * - baseline
     - 1,613 edges
     - 117 edges over free tracks
     - 2.34 (``u_ref_xy`` ``A_DIN[0]``)
     - 1.83
     - +0.593
     - -1.71
     - +0.08
     - 55.99%
   * - run 1: accumulator and reference SRAMs, pins
     - 484 edges
     - 424 edges over derated capacity, none over free tracks
     - 1.78
     - 1.83
     - +0.603
     - +0.53
     - +0.54
     - 55.99%
   * - run 2: run 1, west passage and 75 um spine
     - none
     - none
     - 1.68
     - 1.75
     - +0.635
     - +0.52
     - +0.73
     - 55.99%

In run 2 the first global route gives no overflow message and no congestion
report, and the repair stops after its first round. Hold at global route is
+0.19 ns at the slow corner and +0.05 ns at the fast one. Of the nets on the
image store, 32 still run more than twice their bounding box, all capture
and write-data nets of about 110 um in the channels.

What was not run
----------------

Detailed routing, the antenna repair and sign-off were not run on either
floorplan. A detour from the placement of the pixel select was not examined.

The clock-tree step failed on both new floorplans before any change to it.
With the test ports together west of ``u_ref_ang``, the chain of the
``ctl_clk`` domain is turned so that it ends on a register file flop, and the
path from that flop to ``scan_out[5]`` has no clock pin at its end, which the
control clock latency loop in ``flow/cts.tcl`` passes to ``get_full_name``.
Both runs were made with that loop skipping such paths:

::

   set clock_pin [get_property $path endpoint_clock_pin]
   if {$clock_pin ne ""} {
     dict set exchange($to) [get_full_name $clock_pin] 1
   }
