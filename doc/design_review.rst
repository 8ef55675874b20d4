Zelkova-RAE design review
=========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked as a concrete case
through the plan, and the plan was changed as stated. No requirement was
eased. A second reading of the plan gave findings S1 to S4, which changed the
reset scheme and the hold rules, and they were handled the same way. E1 and
E2 are the cases behind the register changes of release 1.2, E3 and E4
those of release 1.3, and E5 and E6 those of release 3.1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Two frames streamed back to back: the second one's last beat is taken
       while the engine is busy with the first, and its result comes about
       83,500 cycles after its last pixel.
     - high
     - The writer holds ``s_axis_tready`` low on a frame's last beat until
       the engine takes the frame, so a frame's latency does not depend on
       how closely frames follow each other (41,649 or 41,650 cycles, by the
       parity of the edge that accepts the last beat).
       ``result_latency_cycles`` is the largest over the workload's frames.
     - bench run ``workload`` (four back-to-back frames, latency of each)
   * - R2
     - A first synthesis slightly over 33,000 cells at 8 lanes would have
       chosen 7 lanes, which take 45,142 cycles against the 45,000 limit.
     - high
     - ``LANES`` is 8, 9 or 10 only, and 8 stays if 8 overshoots.
     - trial-synthesis record in runs/, cycle figures of ``workload``
   * - R3
     - ``ctl_rst_n`` falling just before a ``clk`` edge during a bridged
       reference write clears its address inside the core's setup window.
       ``rst_n`` alone lets a reference write be accepted while the core is
       in reset.
     - high
     - Registers feeding the other domain reset only on timed edges (S1
       makes this hold for every flop). Each domain exports its reset state,
       and the control port answers core accesses with SLVERR while the core
       is in reset.
     - bench run ``resets`` (each reset alone in each cycle of a window
       access)
   * - R4
     - Software reloads the reference while a frame's last pixel arrives,
       and the correlator reads a mix of old and new words.
     - high
     - ``CTRL.HOLD`` stops new frames. The windows open only while held and
       idle; other accesses get SLVERR. Configuration is copied at frame
       start, and the reference means are summed on release.
     - bench run ``races``
   * - R5
     - Pass-2 coordinates outside the image wrapped: a one-step rotation
       about (64, 64) maps pixel (0, 0) to (1.59, -1.55), which read row
       126.
     - medium
     - Neighbours outside 0 to 127 take 0 in both passes and for any
       centre, in the RTL and in the model.
     - bench run ``poses`` (rotations up to 200 steps, an off-centre origin)
   * - R6
     - The ``ctl_clk`` edge was taken to coincide with ``clk``. An outside
       divider adds its clock-to-output, so a crossing path with 0.2 ns of
       data delay passes sign-off hold and fails on the chip.
     - medium
     - The interface document fixes a 0 to 0.6 ns arrival window, which the
       constraints apply as source latency on ``ctl_clk``.
     - first full sign-off: every crossing path meets setup and hold at
       all three corners; the control outputs miss hold, which is open
   * - R7
     - After a core reset alone the core decodes a control edge one cycle
       early, so an interrupt clear or a reference write is taken twice or
       missed.
     - medium
     - The phase is valid only after two samples out of reset, and control
       events are ignored until then.
     - bench run ``resets`` (core reset released in both ``ctl_clk``
       phases, access in the first cycle)
   * - R8
     - Pass 2 reads four 512x64 words a cycle in one macro column, more
       SRAM power than the virus, so the virus maps understate the image
       store.
     - medium
     - Sign-off stays at the virus. The project's IR script also analyses
       the pass-2 window of the workload run against the same limits.
     - first full sign-off at the virus window (0.34%) and its pass-2 run
       (0.20%), with the clock-tree drop script on both
   * - R9
     - Packed plane words through the 60 um spine come to about 185 nets
       against about 250 tracks, before the clock trunk and the grid.
     - medium
     - Stream beats go through the spine and each channel writes its planes
       with bit masks, so no packed word crosses it.
     - routed layout: the router left no marker and no open (first full
       sign-off); the congestion map of the spine was not reviewed
   * - R10
     - The crossings check would treat ``clk`` and ``ctl_clk``, created on
       separate ports, as unrelated and fail every bridge register.
     - medium
     - The sign-off configuration lists the pair under ``related_clocks``.
     - crossings check in the first full sign-off (passed)
   * - R11
     - SRAM input hold was stated only at the fast corner; at the slow
       corner it is 0.85 ns (address) to 1.05 ns (data).
     - low
     - The plan budgets about one delay cell per SRAM input at both corners.
     - first full sign-off: hold into every SRAM pin met at all corners
   * - S1
     - ``ctl_rst_n`` falls 50 ps before a ``ctl_clk`` edge. An asynchronously
       cleared synchronizer drops its output at once, and the bridge and
       configuration registers see a change inside their setup window, as
       do SRAM address flops cleared by ``rst_n``. Timing covers only the
       synchronizer's own path.
     - high
     - The synchronizers are plain flops that sample the pin, so assertion
       and release both reach the logic on timed edges. Nothing is cleared
       from a pin outside ``test_mode``. The minimum reset lengths include
       the two added cycles.
     - recovery and removal met in the first full sign-off; bench run
       ``resets`` at minimum length
   * - S2
     - A core reset alone clears the reference means while ``HOLD`` stays
       clear, so the next frame uses a mean of 0 and reports a false
       translation in a record that looks valid.
     - high
     - The means are summed whenever the engine is released: after ``HOLD``
       is cleared and after every core reset while ``HOLD`` is clear.
       Frames wait for the sums.
     - bench run ``resets`` (a frame after a core reset alone)
   * - S3
     - A core reset while a window read is outstanding clears the request
       in the core, and ``s_axil_rvalid`` never rises.
     - medium
     - An access outstanding when the core reset takes effect completes
       with SLVERR, and a late response is discarded. A write answered so
       may or may not have taken effect.
     - bench run ``resets``
   * - S4
     - The plan let frames wait in the buffers under ``HOLD``, but the
       writer holds a frame's last beat, so a user waiting for the transfer
       to finish before releasing ``HOLD`` deadlocks.
     - medium
     - Under ``HOLD`` the stream stalls on the first waiting frame's last
       beat and no complete frame is queued. Software clears ``HOLD``
       without waiting for the transfer.
     - bench run ``races``
   * - E1
     - ``CTRL.HOLD`` is left set after a reference reload, or a record
       waits on ``res_ready``, while the next frame streams in. Its last
       beat is refused, and software sees only ``FRAME_COUNT`` standing
       still, which it cannot tell from a camera that stopped sending.
     - medium
     - ``STATUS.WAITING`` (release 1.2) shows the refused last beat. It is
       copied at the ``clk`` edge mid-way between two ``ctl_clk`` edges like
       the other status bits, and cleared by the core reset.
     - bench runs ``races`` (both), which end with ``STATUS`` reads at
       planned ``ctl_clk`` edges against the bit's rise, the last beat's
       acceptance at odd and even ``clk`` edges, the core reset and the
       release of ``HOLD``. Every ``STATUS`` read of every run is checked
       against the bench's own copy. ``scripts/eco_mutants.py`` repeats
       these trials alone (run ``status``) on each mutant
   * - E2
     - A metal-only change to the released layout gives a chip that
       software cannot tell from the one before, because ``ID`` is a
       constant of the register file.
     - low
     - ``ID`` bits 7:0 hold a layout revision, 0x01 in release 1.2, from
       eight tie cells (``u_regs.u_revision.u_bit0`` to ``u_bit7``) that a
       metal-only change can reconnect.
     - bench runs ``axi`` (both), which read ``ID`` in full, and
       ``scripts/eco_mutants.py``, which swaps each tie cell
   * - E3
     - Software that runs with ``CTRL.HOLD`` set, or that is slow to take
       records, learns of a waiting frame only by polling
       ``STATUS.WAITING``. The stream stalls unnoticed between polls, and a
       refusal of one cycle that ends at an odd ``clk`` edge is never
       copied to ``STATUS`` at all.
     - medium
     - ``IRQ_STATUS.WAITING`` and ``IRQ_ENABLE`` bit 2 (release 1.3). The
       bit is set on each rise of the refused-beat flag, at the first edge
       at or after the rise at which the core copies its status, so a
       one-cycle refusal counts too. A register holds the flag for one
       cycle to find a rise in the cycle before that edge. The bit is
       cleared by a write of 1 and by the core reset.
     - bench run ``irq_waiting``: refusals of one to three cycles from odd
       and even edges, with ``irq`` checked in every cycle and
       ``IRQ_STATUS`` read at planned ``ctl_clk`` edges, a clear while the
       frame still waits, clears against a new refusal, ``IRQ_ENABLE``
       written while the bit is set, and each reset. Every ``IRQ_STATUS``
       read of every run is checked against the bench's own copy, and
       ``scripts/eco_mutants.py`` plants ten mutants of the new logic
   * - E4
     - A chip with the new interrupt bit reads the same ``ID`` as release
       1.2, so a driver cannot tell whether ``IRQ_STATUS`` bit 2 exists.
     - low
     - ``ID`` reads 0x5A4B0102 from release 1.3 on. The tie cells of
       revision bits 0 and 1 change value, and no other cell changes.
     - bench runs ``axi`` (both), ``status`` and ``irq_waiting``, which
       read ``ID`` in full, and ``scripts/eco_mutants.py``, which swaps
       each tie cell and restores bits 0 and 1 together to revision 0x01
   * - E5
     - The second chip's firmware loads the reference profiles, ``CENTRE``
       and ``SHIFT`` at boot, and any later write from another master on
       the chip's control bus, for example one that reuses an old
       driver's set-up, changes what the engine aligns against without a
       trace.
     - medium
     - ``LOCK.SETUP`` at 0x034 (release 3.1): set by a write of 1 with byte
       0 strobed, cleared only by the control reset. While set, writes to
       ``CENTRE`` and ``SHIFT`` answer OKAY and change nothing, and
       reference window writes answer SLVERR and write nothing. The offset
       is one that the locked bench neither writes nor reads, and ``CTRL``,
       which the bench writes with 0xFFFFFFFF, does not hold it.
     - bench run ``lock`` of release 3.1's bench (each refused write kind
       with its response and the register or memory read back, reads
       unchanged, each reset alone and both at their minimum length from
       a random start state, the meetings of release 3.1, frames after the
       lock against the model), on the RTL and in gate-level simulation of
       the final netlist; ``scripts/eco_mutants.py --release 3.1`` with 23
       mutants of the lock
   * - E6
     - A chip with the lock reads the same ``ID`` as release 3.0, so a
       driver cannot tell whether ``LOCK`` exists.
     - low
     - ``ID`` reads 0x5A4B0103 in release 3.1. Bit 0's gate input moves
       from the revision's tie-low to the tie-high of bit 1, and no other
       cell changes.
     - the ``ID`` reads of the ``axi``, ``lock`` and ``irq_waiting`` runs
       on release 3.1's RTL and final netlist, equivalence of the final
       netlist, and the mutant that puts bit 0 back on its tie-low

The 125 MHz grade
-----------------

The plan's section on the 125 MHz grade (release 2.0) was reviewed in the
same way, with the requirements and the whole plan as input, for faults
that the move of ``clk`` from 8.51 to 8.0 ns causes in the budgets and at
changes of corner and mode. The plan was changed as stated for G1 to G4.
The same reading recomputed the 256x32 read, the SRAM input setup and
hold, the result outputs, scan shift, the power and the cycle figures at
8.0 ns and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Release 1.3 starts at 55.99% on an outline that the chip holds. A
       synthesis for 8.0 ns that grows the cell area by 3% (553,900
       instead of 537,763 um2, with 1,495,040 um2 of macros) starts at
       about 56.4%, above the high end, with no way to grow the outline.
     - high
     - The grade is synthesized with release 1.3's settings and timing
       repair is left to the layout, so its netlist keeps the area of the
       same RTL synthesized for 8.51 ns within 1%. A grade that needs more
       area goes back to review rather than onto a fuller outline.
     - synthesis area at both periods, and utilization at the floorplan
       with and without the spare groups, beside release 1.3's (run
       record Release 2.0)
   * - G2
     - The plan took release 1.3's worst port path (+0.57 ns) for a
       stream input and gave the stream inputs about +0.06 ns of their
       4.34 ns, with nothing holding the registers' clock arrival. The
       budgets count from the mean arrival, so a stream register clocked
       0.1 ns before the mean, well inside the 0.6 ns skew, fails by
       0.04 ns.
     - medium
     - The stream input registers are placed at their pins by script and
       their clock arrives no earlier than the mean. The worst
       stream-input and result-output paths are taken apart at placement,
       and routing starts only with both positive. Release 1.3's worst
       port path is in fact a control input (``s_axil_awaddr[3]`` to
       ``u_regs.centre_y[4]``), so the plan's table gives each interface
       apart.
     - ``scripts/port_paths.tcl`` at placement (port buffer, wire, logic,
       clock arrival against the mean), and sign-off setup of the port
       paths at the slow corner
   * - G3
     - The crossing budget was stated as one core cycle plus the 0.6 ns
       window, but the window never adds to setup. A ``ctl_clk`` to
       ``clk`` path is launched at the window's late edge and has
       8.0 - 0.6 - 0.26 ns less setup, so a path as slow as release 1.3's
       worst crossing (+1.31 ns at 8.51 ns) keeps about +0.20 ns that way,
       not the +0.80 ns of the other direction.
     - low
     - The plan gives each direction its own budget, and the two are
       reported apart.
     - ``scripts/path_groups.tcl``: margins by path group with the
       crossings split by direction, at the slow and fast corners with
       the window applied
   * - G4
     - Bench runs other than the workload run at the testbench's default
       period of 8.51 ns, so the grade's logs, its virus window and its
       power would be those of 117.5 MHz.
     - low
     - Every bench run of the grade passes ``+period_ns=8.0``, with
       ``ctl_clk`` at twice that and the same 0 to 0.6 ns offset.
     - the grade's design file from ``scripts/grade_design.py``, and the
       bench logs and virus power of its sign-off run

Power recovery of the 125 MHz grade
-----------------------------------

The plan's section on release 2.1 was reviewed in the same way, with the
requirements and the whole plan as input, for the hazards of the power
changes in operation, at errors and changes of mode, and against the
budgets. The plan was changed as stated for P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The correlator's idle gate stops the reference memories while they
       are used. With ``CTRL.HOLD`` set and the engine idle, the gate is
       closed, so reference writes answer OKAY but write nothing, the
       mean pass after the hold is released reads held outputs, and the
       next frame correlates against stale references.
     - high
     - The correlator's gate enable also covers every reference access
       over the control port, the reference-mean pass and every
       frame-start load of correlator registers. The reference SRAMs stay
       on the free clock.
     - ``+test=references`` of the hazard bench in ``tests/power``: a
       reference load, read-back and mean pass with the correlator
       otherwise idle, then a frame checked against the model; the locked
       bench's reference reload runs
   * - P2
     - Collecting beats in the pixel writer sends packed 128-bit plane
       words through the spine in one cycle, the case that R9 counted at
       about 185 nets against about 250 tracks.
     - medium
     - Each store channel collects the beats of its own two planes beside
       them, and only beats cross the spine.
     - global-route congestion of the spine and the channels (run record
       Release 2.1, section Congestion)
   * - P3
     - The new registers have no area bound on the locked outline.
       Release 2.0 starts at 56.39%, and about 270 flops with comparators
       and gates add about half a point, more with a second word register
       per macro.
     - medium
     - Skipped reads take their data from the gated capture registers of
       the whole word, never from a second word register. Starting
       utilization at most 57.0%, and more goes back to review. Whole-word
       collection gave 57.06% with the spare cells, so each channel holds
       one beat and writes half words.
     - floorplan utilization by ``scripts/check_floorplan.py``, with each
       item's area, beside release 2.0's (run record Release 2.1, section
       Area)
   * - P4
     - The locked bench cannot see a lost saving. A skip-valid bit stuck
       at 0 or a gate enable stuck at 1 leaves every port cycle and result
       unchanged, so the bench, the model and equivalence pass while the
       saving is gone.
     - medium
     - The items' own benches count activity against the model: reads per
       bank per pass, writes per plane per frame, and clock edges of each
       gated subtree outside its phases. The record gives each item's
       measured saving beside its estimate.
     - the activity probe and hazard bench in ``tests/power``, which
       sign-off runs as extra benches, each seen to fail on release 2.0's
       RTL and on mutants of the new logic
   * - P5
     - Frames sent back to back stream during pass 1, where the store
       reads and writes, so after the recovery the pass-2 window is no
       longer the store's heaviest load, and a phase average could book
       the writes to the wrong phase.
     - low
     - The IR script's second window is the store's heaviest legal load,
       a frame streaming into one half of the store during pass 1 of the
       frame before it, found in the locked bench's back-pressure run by
       ``scripts/store_window.py``. The phase average books each cycle's
       power, writes included, to the phase of that cycle.
     - static drop of that window at 1.25 times its power, held to both
       limits, and the frame power by phase (run record Release 2.1)

The square derivative
---------------------

The plan's section on release 3.0 was reviewed with the requirements, the
whole plan and the kit's SRAM sizes as input, for faults in the new
floorplan's area, distances, supply and clocking. The outline (508 rows of
3,988 sites, 55.95%, die 1,935.36 um square), the tap spacing and the pin
counts per edge were recomputed without a fault. The plan was changed as
stated for S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A uniform-sheet scaling of release 2.1's drop (0.73 to 0.80% at 1.25
       times) does not bound a concentrated load. The correlator draws
       about 40% of the virus power, and placed 968 um from the nearest
       tap at 3 to 5 times the average density over 500 um it gives 1.4 to
       2.0%, so the lane clock buffers would miss 1.5%.
     - high
     - The correlator lies in the north band under the taps and in the
       strip east of the store. Before a placement is accepted, the grid
       is solved with each unit's virus-window power from release 2.1
       spread over its cells, at 1.25 times, and straps are added where a
       figure comes within 0.3 points of a limit.
     - ``make early-ir`` on every placement (0.660% VDD, 0.430% VSS on the
       accepted one), and sign-off's drop with the clock-cell drop in the
       virus and store windows (run record Release 3.0)
   * - S2
     - East of the spine the band could not take the column SRAM beside a
       reference SRAM (1,119.5 um against 1,034.8 um), and it left about
       494,000 um2 of rows for most of the logic while 725,000 um2 west of
       the spine held little.
     - medium
     - The middle band keeps release 2.1's units, and the reference SRAMs,
       correlator, sequencer and register file go to the north band and
       the strip. Each unit is held to its band in global placement.
     - macro places and band densities of the floorplan record, and the
       placed timing of the datapath's stages (run record Release 3.0)
   * - S3
     - Growing the middle band to about 885 um moves channels X and Y 310
       um apart, and the bank-swap and pixel-select stage grows from about
       1,300 to 1,454 um with no stage to add.
     - medium
     - The middle band keeps release 2.1's height of 604.98 um.
     - ``make placed-timing``: the store-read, pixel-select, frame-select
       and bank-swap stages against release 2.1's at placement and after
       the clock tree (run record Release 3.0)
   * - S4
     - The plan's sentence let the TopMetal1 strap pitch read as the tap
       spacing of 322.56 um, which would leave the strip's rows without a
       strap.
     - low, no fault
     - The plan gives the pitch: the tap spacing over 11, 29.32 um, across
       the whole core.
     - sign-off's grid check

The set-up lock
---------------

The plan's section on release 3.1 was reviewed with the requirements and
the whole plan as input, for faults that the lock and its metal-only
change cause in operation, at resets and mode changes, and against the
budgets. The offset against the bench's probed offsets, the outline and
the cycle figures were recomputed without a fault, as was the 0.11 points
of utilization that one row of release 3.0's outline moves. The plan was
changed as stated for L1 to L3.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The locked bench compares ``ID`` with 0x5A4B0102 after reset and at
       the end of its runs, so with revision 0x03 it fails on release
       3.1's RTL and netlist. Where synthesis has folded the revision bit
       into the read logic, no tie net is left to move.
     - high
     - Release 3.1's bench is the locked bench with its expected ``ID``
       changed and the lock run added, by a patch that changes no other
       line. The stage first finds the one tie cell in the cone of bit 0's
       read data register and checks that it meets the ``ID`` decode.
       Release 3.0's layout shares that tie-low among the seven bits that
       read 0, so the stage moves bit 0's gate input alone.
     - ``eco/release_3_1_tb.patch`` (one line changed, the rest added);
       the bench on release 3.1's RTL and in gate-level simulation of the
       final netlist; sign-off's equivalence; the stage's log line of the
       tie and its decode (run record Release 3.1)
   * - L2
     - The nearest ``ctl_clk`` leaf can be a clock gate's copy: if it is
       enabled by a ``CENTRE`` write, ``SETUP`` is clocked only then, and a
       write of 0x1 to 0x034 never sets the lock. An ungated leaf at its
       load limit slows the crossings that its other sinks launch.
     - medium
     - The stage takes only a leaf whose root is the ``ctl_clk`` port
       through buffers and inverters alone, with room under the fanout
       limit, and reports its slew, the new sink's arrival against the
       register file's mean, and setup and hold of the leaf's sinks
       before and after at both corners.
     - the ``lock`` run in gate-level simulation of the final netlist;
       ``make leaf-report`` and the ``ctl_clk`` clock reports before and
       after (run record Release 3.1)
   * - L3
     - With some chains one flop longer than the others, the nearest chain
       may be a long one and grow to two flops over the shortest. If the
       nearest segment is on ``clk``, the flop adds two changes between
       the trees, which need lockup latches that wiring cannot add, and
       shift-mode hold on the new hops goes unchecked.
     - medium
     - The flop goes between two ``ctl_clk`` flops of a chain. Only chain
       2 holds ``ctl_clk`` flops and it is one of the long chains, so core
       flops then pass along the cheapest path to a short chain, which
       makes no new change between the trees; shift-mode hold on the new
       hops is met by wiring alone.
     - the final netlist's chain lengths and the scan shift through every
       chain; sign-off's hold in the shift mode at the fast corner, and
       the stage's timing of the touched scan inputs (run record Release
       3.1)
