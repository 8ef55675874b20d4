package rae_activity_pkg;

  localparam int UNITS = 4;
  localparam int UNIT_RESAMPLER = 0;
  localparam int UNIT_CORRELATOR = 1;
  localparam int UNIT_GATHER = 2;
  localparam int UNIT_INTERP = 3;

  // store macros by frame and plane
  int unsigned reads [2][4];
  int unsigned writes [2][4];
  int unsigned macros [2][4];
  int unsigned unknown_macros = 0;

  // root clock gates by unit
  int unsigned gates [UNITS];
  int unsigned edges [UNITS];

  // pass state for a bench that times its stimulus to a pass
  int unsigned pass_now = 0;
  int unsigned pass_cycles = 0;
  int unsigned passes_closed = 0;
  int unsigned failures = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic string unit_name(input int unit);
    case (unit)
      UNIT_RESAMPLER: return "resampler";
      UNIT_CORRELATOR: return "correlator";
      UNIT_GATHER: return "gather";
      default: return "interpolator";
    endcase
  endfunction

  function automatic int unsigned total_writes();
    int unsigned sum = 0;
    for (int f = 0; f < 2; f++)
      for (int p = 0; p < 4; p++)
        sum += writes[f][p];
    return sum;
  endfunction

endpackage

// the probes find their macro or unit by instance name, because the mutant
// runs flatten the design and keep no module boundaries
module rae_store_probe (
  input wire       A_CLK,
  input wire       A_MEN,
  input wire       A_WEN,
  input wire       A_REN,
  input wire [8:0] A_ADDR
);

  int frame = -1;
  int plane = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int f = 0; f < 2; f++)
      for (int p = 0; p < 4; p++)
        if (rae_activity_pkg::contains(path, $sformatf("f%0d_p%0d", f, p))) begin
          frame = f;
          plane = p;
        end
    if (frame < 0 && rae_activity_pkg::contains(path, "u_store"))
      rae_activity_pkg::unknown_macros++;
    else if (frame >= 0)
      rae_activity_pkg::macros[frame][plane]++;
  end

  // a write with the read enable also set writes through and counts as a write
  always @(posedge A_CLK)
    if (frame >= 0 && A_MEN === 1'b1) begin
      if (A_WEN === 1'b1)
        rae_activity_pkg::writes[frame][plane]++;
      else if (A_REN === 1'b1)
        rae_activity_pkg::reads[frame][plane]++;
    end

endmodule

// lane gates of the correlator are not its root gate
module rae_unit_gate_probe (
  input wire GCLK
);

  int unit = -1;

  initial begin
    string path;
    path = $sformatf("%m");
    if (rae_activity_pkg::contains(path, "u_resampler"))
      unit = rae_activity_pkg::UNIT_RESAMPLER;
    else if (rae_activity_pkg::contains(path, "gather"))
      unit = rae_activity_pkg::UNIT_GATHER;
    else if (rae_activity_pkg::contains(path, "interp"))
      unit = rae_activity_pkg::UNIT_INTERP;
    else if (rae_activity_pkg::contains(path, "corr") && !rae_activity_pkg::contains(path, "g_lane")
             && !rae_activity_pkg::contains(path, "u_mac"))
      unit = rae_activity_pkg::UNIT_CORRELATOR;
    if (unit >= 0)
      rae_activity_pkg::gates[unit]++;
  end

  always @(posedge GCLK)
    if (unit >= 0)
      rae_activity_pkg::edges[unit]++;

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist rae_store_probe u_store_probe (
  .A_CLK  (A_CLK),
  .A_MEN  (A_MEN),
  .A_WEN  (A_WEN),
  .A_REN  (A_REN),
  .A_ADDR (A_ADDR)
);

bind sg13g2_slgcp_1 rae_unit_gate_probe u_unit_gate_probe (.GCLK(GCLK));

module rae_activity_check (
  input logic        clk,
  input logic        rst_n,
  input logic        ctl_clk,
  input logic        ctl_rst_n,
  input logic        scan_en,
  input logic        s_axis_tvalid,
  input logic        s_axis_tready,
  input logic        s_axis_tlast,
  input logic        s_axis_tuser,
  input logic [63:0] res_data,
  input logic        res_valid,
  input logic [11:0] s_axil_awaddr,
  input logic        s_axil_awvalid,
  input logic        s_axil_awready,
  input logic [31:0] s_axil_wdata,
  input logic [3:0]  s_axil_wstrb,
  input logic        s_axil_wvalid,
  input logic        s_axil_wready,
  input logic [11:0] s_axil_araddr,
  input logic        s_axil_arvalid,
  input logic        s_axil_arready
);

  import rae_activity_pkg::*;

  localparam int CENTRES = 16;
  localparam int CENTRE_WORDS = 1 + 4 + 256 * 4;
  localparam int PLANE_WRITES = 128 / 2 * 32 / 2;

  // reads trail the resampler's clock by the gather's issue stages, writes
  // trail the accepted beat by the writer's and the store's registers
  localparam int READ_LAG = 8;
  localparam int WRITE_LAG = 4;
  localparam int POINT_LAG = 16;

  // correlator edges outside the correlations, in cycles of this check. An
  // access at ctl_clk edge j is seen in the cycle after clk edge 2j - 1 and
  // taken by the core at edge 2j, so its edge comes two cycles after it is
  // seen, and a read has one more for its data. A mean pass started at an
  // edge gives the 261 edges that follow it. A record is seen one cycle
  // after res_valid rises. A core reset stops the gate after its second
  // edge, and once it ends the bridge takes three cycles to find the
  // control phase.
  localparam int ACCESS_EDGE = 2;
  localparam int MEANS_EDGE = 2;
  localparam int MEANS_EDGES = 261;
  localparam int PHASE_CYCLES = 3;
  localparam int RESET_EDGES = 1;
  localparam int REPORT_LIMIT = 8;

  logic [31:0] table_words [CENTRES * CENTRE_WORDS + 1];
  int          centres;

  int unsigned cycle = 0;
  int unsigned reported = 0;
  int unsigned frames_checked = 0;
  int unsigned writes_checked = 0;

  // control port shadow
  logic [31:0] centre = 32'h4000_4000;
  bit          hold = 1;

  // correlator edges allowed outside the correlations
  int unsigned access_first = 0;
  int unsigned access_last = 0;
  string       access_kind = "";
  int unsigned means_first = 0;
  int unsigned means_last = 0;
  string       means_kind = "";
  bit          means_due = 1;
  bit          engine_busy = 0;

  // events from the clock edges, taken at the next falling clk edge
  bit beat_event = 0;
  bit beat_user = 0;
  bit beat_last = 0;
  bit record_event = 0;
  logic [7:0] record_rot;
  bit record_valid_seen = 0;
  bit window_write_event = 0;
  bit window_read_event = 0;
  bit reset_at_edge = 0;
  bit scan_at_edge = 0;

  // pass tracking
  int unsigned seen [UNITS];
  int unsigned reads_seen [2][4];
  int unsigned writes_seen [2][4];
  bit          running = 0;
  int unsigned pass = 0;
  bit          pass_open = 0;
  int unsigned burst_start = 0;
  int unsigned burst_end = 0;
  bit          pass_scanned [3];
  int unsigned pass_reads [3][2][4];
  bit          passes_done = 0;
  logic [31:0] frame_centre;
  int unsigned pass_edges [UNITS];

  // stream frame tracking
  bit          in_reset = 0;
  int unsigned reset_start = 0;
  int unsigned reset_end = 0;
  bit          frame_active = 0;
  bit          frame_clean = 0;
  int unsigned line = 0;
  int unsigned beat = 0;
  int unsigned frame_writes [2][4];
  bit          write_check_due = 0;
  int unsigned write_check_cycle = 0;
  bit          quiet_idle = 0;

  function automatic void fail(input string what);
    failures++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $error("activity: %s at cycle %0d", what, cycle);
    end
  endfunction

  initial begin
    string path;
    if (!$value$plusargs("activity_table=%s", path))
      path = "tests/cases/store_reads.tab";
    for (int i = 0; i < $size(table_words); i++)
      table_words[i] = '0;
    $readmemh(path, table_words);
    centres = int'(table_words[0]);
    if (centres == 0 || centres > CENTRES || table_words[centres * CENTRE_WORDS] == 0) begin
      $error("activity: read table %s missing or unreadable", path);
      failures++;
      centres = 0;
    end
    #1;
    for (int f = 0; f < 2; f++)
      for (int p = 0; p < 4; p++)
        if (macros[f][p] != 1)
          fail($sformatf("%0d store macros matched frame %0d plane %0d, expected 1", macros[f][p], f, p));
    if (unknown_macros != 0)
      fail($sformatf("%0d store macros with no frame and plane in their name", unknown_macros));
    if (gates[UNIT_RESAMPLER] != 1)
      fail($sformatf("%0d clock gates matched the resampler, expected 1", gates[UNIT_RESAMPLER]));
    for (int unit = UNIT_CORRELATOR; unit < UNITS; unit++)
      if (gates[unit] == 0)
        fail($sformatf("no clock gate of the %s was found", unit_name(unit)));
  end

  function automatic int centre_slot(input logic [31:0] word);
    for (int c = 0; c < centres; c++)
      if (table_words[1 + c * CENTRE_WORDS] === word)
        return 1 + c * CENTRE_WORDS;
    return -1;
  endfunction

  // port events
  always @(posedge clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      beat_event = 1;
      beat_user = s_axis_tuser;
      beat_last = s_axis_tlast;
    end
    if (res_valid === 1'b1 && !record_valid_seen) begin
      record_event = 1;
      record_rot = res_data[7:0];
    end
    record_valid_seen = res_valid === 1'b1;
    reset_at_edge = rst_n !== 1'b1;
    scan_at_edge = scan_en !== 1'b0;
  end

  always @(posedge ctl_clk) begin
    if (ctl_rst_n !== 1'b1) begin
      centre <= 32'h4000_4000;
      hold = 1;
    end else begin
      if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready) begin
        if (s_axil_awaddr[11:2] == 10'h005)
          for (int b = 0; b < 4; b++)
            if (s_axil_wstrb[b])
              centre[8 * b +: 8] <= s_axil_wdata[8 * b +: 8];
        if (s_axil_awaddr[11:2] == 10'h001 && s_axil_wstrb[0])
          hold = s_axil_wdata[0];
        if (s_axil_awaddr >= 12'h400 && s_axil_awaddr < 12'hC00)
          window_write_event = 1;
      end
      if (s_axil_arvalid && s_axil_arready && s_axil_araddr >= 12'h400 && s_axil_araddr < 12'hC00)
        window_read_event = 1;
    end
  end

  // reads per macro and pass against the model
  function automatic void check_frame(input logic [7:0] rot);
    int slot;
    int frame;
    int unsigned expected;
    string text;
    slot = centre_slot(frame_centre);
    if (slot < 0) begin
      fail($sformatf("no model read counts for centre 0x%08h", frame_centre));
      return;
    end
    frame = (pass_reads[1][1][0] + pass_reads[1][1][1] + pass_reads[1][1][2] + pass_reads[1][1][3] != 0) ? 1 : 0;
    for (int p = 0; p < 4; p++)
      if (pass_reads[1][1 - frame][p] != 0 || pass_reads[2][1 - frame][p] != 0)
        fail($sformatf("frame %0d plane %0d read while frame %0d is processed", 1 - frame, p, frame));
    for (int n = 1; n <= 2; n++) begin
      text = "";
      for (int p = 0; p < 4; p++) begin
        expected = (n == 1) ? table_words[slot + 1 + p] : table_words[slot + 5 + 4 * rot + p];
        text = {text, $sformatf(" %0d/%0d", pass_reads[n][frame][p], expected)};
        if (pass_scanned[n]) begin
          if (pass_reads[n][frame][p] <= expected)
            fail($sformatf("pass %0d plane %0d: %0d reads after a scan shift, the model's %0d without it", n, p, pass_reads[n][frame][p], expected));
        end else if (pass_reads[n][frame][p] != expected)
          fail($sformatf("pass %0d plane %0d: %0d reads, the model gives %0d word changes", n, p, pass_reads[n][frame][p], expected));
      end
      $display("activity: frame %0d centre %08h rot %0d pass %0d reads of frame %0d planes 0 to 3 (seen/model)%s%s", frames_checked + 1, frame_centre, rot, n, frame, text,
               pass_scanned[n] ? ", scan shift in the pass" : "");
    end
    $display("activity: frame %0d gated edges, correlator %0d, gather %0d, interpolator %0d", frames_checked + 1,
             pass_edges[UNIT_CORRELATOR], pass_edges[UNIT_GATHER], pass_edges[UNIT_INTERP]);
    frames_checked++;
  endfunction

  // writes per plane of a clean frame
  function automatic void check_writes();
    int frame;
    int unsigned written [2][4];
    frame = -1;
    for (int f = 0; f < 2; f++)
      for (int p = 0; p < 4; p++) begin
        written[f][p] = writes[f][p] - frame_writes[f][p];
        if (written[f][p] != 0 && frame < 0)
          frame = f;
      end
    if (frame < 0) begin
      fail("a clean frame wrote nothing");
      return;
    end
    for (int p = 0; p < 4; p++) begin
      if (written[frame][p] != PLANE_WRITES)
        fail($sformatf("clean frame wrote frame %0d plane %0d %0d times, expected %0d", frame, p, written[frame][p], PLANE_WRITES));
      if (written[1 - frame][p] != 0)
        fail($sformatf("clean frame into frame %0d also wrote frame %0d plane %0d %0d times", frame, 1 - frame, p, written[1 - frame][p]));
    end
    $display("activity: clean frame %0d into frame %0d, writes of planes 0 to 3: %0d %0d %0d %0d", writes_checked + 1, frame,
             written[frame][0], written[frame][1], written[frame][2], written[frame][3]);
    writes_checked++;
  endfunction

  function automatic bit corr_allowed();
    return (cycle >= access_first && cycle <= access_last) || (cycle >= means_first && cycle <= means_last);
  endfunction

  function automatic string cycles_text(input int unsigned count);
    if (count == 1)
      return "1 cycle";
    return $sformatf("%0d cycles", count);
  endfunction

  function automatic string corr_context();
    string       kind;
    int unsigned first;
    int unsigned last;
    if (access_last == 0 && means_last == 0)
      return $sformatf("%s after the core reset ended, with no mean pass due", cycles_text(cycle - reset_end));
    if (means_last >= access_last) begin
      kind = {"the mean pass after ", means_kind};
      first = means_first;
      last = means_last;
    end else begin
      kind = access_kind;
      first = access_first;
      last = access_last;
    end
    if (cycle < first)
      return $sformatf("%s before the first edge allowed for %s (cycles %0d to %0d)", cycles_text(first - cycle), kind, first, last);
    return $sformatf("%s after the last edge allowed for %s (cycles %0d to %0d)", cycles_text(cycle - last), kind, first, last);
  endfunction

  always @(negedge clk) begin
    int unsigned step [UNITS];
    int unsigned read_step [2][4];
    int unsigned reads_now;
    bit          scan;
    bit          corr_quiet;
    bit          recorded;
    cycle++;
    for (int unit = 0; unit < UNITS; unit++) begin
      step[unit] = edges[unit] - seen[unit];
      seen[unit] = edges[unit];
    end
    reads_now = 0;
    for (int f = 0; f < 2; f++)
      for (int p = 0; p < 4; p++) begin
        read_step[f][p] = reads[f][p] - reads_seen[f][p];
        reads_seen[f][p] = reads[f][p];
        reads_now += read_step[f][p];
      end
    scan = scan_at_edge;

    // reference accesses
    if (window_write_event || window_read_event) begin
      access_first = cycle + ACCESS_EDGE;
      access_last = cycle + ACCESS_EDGE + window_read_event;
      if (window_read_event)
        access_kind = "a reference read";
      else
        access_kind = "a reference write";
    end
    window_write_event = 0;
    window_read_event = 0;
    if (hold)
      means_due = 1;
    recorded = 0;

    if (reset_at_edge) begin
      // a core reset abandons the frame, the pass and the mean pass
      if (!in_reset)
        reset_start = cycle;
      if (!scan && step[UNIT_CORRELATOR] != 0 && cycle > reset_start + RESET_EDGES)
        fail($sformatf("correlator clock runs %s into a core reset", cycles_text(cycle - reset_start)));
      in_reset = 1;
      means_due = 1;
      means_last = 0;
      access_last = 0;
      engine_busy = 0;
      running = 0;
      pass = 0;
      pass_now = 0;
      pass_open = 0;
      passes_done = 0;
      frame_active = 0;
      write_check_due = 0;
      quiet_idle = 0;
      beat_event = 0;
      record_event = 0;
    end else begin
      if (in_reset) begin
        in_reset = 0;
        reset_end = cycle;
        quiet_idle = 1;
      end

      // stream frames
      if (beat_event) begin
        if (beat_user) begin
          frame_clean = !frame_active;
          frame_active = 1;
          line = 0;
          beat = 1;
          for (int f = 0; f < 2; f++)
            for (int p = 0; p < 4; p++)
              frame_writes[f][p] = writes[f][p];
          if (beat_last) begin
            frame_clean = 0;
            line = 1;
            beat = 0;
          end
        end else if (frame_active) begin
          if (beat >= 32)
            frame_clean = 0;
          beat++;
          if (beat_last) begin
            if (beat != 32)
              frame_clean = 0;
            line++;
            beat = 0;
          end
        end
        if (frame_active && line == 128) begin
          frame_active = 0;
          engine_busy = 1;
          if (frame_clean) begin
            write_check_due = 1;
            write_check_cycle = cycle + WRITE_LAG;
          end
        end
      end
      beat_event = 0;
      if (write_check_due && cycle >= write_check_cycle) begin
        write_check_due = 0;
        check_writes();
      end

      // resampler bursts mark the passes
      if (step[UNIT_RESAMPLER] > 1)
        fail($sformatf("%0d resampler clock edges in one cycle", step[UNIT_RESAMPLER]));
      if (step[UNIT_RESAMPLER] != 0 && !running) begin
        running = 1;
        pass = (pass == 1) ? 2 : 1;
        pass_now = pass;
        pass_open = 1;
        burst_start = cycle;
        quiet_idle = 0;
        engine_busy = 1;
        pass_scanned[pass] = 0;
        for (int f = 0; f < 2; f++)
          for (int p = 0; p < 4; p++)
            pass_reads[pass][f][p] = 0;
        if (pass == 1) begin
          frame_centre = centre;
          passes_done = 0;
          for (int unit = 0; unit < UNITS; unit++)
            pass_edges[unit] = 0;
        end
      end else if (step[UNIT_RESAMPLER] == 0 && running) begin
        running = 0;
        burst_end = cycle;
      end
      pass_cycles = cycle - burst_start;
      if (pass_open && scan)
        pass_scanned[pass] = 1;
      if (reads_now != 0) begin
        if (pass_open && (running || cycle <= burst_end + READ_LAG)) begin
          for (int f = 0; f < 2; f++)
            for (int p = 0; p < 4; p++)
              pass_reads[pass][f][p] += read_step[f][p];
        end else
          fail($sformatf("%0d store reads outside a pass", reads_now));
      end
      if (pass_open && !running && cycle > burst_end + READ_LAG) begin
        pass_open = 0;
        pass_now = 0;
        passes_closed++;
        if (pass == 2)
          passes_done = 1;
      end
      for (int unit = 1; unit < UNITS; unit++)
        pass_edges[unit] += step[unit];

      // records
      if (record_event) begin
        if (passes_done)
          check_frame(record_rot);
        else
          fail("a record without two complete passes since the frame start");
        passes_done = 0;
        quiet_idle = 1;
        engine_busy = 0;
        recorded = 1;
      end
      record_event = 0;

      // reference means, started as the sequencer starts them: the engine
      // idle, the hold clear and the means cleared by a reset or the hold
      if (!hold && means_due && !engine_busy && cycle >= reset_end + PHASE_CYCLES && cycle >= means_last) begin
        means_due = 0;
        means_first = cycle + MEANS_EDGE - recorded;
        means_last = means_first + MEANS_EDGES - 1;
        if (cycle == reset_end + PHASE_CYCLES)
          means_kind = "a core reset";
        else if (recorded)
          means_kind = "a record";
        else
          means_kind = "the release of the hold";
      end

      // gated units
      if (!scan) begin
        if ((step[UNIT_GATHER] != 0 || step[UNIT_INTERP] != 0) && !running && !(pass_open || cycle <= burst_end + POINT_LAG))
          fail($sformatf("gather or interpolator clock runs outside a pass (%0d, %0d edges)", step[UNIT_GATHER], step[UNIT_INTERP]));
        corr_quiet = running || quiet_idle;
        if (step[UNIT_CORRELATOR] != 0 && corr_quiet && !corr_allowed()) begin
          if (running)
            fail({"correlator clock runs in a pass, ", corr_context()});
          else
            fail({"correlator clock runs while the engine is idle, ", corr_context()});
        end
      end
    end
  end

  final begin
    if (failures > reported)
      $display("activity: %0d failures, the first %0d reported", failures, reported);
    if (frames_checked == 0)
      $error("activity: no frame's reads were checked");
    if (writes_checked == 0)
      $error("activity: no clean frame's writes were checked");
  end

endmodule
