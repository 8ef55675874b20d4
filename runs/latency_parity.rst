Result latency by edge parity
=============================

The bench prints one latency figure, ``result_latency_cycles``, the largest
over the workload's frames, counted from the ``clk`` edge that accepts a
frame's last beat to the edge at which ``res_valid`` rises. The result
register changes only at the even ``clk`` edges, so the latency of a frame
depends on the parity of the edge that accepts its last beat. These runs
measured it for each parity, so that the interface document could give both
figures.

Method
------

The runs were made in a scratch clone of commit f77a58c. The locked bench
was copied into each release's source folder as ``make`` writes it, and one
line was added to the copy after the line that computes ``latency`` in the
record check, which prints the accepting edge, its parity, the edge that
first samples ``res_valid`` high and the bench's own figure:

::

   $display("PROBE record accept_edge %0d parity %0d first_high_sample_edge %0d bench_latency %0d",
            pending_edge[0], pending_edge[0] % 2, core_edge, latency);

The copy is not committed, because the bench is locked. Each release's
design file was cut to its ``workload`` and ``poses`` runs, and
``signoff run CONFIG --only design,bench`` ran them on the RTL. The
configurations were ``zelkova_rae`` (release 1.1), ``zelkova_rae_eco``
(1.2), ``zelkova_rae_metal`` (1.3), ``zelkova_rae_g125`` (2.0, release
1.3's RTL at 8.0 ns), ``zelkova_rae_sq`` (``rtl/``, releases 2.1 and 3.0)
and ``zelkova_rae_sq_metal`` (3.1). Each gave bench PASS and the usual
figures (``result_latency_cycles`` 41,649, ``frame_cycles`` 41,650).

Results
-------

Every configuration gave the same counts. The workload's first three
frames end at even edges and its fourth at an odd one, and every frame of
the ``poses`` run ends at an odd edge.

.. list-table:: Latency in ``clk`` cycles, each of the six configurations
   :header-rows: 1

   * - parity of the accepting edge
     - records (workload, poses)
     - to the first edge that samples ``res_valid`` high
     - to the edge at which ``res_valid`` rises (the bench's figure)
   * - even
     - 3, 0
     - 41,649
     - 41,648
   * - odd
     - 1, 17
     - 41,650
     - 41,649

Excerpt of the ``rtl/`` run's workload log:

::

   PROBE record accept_edge 9267 parity 1 first_high_sample_edge 50917 bench_latency 41649
   PROBE record accept_edge 50918 parity 0 first_high_sample_edge 92567 bench_latency 41648
   PROBE record accept_edge 92568 parity 0 first_high_sample_edge 134217 bench_latency 41648
   PROBE record accept_edge 134218 parity 0 first_high_sample_edge 175867 bench_latency 41648

The interface document counts the latency to the first edge that samples
``res_valid`` high and gives 41,649 cycles for a last beat accepted at an
even edge and 41,650 for one at an odd edge. The bench's figure of 41,649
in the earlier records counts one cycle less and comes from the odd-edge
frame. Both are under the 45,000-cycle limit.

Not run
-------

The runs were on the RTL only, and no netlist's per-frame latency was
read.
