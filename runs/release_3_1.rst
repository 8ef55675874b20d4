Release 3.1
===========

Release 3.1 adds the set-up lock, ``LOCK.SETUP`` at 0x034, and layout
revision 0x03 to release 3.0's routed layout by a change of its signal
wiring alone (the Zelkova-RAE plan, section The set-up lock). It is the
first change to use a spare flop of the register file. This record gives
the sources, the metal-only stage with its spare cells, clock leaf and
scan chain, the sign-off runs, release 3.0's figures beside release
3.1's, and what failed or went unchecked.

Sources and bench
-----------------

``rtl/`` stays release 3.0's, and make applies ``eco/release_3_1_rtl.patch``
and ``eco/release_3_1_tb.patch`` to a copy in
``build/zelkova_rae_sq_metal/src``. The bench patch changes one line of the
locked bench, the expected ``ID``, and adds the rest::

   -  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0102;
   +  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0103;

Sign-off takes at most 12 bench runs and the design file holds 12, so the
``lock`` run takes the place of the ``status`` run, whose meetings the two
``races`` runs repeat; the ``status`` run stays in release 3.1's
configuration as an extra bench, which runs in every ordinary sign-off
but not at a release. With the patched bench, sign-off's design, bench and
coverage checks passed on the patched sources (100% of lines and
branches), the locked bench on the patched RTL failed on the ``ID`` reads
alone (33 failing checks in the ``axi``, ``status`` and ``irq_waiting``
runs), and the patched bench on release 3.0's RTL failed on ``ID`` and in
the ``lock`` run, as both must.

``scripts/eco_mutants.py --release 3.1`` plants 23 mutants of the lock and
the revision bit in copies of the patched sources and runs the two ``lock``
runs at 8.0 ns on each. In the closing run (``make lock-mutants``)::

   caught      05 LOCK never set: +test=lock +seed=21 +period_ns=8.0: BENCH FAIL 781 of 10124 checks
   caught      13 CENTRE not gated by LOCK: +test=lock +seed=21 +period_ns=8.0: BENCH FAIL 555 of 10122 checks
   caught      15 reference writes not refused by LOCK: +test=lock +seed=21 +period_ns=8.0: BENCH FAIL 419 of 10124 checks
   caught      23 revision bit 0 back to tielo (0x02): +test=lock +seed=21 +period_ns=8.0: BENCH FAIL 6 of 10122 checks
   eco mutants: 22 caught, 0 survived, 1 equivalent survived, 0 not run, of 23 in 63 s

The equivalent one sets the lock on the write fire instead of the write
slot, which differ only for window and core addresses, and 0x034 is
neither.

Start
-----

The run rebuilt release 3.0 from ``rtl/`` and its scripts and held its DEF
to the digest of the signed-off layout, taken from the release 3.0 closing
run at 80f628c::

   PASS build/zelkova_rae_sq/7_final/zelkova_rae.def equals the layout of eco/release_3_0.digest

The check failed, as it must, on release 2.1's final DEF (``FAIL ... DIEAREA,
ROW, TRACKS, VIAS, COMPONENTS, PINS, SPECIALNETS, NETS differ``).

Metal-only stage
----------------

``flow/metal_eco.tcl``, the stage of release 1.3, applies
``eco/lock_patch.tcl`` to release 3.0's final database, routes the touched
nets incrementally and checks that every cell, fill included, keeps its
master, place and orientation. Its lines in the closing run's log::

   eco: 110347 start cells
   eco: ID bit 0 reads the tie-low _29514__1720 on net1720 at _29339_/B1 with the ID decode, a net shared with 6 other pins
   eco: LOCK.SETUP is spare_regs_02_flop, clocked from clknet_leaf_14_ctl_clk, 18.1 um away
   eco: _02625_ enables 32 CENTRE and SHIFT registers, now gated by the lock
   eco: _03948_ enables 5 CENTRE and SHIFT registers, now gated by the lock
   eco: _03960_ enables 5 CENTRE and SHIFT registers, now gated by the lock
   eco: window writes refused at _27871_/C while the lock is set
   eco: LOCK read into _29350_/A2 on the way to u_regs.s_axil_rdata\[0\]$_DFFE_PP0P_
   eco: ID bit 0's pin _29339_/B1 moved from net1720 of _29514__1720 to net5876 of _29381__5876, bit 1's tie-high
   eco: spare_regs_02_flop reset from net16810 (_29352_), scan enable net6352
   eco: scan chain lengths 578 578 578 578 578 577 578 577 before, 578 578 578 578 578 578 578 577 after
   eco: spare_regs_02_flop into chain 2 after u_regs.rresp_error$_DFFE_PP0P_, before u_regs.s_axil_rdata\[18\]$_DFFE_PP0P_, 24.5 um away
   eco: u_store.read_address\[17\]$_DFFE_PP_ moved from chain 2 to chain 0 after u_store.read_request\[0\]$_DFF_PP0_, 166.1 um more wire
   eco: u_store.select_enable\[1\]$_DFF_PP0_ moved from chain 0 to chain 5 after u_store.rd_pix\[1\]$_DFF_P_, 247.8 um more wire
   eco: 21 spare cells used, 54 nets touched
   eco: routed 54 touched nets, 33 of them with old wires
   eco: every cell as it was, 21 spare cells put to use

Revision bit 0 (L1). Release 3.0's synthesized netlist holds the eight
revision tie cells, but its layout drives the seven bits that read 0 from
one tie-low with seven loads. The stage found the one tie cell in the cone
of the read data register of bit 0, checked that it is a tie-low and that
the gate it feeds there (``_29339_``, an a22oi) takes the ``ID`` read
decode as its partner input, and moved that pin alone. A first version
took a spare tie-high for it; the frozen check then read
``cells_added 1``, because the spare tie-high drives nothing in release
3.0's layout, so the pin now goes to the tie-high of bit 1, and the figure
reads 0.

The functions and their cells are listed in the plan's section The set-up
lock (``8_metal/spare_use.txt``). The register file holds only 8 gates of
``spare_control_04``, so the lock also takes cells of ``spare_control_02``
and ``01``, about 300 and 500 um away; the longest new wires are the mux
of a ``CENTRE`` enable (302 um to its nearest neighbour) and the inverter
of the window refusal (442 um).

Changes seen by the frozen check and ``scripts/route_changes.py``:

.. list-table::
   :header-rows: 1

   * - figure or item
     - value
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0, 0, 0, 0
   * - ``nets_rerouted``
     - 55: 54 whose pins changed and one moved to make way
   * - ports, placement, ``base_layers``, pins, pin order, outline
     - 0 changes each
   * - layers TopVia1, TopMetal1, TopVia2, TopMetal2
     - 0 changes each
   * - supply nets
     - unchanged

The router moved ``net6043`` (x 835.2 to 962.4 um, y 1,919.8 to 1,926.0
um, beside the new flop), which keeps setup +7.252 ns and hold +0.540 ns
at the slow corner and +7.534 and +0.188 ns at the fast one on the router's
extraction, so it lies on no path within 0.1 ns of its limit. The 56
touched endpoints, D and scan inputs, all met setup and hold at both
corners. The least margins were setup +0.975 ns at the slow corner
(``u_regs.s_axil_rdata[0]``, through the read term of ``spare_control_01``
and ``02``) and hold +0.147 ns at the fast corner
(``u_regs.s_axil_bvalid``, behind the window refusal). No repair cell was
needed, so no spare buffer or inverter pair was used for timing.

Clock leaf (L2)
---------------

The flop took ``clknet_leaf_14_ctl_clk``, whose root is the ``ctl_clk``
port through buffers alone and whose only sink was the lockup latch of
chain 2, so it runs in every ``ctl_clk`` cycle. ``make leaf-report``
extracts both layouts in sessions of their own:

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0, slow / fast
     - release 3.1, slow / fast
   * - sinks
     - 1 (``scan_lockup_0``)
     - 2 (with ``spare_regs_02_flop``)
   * - slowest edge at a sink
     - 0.040 / 0.018 ns
     - 0.051 / 0.023 ns
   * - arrival at the sinks against the register file's mean
     - -0.003 / -0.000 ns
     - +0.006 / +0.004 ns
   * - register file's mean ``ctl_clk`` arrival
     - 1.716 / 0.734 ns
     - 1.718 / 0.734 ns
   * - setup from the latch, into ``clk`` registers
     - +5.406 / +6.426 ns
     - +5.391 / +6.420 ns
   * - hold at the latch
     - +0.561 / +0.196 ns
     - +0.540 / +0.188 ns
   * - setup from the lock, hold at its data input
     - 
     - +9.862 ns and +0.898 ns / +13.377 ns and +0.320 ns

Scan chain (L3)
---------------

Only chain 2 holds ``ctl_clk`` flops, and it was one of the six chains of
578. The flop went between ``u_regs.rresp_error`` and
``u_regs.s_axil_rdata[18]``, both on ``ctl_clk`` leaves, and two core
flops then moved along the cheapest path to chain 5, one of the two chains
of 577, each between two core flops that it now drives directly. No
lockup latch was needed and none was added. The scan shift through the
final netlist passed every chain::

   PASS chains: 4623 of 4623 scan flops on a chain, lengths 578, 578, 578, 578, 578, 578, 578, 577

Shift-mode hold at the fast corner on the new hops is in sign-off's slack
check and in the stage's timing of the touched scan inputs, which met hold
at both corners.

Closing run
-----------

``make signoff SIGNOFF_FLAGS='-j 4 --record'`` was run from a fresh clone
of commit 607cd0d with an empty build folder, on 4 threads (8 for the
detailed router and the metal-only stage, 4 for sign-off). It synthesized
``rtl/`` at 8.0 ns, laid release 3.0 out to the GDS and held it to its
digest, ran the metal-only stage with its timing report at both corners,
synthesized release 3.1's sources, ran the lock mutants, the leaf report,
the clock report of both clocks at three corners, the four-state reset
check, the spare reach, the floorplan check of the routed DEF, the scan
shift through every chain of the final netlist, the whole sign-off run,
the drop at the clock-tree cells, power and drop at the store window, the
IR maps, the slack by path group, the port paths, hold cells, clock-tree
power, the frame power by phase and the hand-off views with their check
and their comparison with release 3.0's. Every step passed, in 124 min 42
s. The sign-off report's last lines::

   PASS  gatesim      24 of 24 items passed, 5105 s
   PASS  mutants      2 of 2 items passed, 5494 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS zelkova_rae-sq-metal: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The record check is not applicable in a run with ``--record``, which wrote
the ``zelkova_rae-sq-metal`` rows of ``runs/signoff.csv``, and lock was not
applicable because the clone stands outside the project's working folder.
The view check and the comparison with release 3.0's views::

   PASS views: 2652 arcs at 3 corners within 5 ps optimistic and 10 ps pessimistic, abstract as the DEF
   PASS: zelkova_rae.lef but for its antenna figures, pin_order.csv but for its budgets equal

``views/compare_3_0.txt`` lists every other difference: the GDS, netlist
and SPEF of the change, the timing models (table indices in the sixth
digit and the arcs of ``s_axil_*``, within 0.01 ps on the hold arcs of the
check), the constraints, whose port delays count from another register at
the mean arrival (``u_gather.nb_tag[1]`` in place of a correlator lane
register), and the new IR maps and RTL.

Release run
-----------

``signoff run signoff/zelkova_rae_sq_metal.toml --release -j 3`` then ran
on that layout from a checkout of commit aa47105, which adds the run's
``runs/signoff.csv`` rows and IR maps, beside the locked limits, with 3
cores beside two other sign-off runs, in 84 min 40 s::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 5071 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS zelkova_rae-sq-metal: 31 passed; not applicable: rebuilt, levels, faults

At a release the kit's extra DRC rules are not run and the extra benches
do not count, so the ``status`` run and ``tests/power`` count in the
ordinary run above alone.

Figures against release 3.0
---------------------------

Release 3.0's figures are from its closing run at 80f628c, release 3.1's
from the closing run above.

.. list-table::
   :header-rows: 1

   * - figure
     - release 3.0
     - release 3.1
   * - setup slack, worst (a correlator lane, slow corner)
     - +0.314 ns
     - +0.314 ns
   * - hold slack, worst (an SRAM input, fast corner)
     - +0.0575 ns
     - +0.0547 ns
   * - result outputs, setup at the slow corner
     - +1.611 ns
     - +1.545 ns
   * - ``clk`` insertion, skew at slow / typical / fast
     - 1.702 / 0.550, 1.085 / 0.336, 0.732 / 0.227 ns
     - 1.713 / 0.561, 1.092 / 0.343, 0.736 / 0.230 ns
   * - ``ctl_clk`` insertion, skew at slow / typical / fast
     - 1.638 / 0.009, 1.035 / 0.008, 0.701 / 0.008 ns
     - 1.643 / 0.012, 1.038 / 0.010, 0.703 / 0.009 ns
   * - virus-window power, drop at 1.25 x (VDD, VSS), at clock cells
     - 52.99 mW, 0.602%, 0.410%, 0.602%
     - 53.01 mW, 0.602%, 0.410%, 0.602%
   * - store window power, drop at 1.25 x, at clock cells
     - 31.66 mW, 0.236%, 0.235%
     - 31.67 mW, 0.236%, 0.235%
   * - whole-frame average of the workload
     - 32.33 mW
     - 32.34 mW
   * - hold cells
     - 801
     - 801
   * - result latency, frame interval
     - 41,649, 41,650 cycles
     - 41,649, 41,650 cycles
   * - scan chains
     - 6 of 578 and 2 of 577 flops
     - 7 of 578 and 1 of 577 flops, the lock included
   * - spare flop within reach of every register-file flop
     - 115.7 um
     - 195.7 um (133 of 135 within 150 um)

Slack by path group (``make margins``, sign-off's parasitics), in ns,
release 3.0 then release 3.1, setup and hold:

.. list-table::
   :header-rows: 1

   * - group
     - func, slow corner
     - func, fast corner
   * - SRAM inputs
     - 1.024 / 0.211, 1.010 / 0.206
     - 5.214 / 0.060, 5.208 / 0.055
   * - SRAM reads, 512x64 and 256x32
     - 0.438, 0.850; 0.438, 0.849
     - 5.007, 5.244; 5.008, 5.245
   * - stream inputs
     - 0.236 / 0.144, 0.236 / 0.142
     - 0.642 / 0.054, 0.642 / 0.054
   * - stream and result outputs
     - 1.611 / 0.380, 1.545 / 0.306
     - 2.778 / 0.126, 2.779 / 0.124
   * - control port
     - 2.229 / 0.407, 0.635 / 0.407
     - 5.707 / 0.128, 5.296 / 0.128
   * - ``clk`` to ``ctl_clk``, ``ctl_clk`` to ``clk``
     - 0.647, 1.809; 0.645, 1.801
     - 2.279, 5.269; 2.278, 5.267
   * - gather, correlator, rest
     - 0.721, 0.314, 0.770; 0.720, 0.314, 0.770
     - 2.707, 2.937, 2.545; 2.707, 2.935, 2.547
   * - scan (shift mode)
     - 17.464 / 0.144, 17.449 / 0.142
     - 18.454 / 0.054, 18.448 / 0.054

Three groups lost more than 10 ps:

* The control port, through the new logic: its worst setup, 0.635 ns at
  the slow corner, is ``u_regs.s_axil_rdata[0]`` from the read address
  through the read term in ``spare_control_01`` and ``02``, 300 and 500 um
  west of the register file and back, and the window refusal and set term
  take the same groups. Its hold is unchanged (+0.407 and +0.128 ns). The
  stage's own timing of the touched endpoints gives these paths apart
  (``8_metal/metal_report_slow.txt`` and ``_fast.txt``).
* The result outputs, by the constraints' reference register: the output
  paths are the same (``res_data[28]`` arrives at 3.552 ns in both), but
  the register nearest the mean ``clk`` arrival, from which the output
  budget counts, is now ``u_gather.nb_tag[1]`` in place of a correlator
  lane register, since the mean moved by 4 ps; it shares less of the
  tree with the result registers, so the common-path credit falls from
  0.108 to 0.038 ns. The target of +0.9 ns is met.
* The SRAM inputs at the slow corner, by 14 ps of setup: the launch of
  ``u_store.write_slot[0]`` is 14.7 ps later because two ``clk`` trunk
  nets, driven by ``clkbuf_2_1_0_clk`` and ``clkbuf_5_16_0_clk``, carry
  12 fF more in sign-off's extraction (0.1169 to 0.1292 and 0.2550 to
  0.2674 pF), while the leaf itself is unchanged. The ECO routed no clock
  net, so the added capacitance is likely the coupling of the change's new
  wires in the north band, which run from the register file to the spare
  groups 300 and 500 um west; that they lie beside those trunk nets was
  not shown. The same shift moves the worst hold, an SRAM input at the
  fast corner, by 2.8 ps, and the ``clk`` skew by 11 ps.

Earlier releases at this release's commits
------------------------------------------

Each of releases 3.0, 2.1, 2.0 and 1.3 was signed off again by ``make
signoff RELEASE=...`` from a fresh clone with an empty build folder, with
the machine's 1-minute load read every 20 to 30 s:

.. list-table::
   :header-rows: 1

   * - release
     - commit, cores
     - verdict
     - time
     - load, most
   * - 3.0 (release 2.1 rebuilt to its digest)
     - 607cd0d, ``-j 3``
     - SIGNOFF PASS, 30 passed
     - 2 h 34 min
     - 13.6
   * - 2.1 (release 2.0 rebuilt to its digest)
     - 607cd0d, ``-j 3``
     - SIGNOFF PASS, 30 passed
     - 2 h 35 min
     - 13.6
   * - 2.0 and 1.3, first runs
     - 835b780, ``-j 5``
     - SIGNOFF PASS, 30 passed each
     - 1 h 42 min, 1 h 33 min
     - 21.4
   * - 2.0 and 1.3, again
     - 489a7c1, ``-j 5``
     - SIGNOFF PASS, 30 passed each
     - 1 h 34 min, 1 h 30 min
     - 13.1

The first runs of releases 2.0 and 1.3 had two more runs started beside
them, which put the load over the core count from 08:10 to 08:28 until
they were stopped, so both were run again with nothing else on the
machine. After 489a7c1 only documents and records changed. Every
run rebuilt its releases' layouts to their digests (1.1, 1.2, 2.0, 2.1 and
3.0) and its sources to release 1.3's source digest where it takes them.

What failed or went unchecked
-----------------------------

* The first stage took a spare tie-high for revision bit 0, and the frozen
  check counted ``cells_added 1``; bit 0 now uses bit 1's tie-high.
* The spare reach of 150 um no longer holds after the change: the
  farthest register-file flop, ``u_regs.write_ready``, is 195.7 um from a
  free spare flop. Release 3.1 reports the reach and does not hold it.
* A bench holds at most 12 runs, so the ``status`` run of the locked bench
  is an extra bench in release 3.1's configuration, which does not count
  at a release.
* ``LOCK`` set on the write fire in place of the write slot is an
  equivalent mutant and survives.
* The first sign-off attempt of this release, at 0dd6158, was stopped
  after 45 checks had passed, to keep the machine's load under its core
  count for the other releases' runs; the closing run above was started
  again from a fresh clone.
* Density, scan patterns, flat chip timing and silicon are not checked,
  as for release 3.0.
