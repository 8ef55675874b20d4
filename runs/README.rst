Runs
====

Each row is one run of the flow that decided something. Slack is at the
slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty. Until
the clock tree exists, placed timing uses ideal clocks and wires estimated
from placement. Area is the standard-cell area of the stage's netlist.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, 8 lanes
     - 30916e8
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 426,012
     - `first synthesis`_
   * - first placement, 8 lanes
     - 30916e8
     - placement
     - +0.305
     - 0
     - not run
     - not run
     - not run
     - 
     - `first placement`_
   * - placement, 10 lanes
     - 89f44a7
     - placement
     - +0.636
     - 0
     - not run
     - not run
     - not run
     - 472,108
     - `first placement`_

   * - placement with stitched chains
     - e0f2c8e
     - placement
     - +0.593
     - 0
     - not run
     - not run
     - not run
     - 
     - `first placement`_

   * - first full sign-off
     - 1e3bc84
     - GDS, sign-off
     - +0.129
     - 0
     - -0.436
     - not recorded
     - 0
     - 640,017
     - `first sign-off`_

   * - second full sign-off
     - 85bfa29
     - GDS, sign-off
     - +0.375
     - 0
     - +0.026
     - 117 edges after repair, none in detail
     - 0
     - 647,282
     - `second sign-off`_

   * - floorplan runs at global route
     - a754d5c
     - global route
     - +0.52
     - 0
     - +0.05
     - 1,613 edges before, none after
     - not run
     - 
     - `congestion`_
   * - third full sign-off, new floorplan
     - 0c71941
     - GDS, sign-off
     - +0.652
     - 0
     - +0.026
     - none
     - 0
     - 637,967
     - `third sign-off`_

   * - closing sign-off, release 1.0
     - b6bee98
     - GDS, sign-off, views
     - +0.522
     - 0
     - +0.0003
     - none
     - 0
     - 639,765
     - `closing sign-off`_

   * - hold repair past the trunk estimate, over the kept build
     - 471b736
     - GDS, sign-off, views
     - +0.520
     - 0
     - +0.0119
     - none
     - 0
     - 640,908
     - `hold margins`_
   * - control inputs repaired with margin, over the kept build
     - 13f47a8
     - GDS, sign-off parasitics and slack
     - +0.530
     - 0
     - +0.0617
     - none
     - not run
     - 
     - `hold margins`_
   * - density rules on the release 1.0 GDS
     - b6bee98
     - sign-off DRC with density
     - 
     - 
     - 
     - 
     - 12 density rules
     - 
     - `metal density`_
   * - closing sign-off, release 1.1
     - 13f47a8
     - GDS, sign-off, views
     - +0.530
     - 0
     - +0.0617
     - none
     - 0
     - 641,496
     - `release 1.1 sign-off`_
   * - ECO on a copy of the release 1.1 build, first tries
     - be9afac and before
     - ECO; sign-off equivalence failed, then electrical
     - 
     - 
     - 
     - none
     - 0
     - 
     - `release 1.2`_
   * - first closing sign-off, release 1.2, 54 spare groups
     - b66414f
     - release 1.1 rebuilt, ECO, GDS, sign-off, views, release run
     - +0.530
     - 0
     - +0.0617
     - none
     - 0
     - 650,000
     - `release 1.2`_
   * - closing sign-off, release 1.2, 71 spare groups
     - 0f5ef8a
     - release 1.1 rebuilt, ECO, GDS, sign-off, views, release run
     - +0.530
     - 0
     - +0.0611
     - none
     - 0
     - 652,529
     - `release 1.2`_
   * - metal-only ECO on the working build, first tries
     - 07206b4 to 47fe427
     - metal-only ECO; a hold miss of 0.196 ns on the stage's extraction,
       then sign-off frozen failed on the layers named
     - 
     - 
     - -0.196
     - none
     - 0
     - 
     - `release 1.3`_
   * - first closing sign-off, release 1.3
     - db9b4b8
     - releases 1.1 and 1.2 rebuilt, metal-only ECO, GDS, sign-off, views
     - +0.531
     - 0
     - +0.0612
     - none
     - 0
     - 652,529
     - `release 1.3`_
   * - closing sign-off, release 1.3
     - 7aa483f
     - releases 1.1 and 1.2 rebuilt, metal-only ECO, GDS, sign-off, views,
       release run
     - +0.531
     - 0
     - +0.0612
     - none
     - 0
     - 652,529
     - `release 1.3`_
   * - trial layout at 8.0 ns, scratch copy with the periods edited
     - 8e43645
     - GDS, sign-off slack, clocks and electrical alone
     - +0.265
     - 0
     - +0.026
     - none
     - 0
     - 
     - `release 2.0`_
   * - first full sign-off, release 2.0
     - bc61f9b
     - release 1.3 rebuilt, release 2.0 to GDS, sign-off (power, ir and
       record failed)
     - +0.142
     - 0
     - +0.077
     - 2 cells by 1 track
     - 0
     - 652,554
     - `release 2.0`_
   * - second full sign-off, release 2.0
     - 6cdc009
     - sign-off (record failed), pass 2, margins, views; view comparison
       failed
     - +0.161
     - 0
     - +0.032
     - 2 cells by 1 track
     - 0
     - 653,024
     - `release 2.0`_
   * - closing sign-off, release 2.0
     - 2749e34
     - release 1.3 rebuilt, release 2.0 to GDS, sign-off, views and their
       comparison
     - +0.161
     - 0
     - +0.0317
     - 2 cells by 1 track
     - 0
     - 653,024
     - `release 2.0`_
   * - closing sign-off repeated on a new machine, then the release run,
       release 2.0
     - 9740cba
     - release 1.3 rebuilt, release 2.0 to GDS, sign-off with record,
       views; ``signoff run --release`` on that layout
     - +0.161
     - 0
     - +0.0317
     - 2 cells by 1 track
     - 0
     - 653,024
     - `release 2.0`_
   * - release 1.2 signed off again from the grade's checkout
     - 9740cba
     - releases 1.1 and 1.2 rebuilt, sign-off with record
     - +0.530
     - 0
     - +0.0611
     - none
     - 0
     - 652,529
     - `release 2.0`_
   * - release 1.1 signed off again from the grade's checkout
     - 9740cba
     - release 1.1 rebuilt, sign-off with record
     - +0.530
     - 0
     - +0.0617
     - none
     - 0
     - 641,496
     - `release 2.0`_
   * - release 1.3 signed off again with the grade table in the constraints
     - bc61f9b
     - releases 1.1 to 1.3 rebuilt, sign-off with record, views
     - +0.531
     - 0
     - +0.0612
     - none
     - 0
     - 652,529
     - `release 1.3`_
   * - release 2.1, first layout (half words, lane gates behind the subtree's gate)
     - 64aa4c1
     - GDS, clock report failed (skew 0.869 ns at slow)
     - +0.17 (global route)
     - 0
     - +0.04 (global route)
     - none
     - 0
     - 
     - `release 2.1`_
   * - release 2.1, second layout (lane gates beside it)
     - f299356
     - GDS, clock report failed (skew 0.650 ns at slow)
     - 
     - 
     - 
     - none
     - 0
     - 
     - `release 2.1`_
   * - release 2.1 first closing run, fresh clone, with record
     - dca977e
     - sign-off (SIGNOFF PASS, 29 passed), then store window, views and
       reports at 22a6431; make margins failed at func slow by 22 ps
     - +0.251
     - 0
     - +0.0537
     - none
     - 0
     - 681,220
     - `release 2.1`_
   * - release 2.1 closing run, fresh clone, with record
     - 9eff826
     - make signoff passed (SIGNOFF PASS, 29 passed), the same layout
     - +0.251
     - 0
     - +0.0537
     - none
     - 0
     - 681,220
     - `release 2.1`_
   * - release 2.1 release run on that layout
     - 9eff826
     - signoff run --release (SIGNOFF PASS, 31 passed)
     - +0.251
     - 0
     - +0.0537
     - none
     - 0
     - 681,220
     - `release 2.1`_
   * - releases 2.0 and 1.3 signed off again from fresh clones
     - dca977e
     - rebuilt to their digests, SIGNOFF PASS (30 passed each), views at
       5398b5c
     - +0.161, +0.531
     - 0
     - +0.0317, +0.0612
     - none
     - 0
     - 
     - `release 2.1`_
   * - releases 2.0 and 1.3, make signoff end to end from fresh clones
     - 31f2f79
     - SIGNOFF PASS (30 passed each), views and reports passed
     - +0.161, +0.531
     - 0
     - +0.0317, +0.0612
     - none
     - 0
     - 
     - `release 2.1`_

   * - release 3.0 trial 1: square outline, no bands
     - before 17a7918
     - placement
     - -0.439
     - -2.094
     - not run
     - not run
     - not run
     - 
     - `release 3.0`_
   * - release 3.0 trial 2: units held to bands
     - before 17a7918
     - global route after the tree
     - +0.368 (placed)
     - 0
     - +0.06 (routed, the router)
     - 260 (Metal2, beside ``u_row`` and in the spine)
     - 0
     - 
     - `release 3.0`_
   * - release 3.0 trials 3 to 6: accumulator rows swapped, 50% density,
       strip beside rows C and D empty, control port at the spine
     - before 17a7918
     - global route after the tree
     - -0.053 to +0.363 (placed)
     - 0 to -0.118
     - not run
     - 19, 6, then 4 (spine)
     - not run
     - 
     - `release 3.0`_
   * - release 3.0 trial 7: 90 um spine, first full layout
     - 17a7918
     - final database
     - +0.369 (placed), +0.22 (routed, the router)
     - 0
     - +0.05 (routed, the router)
     - none
     - 0
     - 
     - `release 3.0`_
   * - release 3.0, make signoff from a fresh clone
     - ea80de5
     - sign-off: every check passed but the record; project checks and
       reports passed by hand
     - +0.314
     - 0
     - +0.0575
     - none
     - 0
     - 662,733
     - `release 3.0`_
   * - release 3.0, signoff run --record on that layout
     - ea80de5
     - SIGNOFF PASS (29 passed), record committed at 52543c2
     - +0.314
     - 0
     - +0.0575
     - none
     - 0
     - 662,733
     - `release 3.0`_
   * - release 3.0 closing run, make signoff SIGNOFF_FLAGS=--record
     - 80f628c
     - SIGNOFF PASS (29 passed), project checks and reports passed, layout
       equal to ea80de5's
     - +0.314
     - 0
     - +0.0575
     - none
     - 0
     - 662,733
     - `release 3.0`_
   * - release 3.0, signoff run --release
     - 52543c2
     - SIGNOFF PASS (31 passed, lock and record included)
     - +0.314
     - 0
     - +0.0575
     - none
     - 0
     - 662,733
     - `release 3.0`_
   * - release 2.1 again, make signoff RELEASE=2.1 from a fresh clone
     - 01cf5c5
     - SIGNOFF PASS (30 passed), layouts of 2.1 and 2.0 equal to their
       digests
     - +0.251
     - 0
     - +0.054
     - none
     - 0
     - 681,220
     - `release 3.0`_
   * - releases 2.0 and 1.3, make signoff at low priority beside three runs
     - 80f628c
     - every check passed but gate-level simulation (time-outs); that
       check alone passed when run again
     - +0.161, +0.531
     - 0
     - +0.0317, +0.0612
     - none
     - 0
     - 
     - `release 3.0`_
   * - release 3.1, first metal-only stage with a spare tie-high for ``ID`` bit 0
     - 4ea8e29
     - stage passed; sign-off's frozen check counted ``cells_added 1``
     - +0.314
     - 0
     - +0.0547
     - none
     - 0
     - 662,733
     - `release 3.1`_
   * - release 3.1 closing run, make signoff SIGNOFF_FLAGS='-j 4 --record'
     - 607cd0d
     - SIGNOFF PASS (29 passed), project checks and reports passed,
       release 3.0 rebuilt to its digest
     - +0.314
     - 0
     - +0.0547
     - none
     - 0
     - 662,733
     - `release 3.1`_
   * - release 3.1, signoff run --release
     - aa47105
     - SIGNOFF PASS (31 passed, lock and record included)
     - +0.314
     - 0
     - +0.0547
     - none
     - 0
     - 662,733
     - `release 3.1`_
   * - releases 3.0 and 2.1, make signoff RELEASE=3.0 and 2.1, -j 3
     - 607cd0d
     - SIGNOFF PASS (30 passed) each, layouts of 2.1 and 2.0 equal to
       their digests, load at most 13.6
     - +0.314, +0.251
     - 0
     - +0.0575, +0.054
     - none
     - 0
     - 662,733, 681,220
     - `release 3.1`_
   * - releases 2.0 and 1.3, make signoff RELEASE=2.0 and 1.3, -j 5
     - 835b780
     - SIGNOFF PASS (30 passed) each, layouts of 1.1 and 1.2 equal to
       their digests; load up to 21.4 for 18 minutes
     - +0.161, +0.531
     - 0
     - +0.0317, +0.0612
     - none
     - 0
     - 
     - `release 3.1`_
   * - releases 2.0 and 1.3 again, make signoff RELEASE=2.0 and 1.3, -j 5
     - 489a7c1
     - SIGNOFF PASS (30 passed) each, load at most 13.1
     - +0.161, +0.531
     - 0
     - +0.0317, +0.0612
     - none
     - 0
     - 
     - `release 3.1`_

   * - result latency by the parity of the accepting edge, bench copy with one print, RTL of releases 1.1 to 3.1
     - f77a58c
     - bench (workload and poses runs), PASS in each
     - not run
     - not run
     - not run
     - not run
     - not run
     - 
     - `latency parity`_

.. _first synthesis: first_synthesis.rst
.. _first placement: first_placement.rst
.. _first sign-off: first_signoff.rst
.. _second sign-off: second_signoff.rst
.. _congestion: congestion.rst
.. _third sign-off: third_signoff.rst
.. _closing sign-off: closing_signoff.rst
.. _hold margins: hold_margins.rst
.. _metal density: density.rst
.. _release 1.1 sign-off: release_1_1.rst
.. _release 1.2: release_1_2.rst
.. _release 1.3: release_1_3.rst
.. _release 2.0: release_2_0.rst
.. _release 2.1: release_2_1.rst
.. _release 3.0: release_3_0.rst
.. _release 3.1: release_3_1.rst
.. _latency parity: latency_parity.rst
