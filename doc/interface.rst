Zelkova-RAE interface
=====================

Zelkova-RAE measures the rotation and translation of a 128 x 128, 8-bit
wafer-edge image against a stored reference. Images arrive on an AXI4-Stream
port, software loads the reference profiles and reads status over an
AXI4-Lite port, and each frame produces one 64-bit result record. This
document specifies everything that can be seen at the ports and in the
registers of release 3.1, and states where earlier releases differ. The
algorithm and its number formats are given in the Zelkova-RAE plan, section
Algorithm.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk``
     - in
     - core clock, 117.5 MHz (8.51 ns) in releases 1.x, 125 MHz (8.0 ns)
       in releases 2.0 and later
   * - ``rst_n``
     - in
     - core reset, active low
   * - ``ctl_clk``
     - in
     - control clock, divided from ``clk`` by two: 58.75 MHz (17.02 ns) in
       releases 1.x, 62.5 MHz (16.0 ns) in releases 2.0 and later
   * - ``ctl_rst_n``
     - in
     - control reset, active low

Every rising edge of ``ctl_clk`` follows a rising edge of ``clk``, every
other one, by 0 to 0.6 ns at the block's pins, at every corner. The chip must
guarantee this window. The two clocks are synchronous, and there is no
asynchronous crossing inside the block. Edges are numbered so that ``ctl_clk``
edge j follows ``clk`` edge 2j - 1. The even ``clk`` edges 2j, mid-way
between two ``ctl_clk`` edges, are the edges at which the core takes control
events and changes what the control domain reads.

Both resets are synchronized in their own domain. Assertion and release both
pass through a two-stage synchronizer, so no functional flop, crossing
register or SRAM input is cleared directly from a pin. Outside ``test_mode``
a reset takes effect at the edge after the first edge of its clock that
samples its pin low, and its synchronizer releases at the edge after the
first edge that samples the pin high. The domain's flops run again from the
edge after the release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - effect
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the pixel writer (a partial frame is dropped, both frame
       buffers become free and the next frame goes to buffer 0), the
       sequencer (a frame in progress is
       abandoned), the result register (``res_valid`` falls), the interrupt
       status, the frame and error counters and the reference means. SRAM
       contents, including the reference profiles, are kept. The beats of
       a dropped frame stay in its buffer, except that those accepted at
       the edge at which the reset takes effect and at the edge before it
       may be missing. The control registers are not touched.
   * - ``ctl_rst_n``
     - 8 ``ctl_clk`` cycles
     - clears the AXI4-Lite slave and every control register to its reset
       value, which sets ``CTRL.HOLD`` and clears ``LOCK.SETUP``. A frame in
       progress in the core completes with the configuration copied at its
       start, and no later frame is started until software clears
       ``CTRL.HOLD``. A pending
       interrupt clear is lost.

While ``rst_n`` is in effect, ``s_axis_tready``, ``res_valid`` and ``irq``
are low, and every control access to a core resource (the registers marked
*core* below and the three memory windows) is answered with SLVERR and has no
effect. An access to a core resource that is outstanding when the core reset
takes effect is completed with SLVERR, and any response that the core would
have returned is discarded. A write answered that way may or may not have
taken effect. An answer registered at the ``ctl_clk`` edge that follows the
``clk`` edge at which the core reset takes effect stands. The core takes a
window access at ``clk`` edge 2j and its answer is registered at ``ctl_clk``
edge j + 2, which follows ``clk`` edge 2j + 3, so a core reset that takes
effect at edge 2j + 1 or 2j + 2 gives SLVERR, and one that takes effect at
edge 2j + 3 leaves the answer OKAY, with the write done or the read data
right.

While ``ctl_rst_n`` is in effect, every AXI4-Lite output is low. The core
ignores the control domain until it has seen two ``ctl_clk`` phases after
the control reset ends.

After the control reset, an access that the master holds valid from the
release is accepted at the second ``ctl_clk`` edge after the release. The
core reset does not stop the control port. After ``rst_n`` ends, an access
to a core resource is answered with
SLVERR until ``STATUS.CORE_RESET`` reads 0, which is at most 6 ``clk`` cycles
after the core synchronizer releases. ``s_axis_tready`` rises in the second
``clk`` cycle after the synchronizer releases. A control reset during a
window access loses the response, and a write so interrupted may or may not
have taken effect.

Modes
-----

In the functional mode ``scan_en`` and ``test_mode`` are 0. In scan shift
mode both are 1, and ``clk`` and ``ctl_clk`` carry the 25 MHz scan clock.
``test_mode`` bypasses the reset synchronizers so that every flop is
controllable from ``rst_n`` and ``ctl_rst_n``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - description
   * - ``s_axis_tdata``
     - 32
     - in
     - ``clk``
     - four pixels, pixel x in bits 7:0 and pixel x+3 in bits 31:24
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - beat valid
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - last beat of a line
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - first beat of a frame
   * - ``res_data``
     - 64
     - out
     - ``clk``
     - result record
   * - ``res_valid``
     - 1
     - out
     - ``clk``
     - record valid
   * - ``res_ready``
     - 1
     - in
     - ``clk``
     - record taken when high together with ``res_valid``
   * - ``irq``
     - 1
     - out
     - ``clk``
     - interrupt, active high, level
   * - ``s_axil_awaddr``
     - 12
     - in
     - ``ctl_clk``
     - write address (byte address, bits 1:0 ignored)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - 1
     - in, out
     - ``ctl_clk``
     - write address handshake
   * - ``s_axil_wdata``
     - 32
     - in
     - ``ctl_clk``
     - write data
   * - ``s_axil_wstrb``
     - 4
     - in
     - ``ctl_clk``
     - byte strobes
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - 1
     - in, out
     - ``ctl_clk``
     - write data handshake
   * - ``s_axil_bresp``
     - 2
     - out
     - ``ctl_clk``
     - write response, OKAY (00) or SLVERR (10)
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - 1
     - out, in
     - ``ctl_clk``
     - write response handshake
   * - ``s_axil_araddr``
     - 12
     - in
     - ``ctl_clk``
     - read address (byte address, bits 1:0 ignored)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - 1
     - in, out
     - ``ctl_clk``
     - read address handshake
   * - ``s_axil_rdata``
     - 32
     - out
     - ``ctl_clk``
     - read data
   * - ``s_axil_rresp``
     - 2
     - out
     - ``ctl_clk``
     - read response, OKAY (00) or SLVERR (10)
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - 1
     - out, in
     - ``ctl_clk``
     - read data handshake
   * - ``scan_en``
     - 1
     - in
     - scan clock
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - static
     - reset synchronizer bypass
   * - ``scan_in``
     - 8
     - in
     - scan clock
     - scan chain inputs
   * - ``scan_out``
     - 8
     - out
     - scan clock
     - scan chain outputs, low in the functional mode until the chains
       are stitched

Pixel stream
------------

A frame is 128 lines of 32 beats. Beat b of line y carries pixels x = 4b to
4b + 3 of that line. ``s_axis_tuser`` marks the first beat of a frame and
``s_axis_tlast`` the last beat of each line.

The writer is idle after reset and after each frame. While idle it accepts
and discards every beat until one with ``s_axis_tuser`` set, which becomes
beat 0 of line 0. A line ends with the first beat that has ``s_axis_tlast``
set. Beats of a line past its 32nd are accepted and discarded. The frame ends
with the beat that ends line 127, which is the frame's last beat. A frame
that lacks a line end stays incomplete until further lines complete it or the
next ``s_axis_tuser`` restarts it.

Stream errors are handled as follows. Each one sets ``IRQ_STATUS.STREAM``
and the record's error flag, and counts once in ``ERR_COUNT``: a short line
at its ``s_axis_tlast``, a long line at its 33rd beat, and a restart at its
``s_axis_tuser``. The two pieces of a line split by an extra
``s_axis_tlast`` count as two short lines. At most one error counts on a
beat, so a restart that also ends line 0 counts once. Beats discarded while
the writer is idle are not errors.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - short line (``s_axis_tlast`` before the 32nd beat, an extra
       ``s_axis_tlast``)
     - the line ends there; its missing pixels keep the buffer's old
       contents, and the next beat starts the next line
   * - long line (no ``s_axis_tlast`` on the 32nd beat, a missing
       ``s_axis_tlast``)
     - beats past the 32nd are discarded up to and including the one with
       ``s_axis_tlast``
   * - ``s_axis_tuser`` after beat 0 of line 0
     - this beat becomes beat 0 of line 0 of a new frame in the same buffer,
       even on a beat that a long line would discard. Pixels written before
       the restart stay in the buffer, and the new frame's record has its
       error flag set

The writer fills the free one of two frame buffers while the engine
processes the other. It keeps ``s_axis_tready`` high except on a frame's last
beat: there ``s_axis_tready`` is low until the engine can take the frame,
which is when the engine is idle, ``CTRL.HOLD`` is clear, the reference means
are valid and the result register can take a record. ``s_axis_tready`` is
formed from registered state and ``s_axis_tlast`` only, and never depends on
``s_axis_tvalid``. While line 127 is being received, every beat with
``s_axis_tlast`` waits the same way, including one that restarts the frame.
A frame starts processing in the cycle its last beat is accepted, however
closely frames follow each other. No complete frame is ever queued. While
``CTRL.HOLD`` is set the stream stalls on the first waiting frame's last
beat, so software must clear ``CTRL.HOLD`` without waiting for the frame
transfer to finish.

Result record
-------------

The record is held on ``res_data`` with ``res_valid`` high until
``res_ready`` is high. Counted from the ``clk`` edge that accepts the frame's
last beat to the first edge that samples ``res_valid`` high, the latency is
41,649 cycles for a last beat accepted at an even edge and 41,650 for one
accepted at an odd edge, because ``res_valid`` rises only at even edges.
While the record waits, the engine cannot finish the next frame, and that
frame's last beat stalls the stream.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``ROT``
     - rotation of the image against the reference about the centre, in
       steps of 360/256 degrees, positive from +x toward +y (clockwise as
       displayed with line 0 at the top)
   * - 15:8
     - ``TX``
     - translation in x, in pixels, two's complement, -32 to 32, as seen
       after derotation, estimated as the Zelkova-RAE plan gives under
       Translational correlation
   * - 23:16
     - ``TY``
     - translation in y, in pixels, two's complement, -32 to 32, estimated
       as ``TX`` is
   * - 27:24
     - ``SEQ``
     - frame number modulo 16, counted from 0 after ``rst_n``
   * - 28
     - ``ERR``
     - a stream error occurred in this frame
   * - 31:29
     -
     - 0
   * - 63:32
     - ``PEAK``
     - angular correlation peak, bits 39:8 of the signed 40-bit sum

Registers
---------

Every register is 32 bits wide and is written with the byte strobes that
``s_axil_wstrb`` gives. Reads of bits that are not listed return 0. The
*core* registers are kept in the core domain and are subject to the core
reset rules above.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x5A4B0103
     - 31:8 block identifier, 0x5A4B01; 7:0 layout revision, 0x03 in
       release 3.1 (the whole register reads 0x5A4B0102 in releases 1.3,
       2.0, 2.1 and 3.0, 0x5A4B0101 in release 1.2, and 0x5A4B0100 in
       releases 1.0 and 1.1)
   * - 0x004
     - ``CTRL``
     - read, write
     - 0x00000001
     - 0 ``HOLD``: no frame is started while set; 1 ``PROFSEL``: selects
       the profile window's content
   * - 0x008
     - ``STATUS``
     - read
     -
     - 0 ``BUSY``: a frame is in progress, from the cycle after its last
       beat is accepted; 1 ``READY``: the memory windows
       are open (``HOLD`` set, engine idle, no frame being taken, no
       reference sums running, core out of reset); 2
       ``CORE_RESET``: the core reset is in effect; 3 ``MEANS``: the
       reference means are valid, which is never the case while ``HOLD`` is
       set; 4 ``RESULT``: ``res_valid`` is high; 5 ``WAITING``: a frame's
       last beat is refused (release 1.2, reads 0 in earlier releases)
   * - 0x00C
     - ``IRQ_STATUS``
     - read, write 1 to clear, core
     - 0
     - 0 ``DONE``: a record was presented; 1 ``STREAM``: a stream error;
       2 ``WAITING``: a frame's last beat was refused (release 1.3, reads
       0 in earlier releases)
   * - 0x010
     - ``IRQ_ENABLE``
     - read, write
     - 0
     - 0 ``DONE``, 1 ``STREAM``, 2 ``WAITING`` (release 1.3, reads 0 in
       earlier releases)
   * - 0x014
     - ``CENTRE``
     - read, write
     - 0x40004000
     - 15:0 ``CX``, 31:16 ``CY``: centre of rotation, unsigned, 8
       fractional bits, in pixels
   * - 0x018
     - ``SHIFT``
     - read, write
     - 0
     - 4:0 ``ANG``: right shift of the angular profiles; 12:8 ``XY``: right
       shift of the row and column projections
   * - 0x01C
     - ``FRAME_COUNT``
     - read, core
     - 0
     - records presented since ``rst_n``
   * - 0x020
     - ``RESULT_LO``
     - read, core
     - 0
     - bits 31:0 of the last record presented
   * - 0x024
     - ``RESULT_HI``
     - read, core
     - 0
     - bits 63:32 of the last record presented
   * - 0x028
     - ``ERR_COUNT``
     - read, core
     - 0
     - stream errors since ``rst_n``, saturating at 0xFFFFFFFF
   * - 0x034
     - ``LOCK``
     - read, write 1 to set
     - 0
     - 0 ``SETUP``: ``CENTRE``, ``SHIFT`` and the reference windows are
       locked against writes (release 3.1, reads 0 and ignores writes in
       earlier releases)
   * - 0x400 to 0x7FC
     - ``REF_ANG``
     - read, write, core, window
     -
     - reference angular profile, word j at 0x400 + 4j
   * - 0x800 to 0xBFC
     - ``REF_XY``
     - read, write, core, window
     -
     - reference projections: words 0 to 127 the row projection, 128 to
       255 the column projection
   * - 0xC00 to 0xFFC
     - ``PROFILE``
     - read, core, window
     -
     - the last frame's profiles, undefined after a core reset that
       abandons a frame, until the next record. With ``PROFSEL`` clear, the
       angular profile. With ``PROFSEL`` set, words 0 to 127 hold the row
       projection and words 128 to 255 the column projection

Addresses 0x02C, 0x030 and 0x038 to 0x3FC read 0 and ignore writes, with an
OKAY response, as do writes to the read-only registers. Single-bit fields take byte 0 of the
write, and ``SHIFT`` takes bytes 0 and 1. ``STATUS`` is a control register
and stays readable during the core reset. The core registers change only at
the even ``clk`` edges, except that the core reset clears them as it takes
effect. A stream error on a beat accepted at ``clk`` edge E
sets ``IRQ_STATUS.STREAM`` and counts in ``ERR_COUNT`` at the first even edge
after E (E + 1 or E + 2), and a record rises on ``res_valid`` only at an even
edge. While the control reset is in effect both happen at any edge.
Reference and profile values are 32-bit two's complement.

Each bit of the layout revision in ``ID`` is driven by a tie cell of its own
in the synthesized netlist (``u_regs.u_revision.u_bit0`` to ``u_bit7``), so
that a metal-only change can set a new revision without touching the base
layers. The layout of release 3.0 keeps one tie-low for the seven bits that
read 0 and one tie-high for bit 1, each renamed after a gate that it drives,
and release 3.1 moves the gate input of bit 0 from the tie-low to the
tie-high. Releases 2.0, 2.1 and 3.0 read the same
value as release 1.3, so a chip tells them apart by its own part number.
Release 3.1, the set-up lock on release 3.0's layout, reads 0x03. A later
change to any layout takes the next revision value that no release has
used.

``LOCK.SETUP`` (release 3.1) lets the firmware fix the set-up that it loads
at boot, so that no later write from another master on the chip's control
bus changes what the engine aligns against. A write accepted at ``ctl_clk``
edge j with ``s_axil_wstrb[0]`` and ``s_axil_wdata[0]`` both set sets the
bit at that edge. A write of 0, a write without byte 0 and the core reset
leave it as it is, and only the control reset clears it, at the edge at which
the reset takes effect. Every write to ``LOCK`` is answered with OKAY. While
the bit is set:

- a write to ``CENTRE`` or ``SHIFT`` is answered with OKAY and changes
  nothing, as a write to a read-only register is;
- a write to ``REF_ANG`` or ``REF_XY`` is answered with SLVERR and writes
  nothing, as a window write outside ``STATUS.READY`` is.

Reads of every register and window, writes to ``CTRL``, ``IRQ_STATUS`` and
``IRQ_ENABLE``, and frame processing are unchanged, so a frame uses the
``CENTRE`` and ``SHIFT`` values that were held when the bit was set. Because
the slave serves one access at a time and a write's response must be taken
before the next access is accepted, every write accepted after a write that
sets the bit sees it set.

``STATUS.WAITING`` shows that the stream is stalled on a frame's last beat.
The pixel writer flags every ``clk`` cycle in which ``s_axis_tvalid`` and
``s_axis_tlast`` are high and ``s_axis_tready`` is low while line 127 is
being received, which includes a restart that carries ``s_axis_tlast``. The
core copies the flag at every even edge 2j from the cycle that ends at that
edge. The copy, and so the bit, therefore changes in the ``clk`` cycle that
begins at edge 2j. ``BUSY``, ``READY``, ``MEANS`` and ``RESULT`` are copied
at the same edges as ``WAITING``. A register read returns the value held at
the ``ctl_clk`` edge at which its address is accepted, so a ``STATUS`` read
accepted at ``ctl_clk`` edge j + 1 is the first to show the copy taken at
edge 2j. ``WAITING`` rises after the
first even edge at which the last beat was refused in the cycle that ends
there, and falls after the first even edge at which it was not (the beat was
accepted, ``s_axis_tvalid`` fell, or the core reset acted). The core reset
clears the bit as it takes effect, and the bit stays 0 until the first copy
after the reset, which is taken at the edge at which ``STATUS.CORE_RESET``
falls. While the control reset is in effect the copy is taken at every
``clk`` edge, which no read can observe.

``IRQ_STATUS.WAITING`` (release 1.3) lets software learn of a refused last
beat without polling ``STATUS``. It is set when the flag that
``STATUS.WAITING`` copies rises. At each edge at which the copy is taken, the
bit is set if the flag rose in the cycle that ends at that edge or in the one
before. A refusal whose first cycle ends at ``clk`` edge e therefore sets the
bit at edge e when e is even and at edge e + 1 when e is odd. This holds for a
refusal of a single cycle as well, which ``STATUS`` may never show. A read
accepted at ``ctl_clk`` edge j + 1 is the first to show a bit set at edge 2j,
so a refusal from edge e shows from ``ctl_clk`` edge (e + 3) / 2 on, rounded
down, as for ``STATUS.WAITING``. While the control reset is in effect the bit
can be set one edge earlier, at edge e itself, which no read can observe.

Only a rise of the flag sets the bit. A last beat that is still refused after
a clear leaves the bit clear, and a beat that is withdrawn (``s_axis_tvalid``
low for one cycle or more) and offered again sets it again. A write of 1 to
bit 2 accepted at ``ctl_clk`` edge j clears the bit at ``clk`` edge 2j,
unless the same edge sets it. The core reset clears the bit as it takes
effect, and the bit is not set again before a new frame reaches line 127,
because the reset drops the partial frame.

The memory windows are open only while ``STATUS.READY`` is set. An access to
a window at any other time, a write to ``PROFILE``, or a window write whose
strobes are not all set is answered with SLVERR and changes nothing. A window
access whose address is accepted at ``ctl_clk`` edge j is taken by the core
at ``clk`` edge 2j. The reference means are summed from the reference
memories whenever the engine is released: after ``CTRL.HOLD`` is cleared, and
after every core reset while ``CTRL.HOLD`` is clear. Frames wait until the
sums are complete. Sums started at ``clk`` edge s occupy the correlator for
the 261 cycles up to edge s + 261, and a frame whose last beat waits only on
them is accepted at edge s + 263. A write that clears ``CTRL.HOLD`` at
``ctl_clk`` edge j starts them at edge 2j, or, while a frame is in progress,
at the edge after its record is presented. After a core reset they start at
the third edge after the core synchronizer releases. Sums that are running
when ``HOLD`` is set run to their end, and count if ``HOLD`` is clear in the
cycle in which they end. A clear while they run starts none.

Control accesses
----------------

The slave serves one access at a time. A write needs both
``s_axil_awvalid`` and ``s_axil_wvalid``; ``s_axil_awready`` and
``s_axil_wready`` rise together for one cycle. A read raises
``s_axil_arready`` for one cycle. The slave chooses at a ``ctl_clk`` edge at
which it is idle. A write whose two valids are high in the cycle that ends
there goes before a read, and a read whose ``s_axil_arready`` has risen goes
before any later write. The response stays valid until it
is taken. A register access responds in the cycle after the address is
accepted. A window access responds within 8 ``ctl_clk`` cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a reference write against an engine read
     - cannot meet: the windows are closed while the engine runs, and the
       write is answered with SLVERR
   * - a write that sets ``CTRL.HOLD`` while a frame starts
     - the frame that started runs to its end, and no later frame starts.
       ``HOLD`` stops every frame whose last beat comes one ``ctl_clk``
       cycle or more after the write's response; a last beat accepted
       earlier may still start its frame
   * - a write to ``CENTRE`` or ``SHIFT`` in a frame's first cycle
     - the frame uses the values held by the register at the ``clk`` edge at
       which its last beat is accepted. A write whose ``ctl_clk`` edge comes
       later takes effect from the next frame
   * - a W1C of ``IRQ_STATUS`` against a new interrupt of the same bit in
       the same ``clk`` cycle
     - the bit stays set
   * - a stream beat against a frame hand-over
     - the last beat is held until the engine takes the frame; the first
       beat of the next frame goes into the other buffer in the following
       cycle
   * - a record waiting on ``res_ready`` while the next frame arrives
     - the engine takes no frame while the result register is full, so the
       next frame's last beat stalls the stream until the record is taken
   * - ``s_axis_tuser`` and ``s_axis_tlast`` on the same beat
     - the beat starts a new frame and ends its line 0, which is short
   * - a write and a read pending in the same ``ctl_clk`` cycle
     - at an edge at which the slave is idle, the write is chosen. Once
       ``s_axil_arready`` has risen, the read is served first, even if the
       write's valids rise in the next cycle, in which both are pending
   * - a ``STATUS`` read against the acceptance of a waiting last beat
       (release 1.2)
     - a read accepted at a ``ctl_clk`` edge that follows the accepting
       ``clk`` edge or an earlier ``clk`` edge returns ``WAITING`` 1, and a
       read accepted at any later ``ctl_clk`` edge returns 0
   * - a ``STATUS`` read against a core reset while a last beat waits
       (release 1.2)
     - the reset clears ``WAITING`` in the cycle in which it sets
       ``CORE_RESET``. A read returns ``WAITING`` 1 and ``CORE_RESET`` 0
       before that cycle, and ``WAITING`` 0 and ``CORE_RESET`` 1 after it.
       A read accepted at the ``ctl_clk`` edge that follows the ``clk`` edge
       at which the reset takes effect may return either pair. The reset
       drops the partial frame, the idle writer accepts and discards the
       waiting beat once the reset ends, and ``WAITING`` stays 0
   * - a ``STATUS`` read against a write that clears ``CTRL.HOLD`` while a
       last beat waits (release 1.2)
     - ``WAITING`` stays 1 while the reference means are summed, and falls
       as for any accepted last beat when the engine takes the frame, as
       soon as the sums are complete
   * - a W1C of ``IRQ_STATUS.WAITING`` against a new refusal of a last
       beat in the same ``clk`` cycle (release 1.3)
     - the bit stays set, and ``irq`` stays high if the bit is enabled.
       For a clear accepted at ``ctl_clk`` edge j, a refusal from edge
       2j - 1 or 2j sets the bit at edge 2j, where the clear acts. A
       refusal from an earlier edge is cleared, and one from edge 2j + 1
       or 2j + 2 sets the bit again at edge 2j + 2
   * - a last beat offered while the core reset is in effect, or in the
       first cycle after it ends (release 1.3)
     - cannot meet: the reset drops the partial frame, so the beat is not
       a frame's last beat and is not flagged. ``IRQ_STATUS.WAITING`` is
       cleared as the reset takes effect and stays 0, as does
       ``STATUS.WAITING``. The idle writer accepts the beat and discards
       it once ``s_axis_tready`` rises, in the second ``clk`` cycle after
       the synchronizer releases
   * - a write to ``IRQ_ENABLE`` bit 2 while ``IRQ_STATUS.WAITING`` is set
       (release 1.3)
     - ``irq`` rises with a write of 1 and falls with a write of 0, at the
       ``clk`` edge given under Interrupt. ``IRQ_STATUS`` does not change
   * - a control reset while ``IRQ_STATUS.WAITING`` is set (release 1.3)
     - the bit is kept, because ``IRQ_STATUS`` is a core register, and a
       refusal that starts during the control reset sets it as usual.
       ``IRQ_ENABLE`` is cleared, so ``irq`` falls as given under
       Interrupt and stays low until software sets ``IRQ_ENABLE`` bit 2
       again
   * - a write that sets ``LOCK.SETUP`` while a window write is outstanding
       (release 3.1)
     - cannot meet: the slave takes the ``LOCK`` write only after the window
       write's response has been taken, so the window write completes as
       it would without the lock, and the lock is set at the edge at which
       its own write is accepted
   * - a window write accepted after a write that sets ``LOCK.SETUP``
       (release 3.1)
     - the window write is answered with SLVERR and writes nothing, however
       soon it follows the ``LOCK`` write's response
   * - a write to ``CENTRE`` or ``SHIFT`` accepted in the first cycle in
       which the slave can take an access after a write that sets
       ``LOCK.SETUP`` (release 3.1)
     - the write is answered with OKAY and the register keeps its value
   * - a control reset while ``LOCK.SETUP`` is set (release 3.1)
     - the reset clears the bit with every other control register, so
       ``CENTRE`` and ``SHIFT`` return to their reset values and the first
       write accepted after the reset takes effect. An
       access outstanding when the reset takes effect loses its response,
       as for any control reset
   * - a core reset while ``LOCK.SETUP`` is set (release 3.1)
     - the bit stays set and ``CENTRE`` and ``SHIFT`` keep their values.
       Window writes are answered with SLVERR during the reset, as every
       access to a core resource is, and after it because of the lock

Interrupt
---------

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``. It is registered in the core domain, one cycle after the
status bit. A write to ``IRQ_ENABLE`` accepted at ``ctl_clk`` edge j acts on
``irq`` at ``clk`` edge 2j, and the control reset clears ``IRQ_ENABLE``, so
``irq`` falls at the ``clk`` edge that follows the ``ctl_clk`` edge at which
the reset takes effect. ``irq`` is low during the core reset.

Bit 2, ``WAITING`` (release 1.3), raises ``irq`` when a frame's last beat is
refused, which is the case while ``CTRL.HOLD`` is set or while a record waits
on ``res_ready``. Software clears the bit and, before it clears ``CTRL.HOLD``
or takes the record, can read ``STATUS.WAITING`` to see whether the beat
still waits. The bit is not set again for the same refusal.
