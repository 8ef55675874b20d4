Hold margins at the fast corner
===============================

The closing layout of release 1.0 (commit b6bee98) held at the fast corner
by 0.3 ps on one crossing, ``u_seq.frame_count[20]`` in ``clk`` to
``u_regs.s_axil_rdata[20]`` in ``ctl_clk``, and 31 of the 87 endpoints that
capture a path from ``clk`` in ``ctl_clk`` held by less than 0.1 ns. The
routing stage had repaired them with 0.10 ns of extra hold uncertainty and a
margin of 0.03 ns, yet sign-off found almost nothing left. These runs were
made from fresh clones over a copy of the closing build, so that only the
routing stage and those after it were redone.

Cause at the crossings
----------------------

The path was timed at the fast corner in two sessions on the same routed
database: once with sign-off's extracted parasitics, as sign-off times it,
and once with the parasitics that the routing stage estimates from its
global routes. The data path agrees within 20 ps. The launch clock does
not:

.. list-table:: u_seq.frame_count[20] to u_regs.s_axil_rdata[20], fast corner (ns)
   :header-rows: 1

   * - point
     - extracted
     - global-route estimate
   * - ``clkbuf_0_clk`` output
     - 0.090
     - 0.132
   * - ``clkbuf_1_0_0_clk`` output
     - 0.197
     - 0.402
   * - launch register clock pin
     - 0.677
     - 0.867
   * - capture register clock pin (``ctl_clk``, 0.6 ns source latency)
     - 1.313
     - 1.303
   * - hold slack
     - +0.0002
     - +0.218

The net ``clknet_0_clk`` is the clock trunk, 1,002 um long and routed with
the ``clock_trunk`` rule at twice the width on Metal4 and Metal5. The
estimate takes it at single width, so the launch edge in ``clk`` comes
0.19 ns late there, and hold from ``clk`` into ``ctl_clk`` reads 0.22 ns
better than it is. Paths inside ``clk`` share the trunk, and captures in
``clk`` see the error on the safe side.

The routing stage now gives the captures in ``ctl_clk`` 0.30 ns of hold
uncertainty during its repair rounds (commit 471b736), which covers the
error and leaves the margin. The captures in ``clk`` keep 0.10 ns.

Rebuild over the kept build
---------------------------

A fresh clone at 471b736 was laid over a copy of the closing build. ``make
stamps`` reported one change, ``stamp: route changed: flow/route.tcl``, and
``make final clock-report`` then redid routing, the final database, the GDS
and the clock reports, and no earlier stage, in 2 min 6 s. The floorplan,
scan, placement and clock-tree databases kept their times from the closing
run. ``make signoff`` over that build took 52 min 36 s and gave SIGNOFF
PASS (29 passed). The crossings now held by +112 ps, but the worst hold of
the layout, +11.9 ps, was at a control input:

::

   Startpoint: s_axil_wdata[21] (input port clocked by ctl_clk)
   Endpoint: u_regs.window_wdata[21]$_DFFE_PP_
                                           0.0119   slack (MET)

Cause at the control inputs
---------------------------

Every ``s_axil_`` input was timed for hold in both sessions. On global
routes they read 15 to 55 ps better than extracted (54 ps against 12 ps
for ``s_axil_wdata[21]``), from the delay of the input buffer's long net to
the register file and the hold cells behind it, and from a different
reference register for the port delay. The stream inputs read 20 to 43 ps
worse there, on the safe side. The routing stage now lowers the minimum
input delay of the control inputs by 0.06 ns during the hold repair
(commit 13f47a8). Routing was redone over the same build in 1 min 36 s,
and the new layout was judged with sign-off's extraction and slack checks
alone (``signoff run --only parasitics,slack``) and ``make margins``.

Results
-------

Worst slack by path group at the fast corner, and setup at the slow corner.

.. list-table::
   :header-rows: 1

   * - group
     - b6bee98
     - 471b736
     - 13f47a8
   * - crossings, hold
     - +0.000
     - +0.112
     - +0.149
   * - port registers, hold
     - +0.020
     - +0.012
     - +0.061
   * - SRAM inputs, hold
     - +0.100
     - +0.098
     - +0.100
   * - the rest, hold
     - +0.073
     - +0.076
     - +0.079
   * - setup, slow corner
     - +0.522
     - +0.520
     - +0.530
   * - hold buffers in the last repair round
     - 365
     - 449
     - 497

The layout of 13f47a8 was then rebuilt from an empty build folder for the
closing sign-off of release 1.1.
