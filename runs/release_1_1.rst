Release 1.1 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` was run once from a fresh clone at
commit 13f47a8 with a new, empty build folder, on 4 threads and 8 for the
detailed router. It took 55 min 30 s and ran every stage to GDS, the clock
report at three corners, the four-state reset check, the floorplan check of
the routed DEF, the scan shift through every chain of the final netlist,
the whole sign-off run, the drop at the clock-tree cells, the pass-2 power
and drop, the IR maps, the slack by path group and the hand-off views.
Every step passed. The sign-off report's last lines:

::

   PASS  drc          3 of 3 items passed, 2049 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS zelkova_rae: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and the view check's:

::

   PASS views: 2652 arcs at 3 corners within 5 ps optimistic and 10 ps pessimistic, abstract as the DEF

The layout differs from release 1.0 (commit b6bee98) only by the hold
repair of the routing stage, which now covers the clock trunk's estimate
error on captures in ``ctl_clk`` and the control inputs (run record Hold
margins at the fast corner). The layout equals the one judged over the kept
build at the same commit, to the picosecond. Lock was not applicable because
the clone stands outside the project's working folder, and the record check
is not applicable in a run with ``--record``, which wrote
``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst corner
     - +0.530 ns (slow)
   * - hold slack, worst corner
     - +0.0617 ns (fast, ``s_axis_tdata[23]`` to ``u_writer.wr_data[23]``)
   * - clk insertion delay and skew (clock report)
     - 1.560 / 0.454 ns slow, 1.009 / 0.294 typical, 0.681 / 0.194 fast
   * - power at the virus window, drop
     - 59.71 mW, 0.420% (0.525% at 1.25 times, limit 2%)
   * - worst clock-cell drop, virus window
     - 0.420% VDD, 0.377% VSS (0.525% at 1.25 times, limit 1.5%)
   * - power at the pass-2 window, drop
     - 55.94 mW, 0.209%; clock cells 0.209% VDD, 0.199% VSS
   * - utilization, routed
     - 58.85% (project script), cell area 641,496 um2 (sign-off)
   * - wire length
     - 2,769,390 um
   * - mutants caught, coverage
     - 29 of 30, 19 of 20; 100% of lines and branches
   * - DRC, LVS, antennas, router markers
     - none

Slack by path group
-------------------

From ``make margins`` on sign-off's parasitics, with sign-off's conditions.
Its overall worst figures equal sign-off's within 1 ps.

.. list-table::
   :header-rows: 1

   * - group
     - setup, slow (ns)
     - hold, slow (ns)
     - setup, fast (ns)
     - hold, fast (ns)
   * - SRAM inputs
     - +3.017
     - +0.334
     - +6.020
     - +0.100
   * - SRAM outputs
     - +0.759
     - +4.714
     - +5.466
     - +1.686
   * - port registers
     - +0.572
     - +0.234
     - +1.116
     - +0.061
   * - crossings between ``clk`` and ``ctl_clk``
     - +1.688
     - +1.108
     - +2.763
     - +0.149
   * - scan (shift mode)
     - +18.931
     - +0.234
     - +19.363
     - +0.061
   * - the rest
     - +0.529
     - +0.296
     - +3.807
     - +0.079

Against release 1.0, hold at the fast corner rose from +0.000 to +0.149 ns
at the crossings and from +0.020 to +0.061 ns at the port registers, and
setup at the slow corner from +0.522 to +0.530 ns. The other groups moved
by less than 10 ps.

Drop by region
--------------

Drawn by ``scripts/ir_maps.py`` from the run's two sign-off folders (the
titles read 13f47a8-dirty, because the run had just written
``runs/signoff.csv`` and the pictures into its clone). As in release 1.0 no
hot spot stands out, and the grid and the clock tree are unchanged.

.. list-table:: virus window, 59.71 mW (zelkova_rae 13f47a8-dirty)
   :header-rows: 1

   * - region
     - rail
     - worst drop at 1x
     - at 1.25x
     - share of the limit
     - place (um)
   * - correlator (u_corr.* cells)
     - VDD
     - 0.420% (4.54 mV)
     - 0.525%
     - 26% of 2.0%
     - 2207, 170
   * - correlator (u_corr.* cells)
     - VSS
     - 0.393% (4.25 mV)
     - 0.491%
     - 25% of 2.0%
     - 2255, 174
   * - clock-tree cells within 50 um of an SRAM
     - VDD
     - 0.333% (3.60 mV)
     - 0.416%
     - 28% of 1.5%
     - 1804, 147
   * - clock-tree cells within 50 um of an SRAM
     - VSS
     - 0.331% (3.58 mV)
     - 0.414%
     - 28% of 1.5%
     - 2053, 174
   * - every clock-tree cell
     - VDD
     - 0.420% (4.53 mV)
     - 0.525%
     - 35% of 1.5%
     - 2210, 517
   * - every clock-tree cell
     - VSS
     - 0.377% (4.07 mV)
     - 0.471%
     - 31% of 1.5%
     - 2249, 514
   * - channel X, rows A and B
     - VDD
     - 0.126% (1.36 mV)
     - 0.158%
     - 8% of 2.0%
     - 867, 1349
   * - channel X, rows A and B
     - VSS
     - 0.148% (1.60 mV)
     - 0.186%
     - 9% of 2.0%
     - 1667, 1361
   * - channel Y, rows C and D
     - VDD
     - 0.224% (2.42 mV)
     - 0.280%
     - 14% of 2.0%
     - 1665, 260
   * - channel Y, rows C and D
     - VSS
     - 0.214% (2.31 mV)
     - 0.267%
     - 13% of 2.0%
     - 1652, 265
   * - accumulator (u_accum.* and its SRAMs)
     - VDD
     - 0.325% (3.51 mV)
     - 0.406%
     - 20% of 2.0%
     - 1940, 949
   * - accumulator (u_accum.* and its SRAMs)
     - VSS
     - 0.232% (2.51 mV)
     - 0.290%
     - 15% of 2.0%
     - 1798, 900
   * - whole rail
     - VDD
     - 0.420% (4.54 mV)
     - 0.525%
     - 26% of 2.0%
     - 2210, 170
   * - whole rail
     - VSS
     - 0.393% (4.25 mV)
     - 0.491%
     - 25% of 2.0%
     - 2257, 174

.. list-table:: pass2 window, 55.94 mW (zelkova_rae 13f47a8-dirty)
   :header-rows: 1

   * - region
     - rail
     - worst drop at 1x
     - at 1.25x
     - share of the limit
     - place (um)
   * - correlator (u_corr.* cells)
     - VDD
     - 0.199% (2.15 mV)
     - 0.249%
     - 12% of 2.0%
     - 1786, 428
   * - correlator (u_corr.* cells)
     - VSS
     - 0.183% (1.98 mV)
     - 0.229%
     - 11% of 2.0%
     - 1629, 817
   * - clock-tree cells within 50 um of an SRAM
     - VDD
     - 0.209% (2.26 mV)
     - 0.261%
     - 17% of 1.5%
     - 978, 707
   * - clock-tree cells within 50 um of an SRAM
     - VSS
     - 0.199% (2.15 mV)
     - 0.248%
     - 17% of 1.5%
     - 978, 710
   * - every clock-tree cell
     - VDD
     - 0.209% (2.26 mV)
     - 0.261%
     - 17% of 1.5%
     - 978, 707
   * - every clock-tree cell
     - VSS
     - 0.199% (2.15 mV)
     - 0.248%
     - 17% of 1.5%
     - 978, 710
   * - channel X, rows A and B
     - VDD
     - 0.143% (1.54 mV)
     - 0.179%
     - 9% of 2.0%
     - 1140, 1372
   * - channel X, rows A and B
     - VSS
     - 0.144% (1.56 mV)
     - 0.180%
     - 9% of 2.0%
     - 1667, 1376
   * - channel Y, rows C and D
     - VDD
     - 0.190% (2.06 mV)
     - 0.238%
     - 12% of 2.0%
     - 1079, 253
   * - channel Y, rows C and D
     - VSS
     - 0.183% (1.98 mV)
     - 0.229%
     - 11% of 2.0%
     - 1277, 272
   * - accumulator (u_accum.* and its SRAMs)
     - VDD
     - 0.209% (2.26 mV)
     - 0.261%
     - 13% of 2.0%
     - 975, 706
   * - accumulator (u_accum.* and its SRAMs)
     - VSS
     - 0.199% (2.15 mV)
     - 0.248%
     - 12% of 2.0%
     - 974, 711
   * - whole rail
     - VDD
     - 0.209% (2.26 mV)
     - 0.261%
     - 13% of 2.0%
     - 984, 707
   * - whole rail
     - VSS
     - 0.199% (2.15 mV)
     - 0.248%
     - 12% of 2.0%
     - 967, 711

Power
-----

Drawn by ``scripts/power_by_unit.py`` from the same two folders, at the
slow corner.

.. list-table:: power by kind of cell (mW)
   :header-rows: 1

   * - kind
     - virus total
     - virus internal
     - virus switching
     - pass2 total
     - pass2 internal
     - pass2 switching
   * - correlator logic
     - 22.79 (38%)
     - 15.25
     - 7.53
     - 4.53 (8%)
     - 4.46
     - 0.05
   * - image-store SRAMs
     - 15.09 (25%)
     - 15.07
     - 0.00
     - 26.30 (47%)
     - 26.27
     - 0.01
   * - other SRAMs
     - 5.01 (8%)
     - 4.99
     - 0.02
     - 5.95 (11%)
     - 5.93
     - 0.01
   * - clock trees
     - 10.35 (17%)
     - 5.73
     - 4.61
     - 9.59 (17%)
     - 5.32
     - 4.27
   * - other logic
     - 6.47 (11%)
     - 5.29
     - 1.17
     - 9.57 (17%)
     - 8.23
     - 1.33
   * - all
     - 59.71
     -
     -
     - 55.94
     -
     -

.. list-table:: power by unit (mW)
   :header-rows: 1

   * - unit
     - virus logic
     - virus SRAMs
     - pass2 logic
     - pass2 SRAMs
   * - image store
     - 1.74
     - 15.09
     - 2.58
     - 26.30
   * - pixel writer
     - 0.40
     -
     - 0.29
     -
   * - resampler
     - 0.12
     -
     - 1.58
     -
   * - gather
     - 1.49
     -
     - 1.85
     -
   * - interpolator
     - 0.36
     -
     - 0.60
     -
   * - accumulator
     - 1.21
     - 2.42
     - 1.55
     - 5.94
   * - correlator
     - 22.79
     - 2.59
     - 4.53
     - 0.00
   * - sequencer and register file
     - 1.07
     -
     - 1.04
     -
   * - control bridge
     - 0.07
     -
     - 0.07
     -
   * - reset synchronizers
     - 0.01
     -
     - 0.01
     -
   * - clock trees
     - 10.35
     -
     - 9.59
     -
   * - not attributed
     - 0.00
     -
     - 0.00
     -

Hand-off view check
-------------------

The check now times the block's late arcs with every input but the one under
test at its transition limit, as the timing model's writer assumes (commit
18a3b69). That removed the 13 to 15 ps by which the model's setup on
``s_axil_araddr[6]`` to ``[9]`` had exceeded the block's in release 1.0,
and the bound on the safe side is back at 10 ps.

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
     - +9.43 ps (slow, ``s_axil_rdata[3]``, ``ctl_clk`` fall)
   * - clock to output, early
     - 228
     - -3.42 ps (slow, ``s_axil_awready``)
   * - combinational
     - 2 early, 2 late
     - +0.50 ps

The +9.43 ps on the late clock-to-output of ``s_axil_rdata[3]`` does not
come from the input slews. Its cause was not examined.

Release run
-----------

``signoff run signoff/zelkova_rae.toml --release`` on this layout, in the
same clone moved to commit 369be8a (which adds the new ``runs/signoff.csv``,
the IR maps and the layout picture), took 23 min 42 s. A release leaves out
the extra bench in the mutant count and the IHP extra DRC rules. Its last
lines:

::

   PASS  drc          3 of 3 items passed, 1376 s
   PASS  lvs          12 of 12 items passed, 1414 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zelkova_rae: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

What was not checked: the kit's density rules (run record Metal density),
and the lock, which CI compares.
