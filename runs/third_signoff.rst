Third full sign-off: the new floorplan
======================================

The floorplan of the congestion record (run 2 there) was taken from a fresh
clone at commit 0c71941 with an empty build folder through ``make signoff``:
the flow to GDS, the clock report, the reset check, the floorplan check of
the routed DEF, the scan shift of the final netlist and the whole sign-off
run. The flow ran on 4 threads, the detailed router on 8. Flow and sign-off
together took 38 min 47 s. The bench was still the one of the second
sign-off, with the old virus image.

The first global route gave no overflow message and wrote no congestion
report, and one repair round left a setup slack of +0.727 ns at global
route. Detailed routing ended with no router marker and no antenna
violation.

::

   FAIL  electrical   18 of 19 items passed, 146 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_in[5]
   FAIL  record       17 of 21 items passed, 0 s
   SIGNOFF FAIL zelkova_rae (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

Every other check passed, DRC (main and extra rules, 1,955 s) and LVS
included. The record check failed because the main figures moved with the
floorplan, as expected before a run with ``--record``. The two scan inputs
met their first flops with no buffer: the placement step's ``buffer_ports``
passes over ``scan_in`` while the chains are not yet stitched, and with the
test ports now gathered west of ``u_ref_ang`` no repair buffered their short
nets. The stitcher now places a buffer at the core edge beside each
``scan_in`` pin (commit 0de8757), and the chains were shifted through again
in the placed netlist of that change.

The next whole run, from a fresh clone at 0de8757 with the new virus image,
failed electrical again, on ``scan_in[5]`` alone:

::

   FAIL  electrical   18 of 19 items passed, 210 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[5]

Only four of the eight buffers (chains 3, 4, 6 and 7) were left in the
placed DEF: the setup repair after the stitch had taken out the others, and
on chains 0 to 2 its own rebuffering happened to leave a buffer at the port.
That run was stopped there. The stitcher now marks each of its buffers
do-not-touch.

.. list-table::
   :header-rows: 1

   * - figure
     - second sign-off (85bfa29)
     - third sign-off (0c71941)
   * - first global route overflow
     - 1,613 edges
     - none
   * - setup slack, worst corner
     - +0.375 ns
     - +0.652 ns
   * - hold slack, worst corner
     - +0.026 ns
     - +0.026 ns (SRAM inputs, fast corner)
   * - wire length
     - 3,128,351 um
     - 2,783,709 um
   * - clk insertion delay and skew, slow corner (clock report)
     - 1.671 ns, 0.446 ns
     - 1.614 ns, 0.481 ns
   * - power at the virus window (old virus image)
     - 61.28 mW
     - 58.53 mW
   * - static drop, worst rail
     - 0.354%
     - 0.395%
   * - utilization, routed
     - 59.0%
     - 58.75%
