First full sign-off
===================

The first routed layout was taken through a whole sign-off run in both modes
at the three corners. The layout came from the clock-tree, routing and final
stages as they stood at commit 1e3bc84, before the last edit of the routing
script, and the run used the configuration of that commit with the final
stage's files copied aside (``-D final=build/snap1``).

Result: 27 checks pass, among them bench, gate simulation from random starts,
coverage, mutants, equivalence, the RTL comparison, crossings, placement,
routing (no marker), antennas, the grid, power, IR, DRC and LVS. Three fail.

::

   FAIL  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 25 pins over; worst u_corr.g_lane[2].u_mac.low_product[8]$_DFF_P_/D 3.376 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 13 pins over; worst u_seq.res_data[54]$_DFFE_PP0P_/Q 461.1 fF (at most 300)
   FAIL  slack        34 of 42 items passed
     fail output_hold/func/fast_1p32V_m40C: -0.43572 ns (at least 0), u_regs.bresp_error$_DFFE_PP0P_/Q to s_axil_bresp[1]; 39 of 114 endpoints miss
     fail hold/shift/fast_1p32V_m40C: -0.30404 ns (at least 0), ctl_rst_n to u_ctl_rst.stage1$_DFF_P_/D; 1 of 11361 endpoints miss
   ERROR record       runs/signoff.csv has no row for zelkova_rae

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow corner
     - +0.129 ns
   * - hold slack, fast corner
     - -0.436 ns (control outputs)
   * - power at the virus window
     - 61.2 mW (macros 20.1 mW, clock 10.5 mW)
   * - static IR drop, worst rail
     - 0.34% (3.69 mV), limit 1.6%
   * - drop at a clock-tree cell (project script)
     - 0.341% VDD, 0.332% VSS, limit 1.2%
   * - clock latency, skew (sign-off)
     - 1.93 ns, 0.26 ns
   * - power and IR drop at the pass-2 window (same layout, ``-D window=pass2``)
     - 56.1 mW (macros 32.2 mW), 0.20% VDD, 0.19% VSS; at clock-tree cells
       0.196% and 0.193%
   * - utilization, final
     - 58.8%
   * - wire length, vias
     - 3.16 m, 302,390

Diagnosis. Every control output misses hold by the same amount at each
corner. The arrival window of ``ctl_clk`` is applied as source latency, so a
control output launches at the early edge (0 ns) and is checked against the
late one (0.6 ns), and no reconvergence credit covers source latency. The
outputs need about 0.5 ns of added delay at the fast corner, which the setup
budget of the control port (9.3 ns) affords. The shift-mode miss is the reset
pin against the synchronizer's unused data input. In shift mode the tester
holds both resets inactive, so the shift constraints now say so by case
analysis (commit 1e3bc84), which removes that path; this has not been run
through sign-off yet. The slew and capacitance misses are a few long nets
of the result register and the correlator's retire register that the
post-route repair did not reach.

Fix. Hold buffers on the control outputs and a post-route electrical repair,
as a scripted stage on the routed database. Not yet done.
