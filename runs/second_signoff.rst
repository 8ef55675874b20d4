Second full sign-off
====================

The routing stage now repairs on the global routes in up to three rounds:
slew and load with 30% in hand, setup, and hold with the control outputs
over-repaired by 0.7 ns, because the router's timer credits the ``ctl_clk``
arrival window back on outputs that count from a reference pin and sign-off's
timer does not. The layout was rebuilt from the clock tree on at commit
1e3bc84 (``make final clock-report``) and taken through a whole sign-off run
with ``--record``.

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - second sign-off
   * - setup slack, worst corner
     - +0.129 ns
     - +0.375 ns
   * - hold slack, worst corner
     - -0.436 ns
     - +0.026 ns (SRAM inputs, fast corner)
   * - pins over slew or capacitance limits
     - 38
     - 0
   * - clock insertion delay, skew, slow corner
     - 1.667 ns, 0.446 ns
     - 1.671 ns, 0.446 ns
   * - cell area, utilization
     - 640,017 um2, 58.8%
     - 647,282 um2, 59.0%

Every check passed, DRC (main and extra rules) and LVS included, apart from the
pending rows that no longer had a failure under them and the shift-mode
reset crossing entry, which matched nothing once the shift constraints held
both resets constant. Both were removed at the next commit, and a run of
crossings, slack and electrical on the same layout then passed:

::

   PASS  electrical   19 of 19 items passed, 88 s
   PASS  slack        36 of 36 items passed, 88 s
   figures: period_ns=8.51 setup_slack_ns=0.37524 hold_slack_ns=0.025925

Weak points left: the fast-corner hold margin at the SRAM inputs is 26 ps,
global routing first overflowed 1,613 derated edges around the accumulator
SRAMs and west of row B and C before repair, and logic south of the
angular reference SRAM detours by up to 1.5 mm.

The run wrote ``runs/signoff.csv`` for the record check. Its own record item
then failed only on the pending row for the record, which was removed.
A whole run with the corrected configuration has not been made yet.
