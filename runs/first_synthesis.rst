First synthesis and the lane count
==================================

The first synthesis of the whole RTL at 8 lanes, at commit 30916e8, gave
27,348 standard cells, of which 770 buffers and 2 tie cells. The sign-off
figure ``logic_cells`` leaves those out, which gives about 26,580 against the
planned 33,000. The standard-cell area was 426,012 um2 beside 1,495,040 um2
of SRAM.

One MAC lane is about 1,420 cells. The lane count was then tried at all three
allowed values:

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - ``logic_cells``
     - result latency (cycles)
   * - 8
     - 26,563
     - 43,685
   * - 9
     - 28,311
     - not run
   * - 10
     - 29,752
     - 41,649

Ten lanes come nearest the planned size, so ``LANES`` was set to 10 at commit
81170ff. The latencies are the bench's ``result_latency_cycles`` from the
workload run. Nothing was added to reach a size: the count stays about 3,250
cells under the plan, which the README records.
