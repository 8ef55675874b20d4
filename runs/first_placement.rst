First placement
===============

The first placement on the designed floorplan used the whole RTL, with scan
flops swapped in after the floorplan, the power grid built, timing-driven
global placement at a target density of 0.60, electrical repair and detailed
placement.

At 8 lanes the first attempt read -0.137 ns. One correlator lane had been
spread across the column SRAM, and its product paths ran around the macro.
A setup repair after the electrical repair, with logic and pins kept as
synthesis built them, mended those paths and gave +0.305 ns.

At 10 lanes, at commit 89f44a7, placement gave +0.636 ns and no negative
slack, with 55.99% utilization as the plan defines it. The ten worst
endpoints are capture flops of the image store (``u_store.capture_f0_p2``)
and lane products (``u_corr.g_lane[*].u_mac.high_product``), all between
+0.64 and +0.68 ns:

::

   Endpoint                                              Required  Actual   Slack
   u_store.capture_f0_p2[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.81    7.18    0.64 (MET)
   u_corr.g_lane[1].u_mac.high_product[22]$_DFF_P_/D         7.90    7.25    0.65 (MET)
   u_store.capture_f0_p2[34]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.80    7.15    0.65 (MET)
   u_corr.g_lane[3].u_mac.high_product[22]$_DFF_P_/D         7.88    7.22    0.66 (MET)

The capture flops sit at the SRAM outputs with no logic in front, so their
slack is the macro's clock-to-output against the period, as planned.

Not yet run at this stage: hold, the scan shift mode, global routing and the
congestion map of the spine.
