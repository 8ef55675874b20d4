module rae_correlator #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               ref_sum_start,
  output logic               ref_sum_done,
  input  logic               ang_start,
  input  logic [4:0]         shift_ang,
  input  logic signed [31:0] mean_ang,
  output logic               ang_done,
  output logic [7:0]         rot,
  output logic [31:0]        peak,
  input  logic               xy_start,
  input  logic [4:0]         shift_xy,
  input  logic signed [31:0] mean_xy,
  output logic               xy_done,
  output logic [7:0]         tx,
  output logic [7:0]         ty,
  output logic               prof_rd_en,
  output logic [1:0]         prof_rd_sel,
  output logic [7:0]         prof_rd_addr,
  input  logic [31:0]        prof_rd_data,
  input  logic               mem_en,
  input  logic               mem_we,
  input  logic               mem_sel,
  input  logic [7:0]         mem_addr,
  input  logic [31:0]        mem_wdata,
  output logic [31:0]        mem_rdata
);

  localparam int ANGLE_GROUPS = (256 + LANES - 1) / LANES;
  localparam int XY_GROUPS = (65 + LANES - 1) / LANES;
  localparam int STEP_BITS = $clog2(LANES);
  localparam logic [8:0] ANGLE_LAST_CYCLE = 9'(256 + LANES - 2);
  localparam logic [8:0] XY_LAST_CYCLE = 9'(128 + LANES - 2);
  localparam logic [8:0] FIRST_TERM_CYCLE = 9'(LANES - 1);
  localparam logic [4:0] ANGLE_LAST_GROUP = 5'(ANGLE_GROUPS - 1);
  localparam logic [4:0] XY_LAST_GROUP = 5'(XY_GROUPS - 1);
  localparam logic signed [8:0] GROUP_STEP = 9'(LANES);
  localparam logic signed [8:0] XY_FIRST_LAG = -9'sd32;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_SUM = 2'd1;
  localparam logic [1:0] PHASE_ANGLE = 2'd2;
  localparam logic [1:0] PHASE_XY = 2'd3;

  logic               gated_clk;
  logic               gate_en;

  logic [1:0]         phase;
  logic               idle;
  logic               angle_phase;
  logic               lanes_on;

  logic               issuing;
  logic [8:0]         cycle;
  logic [4:0]         group;
  logic signed [8:0]  group_base;
  logic signed [8:0]  ref_index;
  logic               axis;
  logic [8:0]         last_cycle;
  logic [4:0]         last_group;
  logic               term_cycle;
  logic               ref_in_range;

  logic               ref_read_angle;
  logic               ref_read_xy;
  logic [7:0]         ref_address;
  logic               request_valid;
  logic               request_first;
  logic               request_last;
  logic               request_axis;
  logic               request_zero;
  logic               request_sum;
  logic               request_sum_rows;
  logic               request_sum_end;

  logic [1:0]         valid_pipe;
  logic [1:0]         zero_pipe;
  logic [1:0]         axis_pipe;
  logic [1:0]         sum_pipe;
  logic [1:0]         sum_rows_pipe;
  logic [1:0]         sum_end_pipe;
  logic [5:0]         first_pipe;
  logic [6:0]         last_pipe;
  logic               term_valid;
  logic               term_zero;

  logic               angle_men;
  logic               angle_wen;
  logic               xy_men;
  logic               xy_wen;
  logic [7:0]         memory_address;
  logic [31:0]        angle_dout;
  logic [31:0]        xy_dout;
  logic [31:0]        angle_capture;
  logic [31:0]        xy_capture;
  logic               window_read;
  logic               window_pending;
  logic               window_pending_sel;
  logic               window_source;

  logic signed [39:0] angle_total;
  logic signed [38:0] xy_total;
  logic signed [39:0] angle_total_next;
  logic signed [38:0] xy_total_next;
  logic signed [31:0] ref_mean_angle;
  logic signed [31:0] ref_mean_row;
  logic signed [31:0] ref_mean_column;

  logic signed [31:0] profile_mean;
  logic signed [31:0] ref_mean;
  logic signed [31:0] ref_data;
  logic [4:0]         shift;
  logic signed [32:0] profile_difference;
  logic signed [32:0] ref_difference;
  logic               difference_valid;
  logic               difference_zero;
  logic signed [15:0] profile_term;
  logic signed [15:0] taps [LANES];
  logic signed [39:0] lane_sums [LANES];
  logic signed [39:0] retire [LANES];

  logic               searching;
  logic [STEP_BITS-1:0] search_step;
  logic [7:0]         search_index;
  logic [7:0]         search_last;
  logic               search_axis;
  logic signed [39:0] candidate;
  logic signed [39:0] best_value;
  logic [7:0]         best_index;
  logic               finish;

  function automatic logic signed [15:0] saturate(input logic signed [32:0] value, input logic [4:0] amount);
    logic signed [32:0] shifted;
    shifted = value >>> amount;
    if (shifted[32:15] == {18{shifted[32]}}) begin
      return shifted[15:0];
    end
    return shifted[32] ? -16'sd32768 : 16'sd32767;
  endfunction

  assign idle = phase == PHASE_IDLE;
  assign angle_phase = phase == PHASE_ANGLE;
  assign lanes_on = angle_phase | (phase == PHASE_XY);

  // the subtree also runs while idle for a window access and the cycle that
  // captures its read data, and for the start pulse that loads a phase
  assign gate_en = ~idle | ref_sum_start | ang_start | xy_start | mem_en | window_pending;

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // group schedule
  assign last_cycle = angle_phase ? ANGLE_LAST_CYCLE : XY_LAST_CYCLE;
  assign last_group = angle_phase ? ANGLE_LAST_GROUP : XY_LAST_GROUP;
  assign term_cycle = cycle >= FIRST_TERM_CYCLE;
  assign ref_in_range = ref_index >= 9'sd0 && ref_index <= 9'sd127;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      issuing <= 1'b0;
      cycle <= 9'd0;
      group <= 5'd0;
      group_base <= 9'sd0;
      ref_index <= 9'sd0;
      axis <= 1'b0;
    end else if (ref_sum_done || ang_done || xy_done) begin
      phase <= PHASE_IDLE;
    end else if (idle && ref_sum_start) begin
      phase <= PHASE_SUM;
      issuing <= 1'b1;
      cycle <= 9'd0;
    end else if (idle && ang_start) begin
      phase <= PHASE_ANGLE;
      issuing <= 1'b1;
      cycle <= 9'd0;
      group <= 5'd0;
      group_base <= 9'sd0;
      ref_index <= 9'sd0;
      axis <= 1'b0;
    end else if (idle && xy_start) begin
      phase <= PHASE_XY;
      issuing <= 1'b1;
      cycle <= 9'd0;
      group <= 5'd0;
      group_base <= XY_FIRST_LAG;
      ref_index <= XY_FIRST_LAG;
      axis <= 1'b0;
    end else if (issuing && phase == PHASE_SUM) begin
      cycle <= cycle + 9'd1;
      if (cycle == 9'd255) begin
        issuing <= 1'b0;
      end
    end else if (issuing && cycle == last_cycle) begin
      cycle <= 9'd0;
      group <= group + 5'd1;
      group_base <= group_base + GROUP_STEP;
      ref_index <= group_base + GROUP_STEP;
      if (group == last_group) begin
        group <= 5'd0;
        group_base <= XY_FIRST_LAG;
        ref_index <= XY_FIRST_LAG;
        axis <= 1'b1;
        if (angle_phase || axis) begin
          issuing <= 1'b0;
        end
      end
    end else if (issuing) begin
      cycle <= cycle + 9'd1;
      ref_index <= ref_index + 9'sd1;
    end
  end

  // read requests
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      prof_rd_en <= 1'b0;
      prof_rd_sel <= 2'd0;
      prof_rd_addr <= 8'd0;
      ref_read_angle <= 1'b0;
      ref_read_xy <= 1'b0;
      ref_address <= 8'd0;
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_last <= 1'b0;
      request_axis <= 1'b0;
      request_zero <= 1'b0;
      request_sum <= 1'b0;
      request_sum_rows <= 1'b0;
      request_sum_end <= 1'b0;
    end else begin
      prof_rd_en <= 1'b0;
      ref_read_angle <= 1'b0;
      ref_read_xy <= 1'b0;
      request_valid <= 1'b0;
      request_first <= 1'b0;
      request_last <= 1'b0;
      request_zero <= 1'b0;
      request_sum <= 1'b0;
      request_sum_rows <= 1'b0;
      request_sum_end <= 1'b0;
      if (issuing && phase == PHASE_SUM) begin
        ref_read_angle <= 1'b1;
        ref_read_xy <= 1'b1;
        ref_address <= cycle[7:0];
        request_sum <= 1'b1;
        request_sum_rows <= cycle == 9'd127;
        request_sum_end <= cycle == 9'd255;
      end else if (issuing) begin
        prof_rd_en <= term_cycle;
        prof_rd_sel <= angle_phase ? 2'd0 : {axis, ~axis};
        prof_rd_addr <= 8'(cycle - FIRST_TERM_CYCLE);
        ref_read_angle <= angle_phase;
        ref_read_xy <= ~angle_phase & ref_in_range;
        ref_address <= angle_phase ? ref_index[7:0] : {axis, ref_index[6:0]};
        request_valid <= term_cycle;
        request_first <= cycle == FIRST_TERM_CYCLE;
        request_last <= cycle == last_cycle;
        request_axis <= axis;
        request_zero <= ~angle_phase & ~ref_in_range;
      end
    end
  end

  // reference memories and control window
  // the macros stay on the free clock. their clock pin draws no internal
  // power while A_MEN, A_WEN and A_REN are low, so a gate would save only the
  // pin's load and would make every control access depend on gate_en.
  assign memory_address = idle ? mem_addr : ref_address;
  assign angle_men = idle ? mem_en & ~mem_sel : ref_read_angle;
  assign angle_wen = idle & mem_en & mem_we & ~mem_sel;
  assign xy_men = idle ? mem_en & mem_sel : ref_read_xy;
  assign xy_wen = idle & mem_en & mem_we & mem_sel;
  assign window_read = idle & mem_en & ~mem_we;

  rae_sram_sp256x32 u_ref_ang (
    .clk  (clk),
    .men  (angle_men),
    .wen  (angle_wen),
    .ren  (angle_men & ~angle_wen),
    .addr (memory_address),
    .din  (mem_wdata),
    .dout (angle_dout)
  );

  rae_sram_sp256x32 u_ref_xy (
    .clk  (clk),
    .men  (xy_men),
    .wen  (xy_wen),
    .ren  (xy_men & ~xy_wen),
    .addr (memory_address),
    .din  (mem_wdata),
    .dout (xy_dout)
  );

  // read data is captured at the macro outputs with no logic in front
  always_ff @(posedge gated_clk) begin
    angle_capture <= angle_dout;
    xy_capture <= xy_dout;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
      window_pending_sel <= 1'b0;
      window_source <= 1'b0;
    end else begin
      window_pending <= window_read;
      window_pending_sel <= mem_sel;
      if (window_pending) begin
        window_source <= window_pending_sel;
      end
    end
  end

  assign mem_rdata = window_source ? xy_capture : angle_capture;

  // flags follow the two-cycle read
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= 2'd0;
      zero_pipe <= 2'd0;
      axis_pipe <= 2'd0;
      sum_pipe <= 2'd0;
      sum_rows_pipe <= 2'd0;
      sum_end_pipe <= 2'd0;
      first_pipe <= 6'd0;
      last_pipe <= 7'd0;
      difference_valid <= 1'b0;
      difference_zero <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], request_valid};
      zero_pipe <= {zero_pipe[0], request_zero};
      axis_pipe <= {axis_pipe[0], request_axis};
      sum_pipe <= {sum_pipe[0], request_sum};
      sum_rows_pipe <= {sum_rows_pipe[0], request_sum_rows};
      sum_end_pipe <= {sum_end_pipe[0], request_sum_end};
      first_pipe <= {first_pipe[4:0], request_first};
      last_pipe <= {last_pipe[5:0], request_last};
      difference_valid <= valid_pipe[1];
      difference_zero <= zero_pipe[1];
    end
  end

  assign term_valid = difference_valid;
  assign term_zero = difference_zero;

  // reference sums
  assign angle_total_next = angle_total + 40'($signed(angle_capture));
  assign xy_total_next = xy_total + 39'($signed(xy_capture));

  always_ff @(posedge gated_clk) begin
    if (idle && ref_sum_start) begin
      angle_total <= 40'sd0;
      xy_total <= 39'sd0;
    end else if (sum_pipe[1]) begin
      angle_total <= angle_total_next;
      xy_total <= sum_rows_pipe[1] ? 39'sd0 : xy_total_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (sum_rows_pipe[1]) begin
      ref_mean_row <= xy_total_next[38:7];
    end
    if (sum_end_pipe[1]) begin
      ref_mean_column <= xy_total_next[38:7];
      ref_mean_angle <= angle_total_next[39:8];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_sum_done <= 1'b0;
    end else begin
      ref_sum_done <= sum_end_pipe[1];
    end
  end

  // normalization
  assign profile_mean = angle_phase ? mean_ang : mean_xy;
  assign ref_data = angle_phase ? angle_capture : xy_capture;
  assign shift = angle_phase ? shift_ang : shift_xy;

  always_comb begin
    ref_mean = ref_mean_row;
    if (angle_phase) begin
      ref_mean = ref_mean_angle;
    end else if (axis_pipe[1]) begin
      ref_mean = ref_mean_column;
    end
  end

  always_ff @(posedge gated_clk) begin
    profile_difference <= 33'($signed(prof_rd_data)) - 33'(profile_mean);
    ref_difference <= 33'(ref_data) - 33'(ref_mean);
  end

  always_ff @(posedge gated_clk) begin
    profile_term <= term_valid ? saturate(profile_difference, shift) : 16'sd0;
    taps[0] <= term_zero ? 16'sd0 : saturate(ref_difference, shift);
    for (int m = 1; m < LANES; m++) begin
      taps[m] <= taps[m - 1];
    end
  end

  // lanes, lane l takes the tap that entered LANES-1-l cycles earlier
  // the lane gates sit beside the subtree's gate on the free clock, not
  // behind it, because a gate behind a gate is clocked about 0.5 ns ahead of
  // its registers at the slow corner, which took the clock skew over its
  // limit. lanes_on is high only while the subtree's gate is open.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rae_mac_lane u_mac (
      .clk     (clk),
      .test_en (test_en),
      .enable  (lanes_on),
      .profile (profile_term),
      .tap     (taps[LANES - 1 - lane]),
      .clear   (first_pipe[5]),
      .sum     (lane_sums[lane])
    );
  end

  // retire and peak search, one lane a cycle in lane order
  always_ff @(posedge gated_clk) begin
    if (last_pipe[6]) begin
      for (int l = 0; l < LANES; l++) begin
        retire[l] <= lane_sums[l];
      end
    end
  end

  assign candidate = retire[search_step];
  assign search_last = angle_phase ? 8'd255 : 8'd64;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      searching <= 1'b0;
      search_step <= '0;
      search_index <= 8'd0;
      search_axis <= 1'b0;
      best_value <= 40'sd0;
      best_index <= 8'd0;
      finish <= 1'b0;
    end else begin
      finish <= 1'b0;
      if (idle) begin
        search_index <= 8'd0;
        search_axis <= 1'b0;
      end
      if (last_pipe[6]) begin
        searching <= 1'b1;
        search_step <= '0;
      end else if (searching) begin
        if (search_index == 8'd0 || candidate > best_value) begin
          best_value <= candidate;
          best_index <= search_index;
        end
        search_index <= search_index + 8'd1;
        search_step <= search_step + 1'b1;
        if (search_step == STEP_BITS'(LANES - 1)) begin
          searching <= 1'b0;
        end
        if (search_index == search_last) begin
          searching <= 1'b0;
          search_index <= 8'd0;
          finish <= 1'b1;
        end
      end
      if (finish) begin
        search_axis <= 1'b1;
      end
    end
  end

  // results
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      ang_done <= 1'b0;
      xy_done <= 1'b0;
      rot <= 8'd0;
      peak <= 32'd0;
      tx <= 8'd0;
      ty <= 8'd0;
    end else begin
      ang_done <= 1'b0;
      xy_done <= 1'b0;
      if (finish && angle_phase) begin
        rot <= 8'd0 - best_index;
        peak <= best_value[39:8];
        ang_done <= 1'b1;
      end
      if (finish && !angle_phase && !search_axis) begin
        ty <= 8'd32 - best_index;
      end
      if (finish && !angle_phase && search_axis) begin
        tx <= 8'd32 - best_index;
        xy_done <= 1'b1;
      end
    end
  end

  // local rules
  assert property (@(posedge clk) rst_n !== 1'b1 || !(mem_en && !idle));
  assert property (@(posedge clk) rst_n !== 1'b1 || !((ang_start || xy_start || ref_sum_start) && !idle));

  // gate enable
  macro_access_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en || !(angle_men || xy_men));
  lanes_within_gate : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en || !lanes_on);
  read_return_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en
    || !$past((angle_men && !angle_wen) || (xy_men && !xy_wen)));
  drained_when_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en
    || (idle && !issuing && valid_pipe == 2'd0 && sum_pipe == 2'd0 && last_pipe == 7'd0 && first_pipe == 6'd0
        && !searching && !finish && !ref_sum_done && !ang_done && !xy_done));

endmodule
