module zelkova_rae_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] ADDR_CENTRE      = 12'h014;
  localparam logic [11:0] ADDR_SHIFT       = 12'h018;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_RESULT_LO   = 12'h020;
  localparam logic [11:0] ADDR_RESULT_HI   = 12'h024;
  localparam logic [11:0] ADDR_ERR_COUNT   = 12'h028;
  localparam logic [11:0] ADDR_REF_ANG     = 12'h400;
  localparam logic [11:0] ADDR_REF_XY      = 12'h800;
  localparam logic [11:0] ADDR_PROFILE     = 12'hC00;

  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0102;
  localparam logic [31:0] CENTRE_RESET = 32'h4000_4000;

  localparam logic [31:0] STATUS_BUSY       = 32'h01;
  localparam logic [31:0] STATUS_READY      = 32'h02;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h04;
  localparam logic [31:0] STATUS_MEANS      = 32'h08;
  localparam logic [31:0] STATUS_RESULT     = 32'h10;
  localparam logic [31:0] STATUS_WAITING    = 32'h20;

  localparam logic [31:0] IRQ_DONE    = 32'h1;
  localparam logic [31:0] IRQ_STREAM  = 32'h2;
  localparam logic [31:0] IRQ_WAITING = 32'h4;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // EXOKAY never comes from this slave, so the bench uses it for an access that a reset cut
  localparam logic [1:0] RESP_NONE   = 2'b01;

  localparam logic [63:0] SEQ_ERR_BITS = 64'h0000_0000_1F00_0000;
  localparam logic [63:0] ZERO_BITS    = 64'h0000_0000_E000_0000;

  localparam int FRAME_BEATS   = 4096;
  localparam int LATENCY_LIMIT = 45000;
  localparam int PASS1_CYCLES  = 16384;
  localparam int MEANS_CYCLES  = 300;
  localparam int CORE_RESET_MINIMUM = 8;
  localparam int CTL_RESET_MINIMUM  = 8;
  localparam int CASE_SLOTS    = 24;
  localparam int STREAM_LIMIT  = 16384;

  // run options
  bit      verbose = 0;
  string   test_name;
  real     period_ns;
  real     ctl_delay_ns;
  int      seed;
  realtime half_period;
  realtime ctl_delay;

  // ports
  logic        clk;
  logic        rst_n;
  logic        ctl_clk;
  logic        ctl_rst_n;
  logic [31:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready;
  logic        irq;
  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  zelkova_rae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .irq            (irq),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // check accounting
  int unsigned check_count = 0;
  int unsigned fail_count = 0;
  bit          finishing = 0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  // failures are printed by one process to keep each call small
  string failures [$];

  function automatic void fail(input string what);
    fail_count++;
    failures.push_back(what);
  endfunction

  initial begin : failure_printer
    forever begin
      wait (failures.size() > 0);
      while (failures.size() > 0) begin
        if (fail_count - failures.size() < 400)
          $display("FAIL %0.2f ns: %s", now_ns(), failures[0]);
        else if (fail_count - failures.size() == 400)
          $display("FAIL %0.2f ns: later failures are counted, not printed", now_ns());
        void'(failures.pop_front());
      end
    end
  end

  function automatic void check(input bit ok, input string what);
    check_count++;
    if (!ok)
      fail(what);
  endfunction

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RESP_OKAY:   return "OKAY";
      RESP_SLVERR: return "SLVERR";
      RESP_NONE:   return "no response";
      default:     return "DECERR";
    endcase
  endfunction

  task automatic finish_run();
    if (!finishing) begin
      finishing = 1;
      #(1ps);
      $display("bench %s: %0d checks, %0d failed, %0.0f ns simulated", test_name, check_count, fail_count, now_ns());
      if (fail_count == 0 && check_count > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL %0d of %0d checks", fail_count, check_count);
      $finish;
    end
  endtask

  task automatic abort_run(input string what);
    fail(what);
    finish_run();
  endtask

  // every process that draws numbers seeds its own generator from +seed
  function automatic void seed_process(input int offset);
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    void'($urandom(value * 7 + offset));
  endfunction

  function automatic void read_timing();
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    if (!$value$plusargs("ctl_delay_ns=%f", ctl_delay_ns))
      ctl_delay_ns = 0.0;
    half_period = period_ns * 0.5 * 1ns;
    ctl_delay = ctl_delay_ns * 1ns;
  endfunction

  // clocks
  int unsigned core_edge = 0;
  int unsigned ctl_edge = 0;
  realtime     core_fall_time = -1.0;

  // ctl_clk rises after every odd clk edge, so ctl edge j follows clk edge 2j - 1
  initial begin : clock_generator
    read_timing();
    clk = 1'b0;
    ctl_clk = 1'b0;
    #(half_period);
    #(half_period);
    forever begin
      core_edge++;
      clk = 1'b1;
      if (ctl_delay > 0.0)
        #(ctl_delay);
      ctl_edge++;
      ctl_clk = 1'b1;
      #(half_period - ctl_delay);
      core_fall_time = $realtime;
      clk = 1'b0;
      #(half_period);
      core_edge++;
      clk = 1'b1;
      if (ctl_delay > 0.0)
        #(ctl_delay);
      ctl_clk = 1'b0;
      #(half_period - ctl_delay);
      core_fall_time = $realtime;
      clk = 1'b0;
      #(half_period);
    end
  end

  function automatic int unsigned core_edge_of_ctl(input int unsigned edge_index);
    return 2 * edge_index - 1;
  endfunction

  function automatic real edge_ns(input int unsigned edge_index);
    return edge_index * period_ns;
  endfunction

  // drive points: inputs change only at clk falling edges
  realtime ctl_point = -1.0;

  task automatic core_step();
    @(negedge clk);
  endtask

  // whole periods from a falling edge land on falling edges
  task automatic core_wait(input int cycles);
    if (cycles > 0) begin
      if ($realtime != core_fall_time) begin
        @(negedge clk);
        cycles--;
      end
      if (cycles > 0)
        #(cycles * period_ns * 1ns);
    end
  endtask

  // one process times out whichever wait is open
  string       waiting_for = "";
  int unsigned waiting_deadline = 0;

  function automatic void expect_within(input int cycles, input string what);
    waiting_for = what;
    waiting_deadline = core_edge + cycles;
  endfunction

  initial begin : deadline_checker
    read_timing();
    forever begin
      #(1024 * period_ns * 1ns);
      if (waiting_deadline != 0 && core_edge > waiting_deadline)
        abort_run({"timed out waiting for ", waiting_for});
    end
  end

  task automatic ctl_step();
    @(posedge ctl_clk);
    @(negedge clk);
    ctl_point = $realtime;
  endtask

  task automatic ctl_align();
    if ($realtime != ctl_point)
      ctl_step();
  endtask

  // test cases
  string       case_names [CASE_SLOTS];
  int          case_count = 0;
  logic [31:0] case_image [CASE_SLOTS][FRAME_BEATS];
  logic [31:0] case_reference [CASE_SLOTS][512];
  logic [31:0] case_centre [CASE_SLOTS];
  logic [31:0] case_shift [CASE_SLOTS];
  logic [63:0] case_record [CASE_SLOTS];
  logic [31:0] case_profile [CASE_SLOTS][512];

  logic [31:0] image_buffer [FRAME_BEATS];
  logic [31:0] reference_buffer [512];
  logic [31:0] config_buffer [2];
  logic [63:0] expected_buffer [513];
  logic [35:0] stream_buffer [STREAM_LIMIT + 1];

  // a file that is missing leaves the buffer as it was, so fill the last entry twice
  function automatic bit load_image(input string path);
    image_buffer[FRAME_BEATS - 1] = 32'hA5A5_5A5A;
    $readmemh(path, image_buffer);
    if (image_buffer[FRAME_BEATS - 1] != 32'hA5A5_5A5A)
      return 1;
    image_buffer[FRAME_BEATS - 1] = 32'h5A5A_A5A5;
    $readmemh(path, image_buffer);
    return image_buffer[FRAME_BEATS - 1] != 32'h5A5A_A5A5;
  endfunction

  function automatic bit load_reference_file(input string path);
    reference_buffer[511] = 32'hA5A5_5A5A;
    $readmemh(path, reference_buffer);
    if (reference_buffer[511] != 32'hA5A5_5A5A)
      return 1;
    reference_buffer[511] = 32'h5A5A_A5A5;
    $readmemh(path, reference_buffer);
    return reference_buffer[511] != 32'h5A5A_A5A5;
  endfunction

  function automatic bit load_config_file(input string path);
    config_buffer[1] = 32'hA5A5_5A5A;
    $readmemh(path, config_buffer);
    if (config_buffer[1] != 32'hA5A5_5A5A)
      return 1;
    config_buffer[1] = 32'h5A5A_A5A5;
    $readmemh(path, config_buffer);
    return config_buffer[1] != 32'h5A5A_A5A5;
  endfunction

  function automatic bit load_expected_file(input string path);
    expected_buffer[512] = 64'hA5A5_5A5A_A5A5_5A5A;
    $readmemh(path, expected_buffer);
    if (expected_buffer[512] != 64'hA5A5_5A5A_A5A5_5A5A)
      return 1;
    expected_buffer[512] = 64'h5A5A_A5A5_5A5A_A5A5;
    $readmemh(path, expected_buffer);
    return expected_buffer[512] != 64'h5A5A_A5A5_5A5A_A5A5;
  endfunction

  function automatic int find_case(input string name);
    for (int i = 0; i < case_count; i++)
      if (case_names[i] == name)
        return i;
    return -1;
  endfunction

  // loads NAME.ref, .cfg, .exp and, where there is one, NAME.img
  function automatic int case_slot(input string name, input bit with_image = 1);
    int    slot;
    string base;
    slot = find_case(name);
    if (slot >= 0)
      return slot;
    if (case_count == CASE_SLOTS) begin
      fail("too many test cases");
      return 0;
    end
    slot = case_count;
    case_count++;
    case_names[slot] = name;
    base = {"tests/cases/", name};
    if (with_image) begin
      if (load_image({base, ".img"})) begin
        for (int i = 0; i < FRAME_BEATS; i++)
          case_image[slot][i] = image_buffer[i];
      end else
        fail({"cannot read ", base, ".img"});
    end
    if (load_reference_file({base, ".ref"})) begin
      for (int i = 0; i < 512; i++)
        case_reference[slot][i] = reference_buffer[i];
    end else
      fail({"cannot read ", base, ".ref"});
    if (load_config_file({base, ".cfg"})) begin
      case_centre[slot] = config_buffer[0];
      case_shift[slot] = config_buffer[1];
    end else
      fail({"cannot read ", base, ".cfg"});
    if (load_expected_file({base, ".exp"})) begin
      case_record[slot] = expected_buffer[0];
      for (int i = 0; i < 512; i++)
        case_profile[slot][i] = expected_buffer[i + 1][31:0];
    end else
      fail({"cannot read ", base, ".exp"});
    return slot;
  endfunction

  // reference writer: model 0 follows the port, model 1 parses stream files
  bit          writer_in_frame [2];
  int          writer_line [2];
  int          writer_beat [2];
  bit          writer_discard [2];
  bit          writer_frame_error [2];
  int unsigned writer_errors [2];
  bit          writer_completed [2];
  bit          writer_started [2];
  int          writer_written [2];

  function automatic void writer_reset(input int model);
    writer_in_frame[model] = 0;
    writer_line[model] = 0;
    writer_beat[model] = 0;
    writer_discard[model] = 0;
    writer_frame_error[model] = 0;
    writer_errors[model] = 0;
    writer_completed[model] = 0;
    writer_started[model] = 0;
    writer_written[model] = -1;
  endfunction

  function automatic bit writer_frame_last(input int model, input bit last);
    return writer_in_frame[model] && writer_line[model] == 127 && last;
  endfunction

  function automatic void writer_error(input int model);
    writer_frame_error[model] = 1;
    if (writer_errors[model] != 32'hFFFF_FFFF)
      writer_errors[model]++;
  endfunction

  // at most one error counts on a beat
  function automatic void writer_step(input int model, input bit user, input bit last);
    bit beat_error;
    writer_completed[model] = 0;
    writer_started[model] = 0;
    writer_written[model] = -1;
    beat_error = 0;
    if (user) begin
      // a restart drops the frame so far and counts against the new one
      writer_frame_error[model] = 0;
      beat_error = writer_in_frame[model];
      writer_in_frame[model] = 1;
      writer_started[model] = 1;
      writer_line[model] = 0;
      writer_beat[model] = 0;
      writer_discard[model] = 0;
    end
    if (!writer_in_frame[model])
      return;
    if (!writer_discard[model]) begin
      writer_written[model] = writer_line[model] * 32 + writer_beat[model];
      if (last) begin
        if (writer_beat[model] < 31)
          beat_error = 1;
      end else begin
        writer_discard[model] = writer_beat[model] == 31;
        writer_beat[model]++;
      end
    end else if (writer_beat[model] == 32) begin
      // a long line counts at its 33rd beat
      beat_error = 1;
      writer_beat[model]++;
    end
    if (beat_error)
      writer_error(model);
    if (last) begin
      writer_discard[model] = 0;
      writer_beat[model] = 0;
      if (writer_line[model] == 127) begin
        writer_in_frame[model] = 0;
        writer_completed[model] = 1;
      end else
        writer_line[model]++;
    end
  endfunction

  // expected records, in stream order
  logic [63:0] expect_record [$];
  logic [63:0] expect_mask [$];
  int          expect_slot [$];
  string       expect_label [$];

  logic [63:0] pending_record [$];
  logic [63:0] pending_mask [$];
  int          pending_slot [$];
  string       pending_label [$];
  bit          pending_error [$];
  int unsigned pending_edge [$];

  function automatic void announce(input int slot, input string label = "", input bit checked = 1);
    expect_record.push_back(case_record[slot]);
    expect_mask.push_back(checked ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0);
    expect_slot.push_back(checked ? slot : -1);
    expect_label.push_back(label == "" ? case_names[slot] : label);
  endfunction

  // stream driver state
  logic [33:0] beat_queue [$];
  int          stream_gap_percent = 0;
  int unsigned stream_not_before = 0;
  bit          stream_flush = 0;
  bit          stream_in_flight = 0;
  bit          stream_probe = 0;

  // events that waiting processes block on
  event beat_event;
  event frame_event;
  event record_event;
  event taken_event;
  event stream_event;
  event served_event;
  event request_event;
  event ready_mode_event;

  // core-side observations
  logic [7:0]  core_reset_history = 8'h00;
  bit          core_in_reset = 1;
  int unsigned beats_total = 0;
  int unsigned last_beat_edge = 0;
  int unsigned frames_total = 0;
  int unsigned last_frame_edge = 0;
  int unsigned last_start_edge = 0;
  int unsigned records_total = 0;
  int unsigned records_taken = 0;
  int unsigned last_take_edge = 0;
  int unsigned record_rise_edges [$];
  int unsigned record_latencies [$];
  bit          record_showing = 0;
  logic [63:0] record_held;
  int unsigned model_seq = 0;
  int unsigned model_frame_count = 0;
  logic [63:0] model_last_record = 64'h0;
  bit          model_done_flag = 0;
  bit          model_stream_flag = 0;
  int          profile_slot = -1;
  bit          irq_seen = 0;
  int unsigned irq_rise_edge = 0;
  int unsigned irq_fall_edge = 0;
  int unsigned irq_changes = 0;
  int unsigned tready_excused_until = 0;

  // a frame's last beat refused, by clk edge, for STATUS.WAITING
  bit          refused_at_edge [8];
  int unsigned refusal_start_edge = 0;

  // IRQ_STATUS.WAITING and irq as the bench expects them, by clk edge
  bit          waiting_bit = 0;
  bit          waiting_rise_pending = 0;
  bit          waiting_bit_at_edge [8];
  int unsigned waiting_clear_edge = 0;
  int unsigned core_live_edges = 0;
  bit          core_ready_model = 0;
  bit          core_ready_at_edge [8];
  logic [2:0]  irq_enable_model = 3'b000;
  logic [2:0]  irq_enable_next = 3'b000;
  int unsigned irq_enable_edge = 0;
  bit          irq_expected = 0;
  bit          irq_expected_exact = 0;
  bit          irq_expected_valid = 0;
  bit          control_settled = 0;

  function automatic void core_state_reset();
    if (!core_in_reset && pending_slot.size() > 0)
      profile_slot = -1;
    core_in_reset = 1;
    waiting_bit = 0;
    waiting_rise_pending = 0;
    core_ready_model = 0;
    writer_reset(0);
    expect_record.delete();
    expect_mask.delete();
    expect_slot.delete();
    expect_label.delete();
    pending_record.delete();
    pending_mask.delete();
    pending_slot.delete();
    pending_label.delete();
    pending_error.delete();
    pending_edge.delete();
    record_showing = 0;
    model_seq = 0;
    model_frame_count = 0;
    model_last_record = 64'h0;
    model_done_flag = 0;
    model_stream_flag = 0;
  endfunction

  function automatic void compare_record(input logic [63:0] got);
    logic [63:0] want;
    logic [63:0] mask;
    string       label;
    want = (pending_record[0] & ~SEQ_ERR_BITS) | (64'(model_seq % 16) << 24) | (64'(pending_error[0]) << 28);
    mask = pending_mask[0] | SEQ_ERR_BITS | ZERO_BITS;
    label = $sformatf("record %0d (%s)", records_total, pending_label[0]);
    if (mask[7:0] != 0)
      check(got[7:0] === want[7:0], $sformatf("%s ROT %0d, expected %0d", label, got[7:0], want[7:0]));
    if (mask[15:8] != 0)
      check(got[15:8] === want[15:8], $sformatf("%s TX %0d, expected %0d", label, $signed(got[15:8]), $signed(want[15:8])));
    if (mask[23:16] != 0)
      check(got[23:16] === want[23:16], $sformatf("%s TY %0d, expected %0d", label, $signed(got[23:16]), $signed(want[23:16])));
    check(got[27:24] === want[27:24], $sformatf("%s SEQ %0d, expected %0d", label, got[27:24], want[27:24]));
    check(got[28] === want[28], $sformatf("%s ERR %0d, expected %0d", label, got[28], want[28]));
    check(got[31:29] === 3'b000, $sformatf("%s bits 31:29 are %b", label, got[31:29]));
    if (mask[63:32] != 0)
      check(got[63:32] === want[63:32], $sformatf("%s PEAK 0x%08h, expected 0x%08h", label, got[63:32], want[63:32]));
  endfunction

  always @(posedge clk) begin : core_monitor
    bit must_be_low;
    bit logic_in_reset;
    bit must_be_ready;
    bit refused;
    bit held_in_reset;
    int unsigned latency;
    int unsigned errors_before;
    must_be_low = !core_reset_history[2] && !core_reset_history[1];
    logic_in_reset = !core_reset_history[1];
    must_be_ready = core_reset_history[1] && core_reset_history[2];

    // the refusal as the writer flags it in the cycle that ends at this edge
    refused = !logic_in_reset && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && writer_frame_last(0, s_axis_tlast === 1'b1);
    if (refused && !refused_at_edge[(core_edge - 1) % 8]) begin
      refusal_start_edge = core_edge;
      waiting_rise_pending = 1;
    end
    refused_at_edge[core_edge % 8] = refused;

    // irq in every cycle in which IRQ_STATUS.WAITING alone can raise it
    if (irq_enable_edge != 0 && core_edge >= irq_enable_edge) begin
      irq_enable_model = irq_enable_next;
      irq_enable_edge = 0;
    end
    if (core_edge >= 4 && irq_expected_valid) begin
      if (irq_expected_exact && irq !== irq_expected)
        fail($sformatf("irq %b at clk edge %0d, expected %b from IRQ_STATUS.WAITING and IRQ_ENABLE 0x%0h", irq, core_edge - 1, irq_expected, irq_enable_model));
      else if (irq_expected && irq !== 1'b1)
        fail($sformatf("irq %b at clk edge %0d with IRQ_STATUS.WAITING set and enabled", irq, core_edge - 1));
    end

    // flops cleared by the core reset hold their reset value from the edge after the pin is first sampled low
    held_in_reset = logic_in_reset || !core_reset_history[0];
    irq_expected = !held_in_reset && waiting_bit && irq_enable_model[2];
    irq_expected_exact = irq_enable_model[1:0] == 2'b00;
    irq_expected_valid = control_settled && ctl_rst_n === 1'b1;

    // the core publishes at even edges from the second edge after its reset ends
    if (held_in_reset) begin
      core_live_edges = 0;
      waiting_bit = 0;
      waiting_rise_pending = 0;
      core_ready_model = 0;
    end else begin
      if (core_live_edges >= 2 && core_edge % 2 == 0) begin
        waiting_bit = waiting_rise_pending || (waiting_bit && waiting_clear_edge != core_edge);
        waiting_rise_pending = 0;
        core_ready_model = 1;
      end
      core_live_edges++;
    end

    if (core_edge >= 4) begin
      if (must_be_low) begin
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low during the core reset");
        if (res_valid !== 1'b0)
          fail("res_valid is not low during the core reset");
        if (irq !== 1'b0)
          fail("irq is not low during the core reset");
      end

      // pixel stream
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        beats_total++;
        last_beat_edge = core_edge;
        -> beat_event;
        errors_before = writer_errors[0];
        writer_step(0, s_axis_tuser, s_axis_tlast);
        if (writer_errors[0] != errors_before)
          model_stream_flag = 1;
        if (writer_started[0])
          last_start_edge = core_edge;
        if (writer_completed[0]) begin
          frames_total++;
          last_frame_edge = core_edge;
          -> frame_event;
          if (res_valid === 1'b1)
            fail("a frame's last beat was accepted while a record waited");
          if (expect_record.size() == 0) begin
            fail("a frame ended that the test did not announce");
            pending_record.push_back(64'h0);
            pending_mask.push_back(64'h0);
            pending_slot.push_back(-1);
            pending_label.push_back("unannounced");
          end else begin
            pending_record.push_back(expect_record.pop_front());
            pending_mask.push_back(expect_mask.pop_front());
            pending_slot.push_back(expect_slot.pop_front());
            pending_label.push_back(expect_label.pop_front());
          end
          pending_error.push_back(writer_frame_error[0]);
          pending_edge.push_back(core_edge);
        end
      end else if (must_be_ready && core_edge > tready_excused_until && s_axis_tready !== 1'b1 && !writer_frame_last(0, s_axis_tlast === 1'b1)) begin
        fail($sformatf("s_axis_tready low on line %0d beat %0d, which is not a frame's last beat", writer_line[0], writer_beat[0]));
      end

      // result record
      if (res_valid === 1'b1) begin
        if (!record_showing) begin
          record_showing = 1;
          record_held = res_data;
          records_total++;
          -> record_event;
          record_rise_edges.push_back(core_edge - 1);
          if (pending_record.size() == 0) begin
            fail($sformatf("record 0x%016h without a frame", res_data));
          end else begin
            latency = core_edge - 1 - pending_edge[0];
            record_latencies.push_back(latency);
            check(latency <= LATENCY_LIMIT, $sformatf("record %0d (%s) came %0d cycles after its last beat", records_total, pending_label[0], latency));
            compare_record(res_data);
            profile_slot = pending_slot[0];
          end
          model_seq++;
          model_frame_count++;
          model_last_record = res_data;
          model_done_flag = 1;
        end else if (res_data !== record_held) begin
          fail("res_data changed while the record waited");
          record_held = res_data;
        end
        if (res_ready === 1'b1) begin
          record_showing = 0;
          records_taken++;
          last_take_edge = core_edge;
          -> taken_event;
          if (pending_record.size() > 0) begin
            void'(pending_record.pop_front());
            void'(pending_mask.pop_front());
            void'(pending_slot.pop_front());
            void'(pending_label.pop_front());
            void'(pending_error.pop_front());
            void'(pending_edge.pop_front());
          end
        end
      end else begin
        if (record_showing && !logic_in_reset)
          fail("res_valid fell before the record was taken");
        if (res_valid !== 1'b0 && !must_be_low)
          fail("res_valid is unknown");
        record_showing = 0;
      end

      // interrupt
      if (irq !== irq_seen) begin
        irq_changes++;
        if (irq === 1'b1)
          irq_rise_edge = core_edge;
        else
          irq_fall_edge = core_edge;
        irq_seen = irq === 1'b1;
      end
    end
    if (logic_in_reset)
      core_state_reset();
    else
      core_in_reset = 0;
    waiting_bit_at_edge[core_edge % 8] = waiting_bit;
    core_ready_at_edge[core_edge % 8] = core_ready_model;
    core_reset_history = {core_reset_history[6:0], rst_n};
  end

  // control-side observations
  logic [7:0]  ctl_reset_history = 8'h00;
  int unsigned ctl_reset_count = 0;
  bit          ctl_in_reset = 1;
  bit          axi_outstanding = 0;
  bit          axi_kind_write = 0;
  logic [11:0] axi_address;
  int unsigned axi_accept_edge = 0;
  bit          axi_response_seen = 0;
  bit          axi_late_reported = 0;
  logic [1:0]  axi_held_response;
  logic [31:0] axi_held_data;
  int unsigned axi_aw_count = 0;
  int unsigned axi_ar_count = 0;
  int unsigned axi_b_count = 0;
  int unsigned axi_r_count = 0;
  int unsigned axi_last_aw_edge = 0;
  int unsigned axi_last_ar_edge = 0;
  logic [1:0]  axi_last_bresp = 2'b00;
  logic [1:0]  axi_last_rresp = 2'b00;
  logic [31:0] axi_last_rdata = 32'h0;
  int unsigned axi_last_wait = 0;

  function automatic bit window_address(input logic [11:0] address);
    return address >= ADDR_REF_ANG;
  endfunction

  // STATUS.WAITING is the refusal at the clk edge before the read's control edge. The copy is
  // cleared by the core reset and taken again only with CORE_RESET's fall, so a read showing
  // CORE_RESET shows no refusal.
  bit          status_waiting_expected = 0;
  int unsigned status_waiting_reads = 0;

  function automatic void check_status_read(input logic [31:0] data);
    logic expected;
    expected = data[2] === 1'b1 ? 1'b0 : status_waiting_expected;
    if (data[5] === 1'b1)
      status_waiting_reads++;
    check(data[31:6] === 26'h0, $sformatf("STATUS reads 0x%08h, with bits above WAITING set", data));
    check(data[5] === expected, $sformatf("STATUS read at control edge %0d: WAITING %b with CORE_RESET %b, expected %b",
                                          axi_accept_edge, data[5], data[2], expected));
  endfunction

  // IRQ_STATUS.WAITING as set or cleared at the clk edge before the read's control edge
  bit          irq_waiting_expected = 0;
  int unsigned irq_waiting_reads = 0;

  function automatic void check_irq_status_read(input logic [31:0] data);
    if (data[2] === 1'b1)
      irq_waiting_reads++;
    check(data[31:3] === 29'h0, $sformatf("IRQ_STATUS reads 0x%08h, with bits above WAITING set", data));
    check(data[2] === irq_waiting_expected, $sformatf("IRQ_STATUS read at control edge %0d: WAITING %b, expected %b",
                                                      axi_accept_edge, data[2], irq_waiting_expected));
  endfunction

  always @(posedge ctl_clk) begin : ctl_monitor
    bit must_be_low;
    bit logic_in_reset;
    bit aw_transfer;
    bit w_transfer;
    bit ar_transfer;
    int unsigned limit;
    must_be_low = !ctl_reset_history[2] && !ctl_reset_history[1];
    logic_in_reset = !ctl_reset_history[1];
    if (ctl_edge >= 4) begin
      if (must_be_low) begin
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("an AXI4-Lite ready is not low during the control reset");
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("an AXI4-Lite response valid is not low during the control reset");
        if (s_axil_bresp !== 2'b00 || s_axil_rresp !== 2'b00 || s_axil_rdata !== 32'h0)
          fail("AXI4-Lite response data is not low during the control reset");
      end else if (!logic_in_reset) begin
        aw_transfer = s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1;
        w_transfer = s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1;
        ar_transfer = s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1;
        if (s_axil_awready !== s_axil_wready)
          fail("s_axil_awready and s_axil_wready differ");
        if (aw_transfer != w_transfer)
          fail("write address and data were transferred in different cycles");
        limit = window_address(axi_address) ? 8 : 1;

        // write response
        if (s_axil_bvalid === 1'b1) begin
          if (!axi_outstanding || !axi_kind_write) begin
            fail("s_axil_bvalid without a write");
          end else begin
            if (!axi_response_seen) begin
              axi_response_seen = 1;
              axi_held_response = s_axil_bresp;
              axi_last_wait = ctl_edge - axi_accept_edge;
              if (limit == 1)
                check(axi_last_wait == 1, $sformatf("write to 0x%03h answered %0d cycles after its address", axi_address, axi_last_wait));
              else
                check(axi_last_wait <= limit, $sformatf("window write to 0x%03h answered %0d cycles after its address", axi_address, axi_last_wait));
              if (s_axil_bresp !== RESP_OKAY && s_axil_bresp !== RESP_SLVERR)
                fail($sformatf("write response %b", s_axil_bresp));
            end else if (s_axil_bresp !== axi_held_response)
              fail("s_axil_bresp changed before the response was taken");
            if (s_axil_bready === 1'b1) begin
              if (verbose)
                $display("%0.2f ns: control edge %0d write 0x%03h accepted at %0d answered %s", now_ns(), ctl_edge, axi_address, axi_accept_edge, response_name(s_axil_bresp));
              axi_b_count++;
              axi_last_bresp = s_axil_bresp;
              axi_outstanding = 0;
              axi_response_seen = 0;
            end
          end
        end else if (s_axil_bvalid !== 1'b0)
          fail("s_axil_bvalid is unknown");
        else if (axi_outstanding && axi_kind_write && axi_response_seen)
          fail("s_axil_bvalid fell before the response was taken");

        // read response
        if (s_axil_rvalid === 1'b1) begin
          if (!axi_outstanding || axi_kind_write) begin
            fail("s_axil_rvalid without a read");
          end else begin
            if (!axi_response_seen) begin
              axi_response_seen = 1;
              axi_held_response = s_axil_rresp;
              axi_held_data = s_axil_rdata;
              axi_last_wait = ctl_edge - axi_accept_edge;
              if (limit == 1)
                check(axi_last_wait == 1, $sformatf("read of 0x%03h answered %0d cycles after its address", axi_address, axi_last_wait));
              else
                check(axi_last_wait <= limit, $sformatf("window read of 0x%03h answered %0d cycles after its address", axi_address, axi_last_wait));
              if (s_axil_rresp !== RESP_OKAY && s_axil_rresp !== RESP_SLVERR)
                fail($sformatf("read response %b", s_axil_rresp));
              if ({axi_address[11:2], 2'b00} == ADDR_STATUS && s_axil_rresp === RESP_OKAY)
                check_status_read(s_axil_rdata);
              if ({axi_address[11:2], 2'b00} == ADDR_IRQ_STATUS && s_axil_rresp === RESP_OKAY)
                check_irq_status_read(s_axil_rdata);
            end else if (s_axil_rresp !== axi_held_response || s_axil_rdata !== axi_held_data)
              fail("s_axil_rdata or s_axil_rresp changed before the response was taken");
            if (s_axil_rready === 1'b1) begin
              if (verbose)
                $display("%0.2f ns: control edge %0d read 0x%03h accepted at %0d answered %s 0x%08h", now_ns(), ctl_edge, axi_address, axi_accept_edge, response_name(s_axil_rresp), s_axil_rdata);
              axi_r_count++;
              axi_last_rresp = s_axil_rresp;
              axi_last_rdata = s_axil_rdata;
              axi_outstanding = 0;
              axi_response_seen = 0;
            end
          end
        end else if (s_axil_rvalid !== 1'b0)
          fail("s_axil_rvalid is unknown");
        else if (axi_outstanding && !axi_kind_write && axi_response_seen)
          fail("s_axil_rvalid fell before the response was taken");

        if (axi_outstanding && !axi_response_seen && !axi_late_reported && ctl_edge - axi_accept_edge > limit) begin
          fail($sformatf("no response to the access of 0x%03h after %0d cycles", axi_address, limit));
          axi_late_reported = 1;
        end

        // address handshakes
        if (aw_transfer) begin
          if (axi_outstanding)
            fail("write accepted while an access was outstanding");
          axi_outstanding = 1;
          axi_kind_write = 1;
          axi_address = s_axil_awaddr;
          axi_accept_edge = ctl_edge;
          axi_response_seen = 0;
          axi_late_reported = 0;
          axi_aw_count++;
          axi_last_aw_edge = ctl_edge;

          // IRQ_ENABLE takes effect at the next clk edge, and a W1C clears at it if the core is ready
          if ({s_axil_awaddr[11:2], 2'b00} == ADDR_IRQ_ENABLE && s_axil_wstrb[0] === 1'b1) begin
            irq_enable_next = s_axil_wdata[2:0];
            irq_enable_edge = core_edge_of_ctl(ctl_edge) + 1;
          end
          if ({s_axil_awaddr[11:2], 2'b00} == ADDR_IRQ_STATUS && s_axil_wstrb[0] === 1'b1 && s_axil_wdata[2] === 1'b1
              && core_ready_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8])
            waiting_clear_edge = core_edge_of_ctl(ctl_edge) + 1;
        end
        if (ar_transfer) begin
          if (axi_outstanding)
            fail("read accepted while an access was outstanding");
          axi_outstanding = 1;
          axi_kind_write = 0;
          axi_address = s_axil_araddr;
          axi_accept_edge = ctl_edge;
          axi_response_seen = 0;
          axi_late_reported = 0;
          axi_ar_count++;
          if ({s_axil_araddr[11:2], 2'b00} == ADDR_STATUS)
            status_waiting_expected = refused_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8];
          if ({s_axil_araddr[11:2], 2'b00} == ADDR_IRQ_STATUS)
            irq_waiting_expected = waiting_bit_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8];
          axi_last_ar_edge = ctl_edge;
        end
      end
    end
    if (logic_in_reset) begin
      if (!ctl_in_reset)
        ctl_reset_count++;
      ctl_in_reset = 1;
      irq_enable_model = 3'b000;
      irq_enable_edge = 0;
      axi_outstanding = 0;
      axi_response_seen = 0;
    end else
      ctl_in_reset = 0;
    ctl_reset_history = {ctl_reset_history[6:0], ctl_rst_n};
    control_settled = ctl_reset_history[3:0] == 4'hF;
  end

  // stream driver
  initial begin : stream_driver
    int unsigned accepted_before;
    logic        ready_before;
    seed_process(1);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 32'h0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    accepted_before = 0;
    forever begin
      if (stream_in_flight) begin
        if (!stream_probe)
          while (beats_total == accepted_before && !stream_flush)
            @(beat_event or stream_event);
        core_step();
        if (beats_total != accepted_before) begin
          stream_in_flight = 0;
          void'(beat_queue.pop_front());
          if (beat_queue.size() == 0)
            -> stream_event;
        end
      end else if (beat_queue.size() == 0 && !stream_flush) begin
        while (beat_queue.size() == 0 && !stream_flush)
          @(stream_event);
        if ($realtime != core_fall_time)
          core_step();
      end else
        core_step();
      if (stream_flush) begin
        beat_queue.delete();
        stream_in_flight = 0;
        stream_flush = 0;
        -> stream_event;
      end
      if (!stream_in_flight) begin
        if (beat_queue.size() > 0 && core_edge + 1 < stream_not_before)
          core_wait(stream_not_before - 1 - core_edge);
        if (beat_queue.size() > 0 && (stream_gap_percent == 0 || $urandom_range(99) >= stream_gap_percent)) begin
          s_axis_tdata = beat_queue[0][31:0];
          s_axis_tlast = beat_queue[0][32];
          s_axis_tuser = beat_queue[0][33];
          s_axis_tvalid = 1'b1;
          stream_in_flight = 1;
          accepted_before = beats_total;
        end else begin
          s_axis_tvalid = 1'b0;
          s_axis_tlast = 1'b0;
          s_axis_tuser = 1'b0;
        end
      end

      // s_axis_tready must not follow s_axis_tvalid within a cycle
      if (stream_probe) begin
        #(half_period * 0.5);
        ready_before = s_axis_tready;
        s_axis_tvalid = !s_axis_tvalid;
        #(1ps);
        if (s_axis_tready !== ready_before)
          fail("s_axis_tready changed with s_axis_tvalid");
        s_axis_tvalid = !s_axis_tvalid;
      end
    end
  end

  function automatic void push_beat(input logic [33:0] beat);
    beat_queue.push_back(beat);
    -> stream_event;
  endfunction

  function automatic void queue_image(input int slot, input int first = 0, input int count = FRAME_BEATS);
    for (int i = first; i < first + count; i++)
      push_beat({i == 0, i % 32 == 31, case_image[slot][i]});
  endfunction

  function automatic void queue_junk(input int count, input int last_percent = 10);
    for (int i = 0; i < count; i++)
      push_beat({1'b0, $urandom_range(99) < last_percent, $urandom()});
  endfunction

  // records a frame and queues its beats
  function automatic void stream_frame(input int slot, input string label = "");
    announce(slot, label);
    queue_image(slot);
  endfunction

  task automatic wait_stream_empty(input int limit = 400000);
    if (beat_queue.size() > 0) begin
      expect_within(limit, $sformatf("the stream to drain, %0d beats left", beat_queue.size()));
      while (beat_queue.size() > 0)
        @(stream_event);
      waiting_deadline = 0;
      core_step();
    end
  endtask

  task automatic wait_beats(input int unsigned total, input int limit = 400000);
    if (beats_total < total) begin
      expect_within(limit, $sformatf("beat %0d", total));
      while (beats_total < total)
        @(beat_event);
      waiting_deadline = 0;
      core_step();
    end
  endtask

  task automatic wait_frames(input int unsigned total, input int limit = 400000);
    if (frames_total < total) begin
      expect_within(limit, $sformatf("frame %0d to start", total));
      while (frames_total < total)
        @(frame_event);
      waiting_deadline = 0;
      core_step();
    end
  endtask

  task automatic wait_records(input int unsigned total, input int limit = 2 * LATENCY_LIMIT);
    if (records_total < total) begin
      expect_within(limit, $sformatf("record %0d", total));
      while (records_total < total)
        @(record_event);
      waiting_deadline = 0;
      core_step();
    end
  endtask

  task automatic wait_taken(input int unsigned total, input int limit = 2 * LATENCY_LIMIT);
    if (records_taken < total) begin
      expect_within(limit, $sformatf("record %0d to be taken", total));
      while (records_taken < total)
        @(taken_event);
      waiting_deadline = 0;
      core_step();
    end
  endtask

  // the next record to be presented, and taken
  task automatic wait_next_record(input int limit);
    int unsigned taken;
    taken = records_taken;
    wait_records(records_total + 1, limit);
    wait_taken(taken + 1, limit);
  endtask

  task automatic wait_until_edge(input int unsigned edge_index);
    if (core_edge < edge_index)
      core_wait(edge_index - core_edge);
  endtask

  // result record ready
  int res_ready_percent = 100;

  function automatic void set_ready(input int percent);
    res_ready_percent = percent;
    -> ready_mode_event;
  endfunction

  initial begin : result_driver
    int percent;
    seed_process(2);
    res_ready = 1'b0;
    forever begin
      percent = res_ready_percent;
      if (percent >= 100 || percent <= 0) begin
        res_ready = percent >= 100;
        while (res_ready_percent == percent)
          @(ready_mode_event);
      end else begin
        @(negedge clk);
        if (res_ready_percent == percent)
          res_ready = $urandom_range(99) < percent;
      end
    end
  end

  // AXI4-Lite master
  bit          request_write [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data [$];
  logic [3:0]  request_strobes [$];
  int unsigned request_count = 0;
  int unsigned served_count = 0;
  logic [1:0]  served_response [int unsigned];
  logic [31:0] served_data [int unsigned];
  bit axi_lock = 0;
  int axi_ready_percent = 100;
  int axi_skew = 0;
  int axi_accept_latency = 0;

  function automatic logic axi_ready_choice();
    return axi_ready_percent >= 100 ? 1'b1 : $urandom_range(99) < axi_ready_percent;
  endfunction

  task automatic axi_acquire();
    while (axi_lock || request_write.size() > 0)
      core_step();
    axi_lock = 1;
  endtask

  task automatic axi_write_cycle(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
    int unsigned aw_before;
    int unsigned b_before;
    int unsigned resets_before;
    int aw_delay;
    int w_delay;
    bit accepted;
    ctl_align();
    aw_before = axi_aw_count;
    b_before = axi_b_count;
    resets_before = ctl_reset_count;
    aw_delay = axi_skew > 0 ? $urandom_range(axi_skew) : 0;
    w_delay = axi_skew > 0 ? $urandom_range(axi_skew) : 0;
    response = RESP_NONE;
    accepted = 0;
    for (int cycle = 0; cycle < 64 && !ctl_in_reset; cycle++) begin
      if (cycle >= aw_delay) begin
        s_axil_awaddr = address;
        s_axil_awvalid = 1'b1;
      end
      if (cycle >= w_delay) begin
        s_axil_wdata = data;
        s_axil_wstrb = strobes;
        s_axil_wvalid = 1'b1;
      end
      s_axil_bready = axi_ready_choice();
      ctl_step();
      if (axi_aw_count != aw_before) begin
        accepted = 1;
        break;
      end
      if (ctl_reset_count != resets_before)
        break;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    if (accepted) begin
      for (int cycle = 0; cycle < 64; cycle++) begin
        if (axi_b_count != b_before || ctl_reset_count != resets_before)
          break;
        s_axil_bready = axi_ready_choice();
        ctl_step();
      end
      if (axi_b_count != b_before)
        response = axi_last_bresp;
    end
    if (response === RESP_NONE && ctl_reset_count == resets_before && !ctl_in_reset)
      fail($sformatf("write to 0x%03h got no %s", address, accepted ? "response" : "handshake"));
    s_axil_bready = 1'b0;
  endtask

  task automatic axi_read_cycle(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned ar_before;
    int unsigned r_before;
    int unsigned resets_before;
    int ar_delay;
    bit accepted;
    ctl_align();
    ar_before = axi_ar_count;
    r_before = axi_r_count;
    resets_before = ctl_reset_count;
    ar_delay = axi_skew > 0 ? $urandom_range(axi_skew) : 0;
    response = RESP_NONE;
    data = 32'hx;
    accepted = 0;
    for (int cycle = 0; cycle < 64 && !ctl_in_reset; cycle++) begin
      if (cycle >= ar_delay) begin
        s_axil_araddr = address;
        s_axil_arvalid = 1'b1;
      end
      s_axil_rready = axi_ready_choice();
      ctl_step();
      if (axi_ar_count != ar_before) begin
        accepted = 1;
        break;
      end
      if (ctl_reset_count != resets_before)
        break;
    end
    s_axil_arvalid = 1'b0;
    if (accepted) begin
      for (int cycle = 0; cycle < 64; cycle++) begin
        if (axi_r_count != r_before || ctl_reset_count != resets_before)
          break;
        s_axil_rready = axi_ready_choice();
        ctl_step();
      end
      if (axi_r_count != r_before) begin
        response = axi_last_rresp;
        data = axi_last_rdata;
      end
    end
    if (response === RESP_NONE && ctl_reset_count == resets_before && !ctl_in_reset)
      fail($sformatf("read of 0x%03h got no %s", address, accepted ? "response" : "handshake"));
    s_axil_rready = 1'b0;
  endtask


  // one process runs every access, so the access code is built once
  initial begin : axi_master
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobes;
    logic [1:0]  response;
    logic [31:0] expected;
    seed_process(3);
    forever begin
      while (request_write.size() == 0 || axi_lock)
        @(request_event);
      axi_lock = 1;
      write = request_write.pop_front();
      address = request_address.pop_front();
      data = request_data.pop_front();
      strobes = request_strobes.pop_front();
      if (write)
        axi_write_cycle(address, data, strobes, response);
      else
        axi_read_cycle(address, data, response);
      if (write && response === RESP_OKAY)
        shadow_write(address, data, strobes);
      if (!write && response === RESP_OKAY && expected_read(address, expected))
        check(data === expected, $sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, data, expected));
      served_response[served_count + 1] = response;
      served_data[served_count + 1] = data;
      served_count++;
      axi_lock = 0;
      -> served_event;
    end
  end

  function automatic int unsigned axi_submit(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    request_strobes.push_back(strobes);
    request_count++;
    -> request_event;
    return request_count;
  endfunction

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, output logic [1:0] response);
    int unsigned ticket;
    ticket = axi_submit(1, address, data, strobes);
    while (served_count < ticket)
      @(served_event);
    response = served_response[ticket];
    served_response.delete(ticket);
    served_data.delete(ticket);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int unsigned ticket;
    ticket = axi_submit(0, address, 32'h0, 4'h0);
    while (served_count < ticket)
      @(served_event);
    response = served_response[ticket];
    data = served_data[ticket];
    served_response.delete(ticket);
    served_data.delete(ticket);
  endtask

  // control register copies
  logic [31:0] shadow_ctrl;
  logic [31:0] shadow_irq_enable;
  logic [31:0] shadow_centre;
  logic [31:0] shadow_shift;
  logic [31:0] shadow_reference [512];
  bit          shadow_reference_known [512];

  function automatic void shadow_control_reset();
    shadow_ctrl = 32'h1;
    shadow_irq_enable = 32'h0;
    shadow_centre = CENTRE_RESET;
    shadow_shift = 32'h0;
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobes, input logic [31:0] fields);
    return ((old & ~strobe_mask(strobes)) | (data & strobe_mask(strobes))) & fields;
  endfunction

  function automatic int reference_index(input logic [11:0] address);
    if (address >= ADDR_REF_ANG && address < ADDR_REF_XY)
      return (address - ADDR_REF_ANG) >> 2;
    if (address >= ADDR_REF_XY && address < ADDR_PROFILE)
      return 256 + ((address - ADDR_REF_XY) >> 2);
    return -1;
  endfunction

  function automatic logic [11:0] reference_address(input int index);
    return index < 256 ? ADDR_REF_ANG + 12'(4 * index) : ADDR_REF_XY + 12'(4 * (index - 256));
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
    int index;
    case ({address[11:2], 2'b00})
      ADDR_CTRL:       shadow_ctrl = merge(shadow_ctrl, data, strobes, 32'h3);
      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, data, strobes, 32'h7);
      ADDR_CENTRE:     shadow_centre = merge(shadow_centre, data, strobes, 32'hFFFF_FFFF);
      ADDR_SHIFT:      shadow_shift = merge(shadow_shift, data, strobes, 32'h1F1F);
      default: begin
        index = reference_index({address[11:2], 2'b00});
        if (index >= 0 && strobes == 4'hF) begin
          shadow_reference[index] = data;
          shadow_reference_known[index] = 1;
        end
      end
    endcase
  endfunction

  // the value a read must return, where the bench knows it
  function automatic bit expected_read(input logic [11:0] address, output logic [31:0] value);
    int index;
    logic [11:0] word;
    word = {address[11:2], 2'b00};
    value = 32'h0;
    case (word)
      ADDR_ID:          value = ID_VALUE;
      ADDR_CTRL:        value = shadow_ctrl;
      ADDR_IRQ_ENABLE:  value = shadow_irq_enable;
      ADDR_CENTRE:      value = shadow_centre;
      ADDR_SHIFT:       value = shadow_shift;
      ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_FRAME_COUNT, ADDR_RESULT_LO, ADDR_RESULT_HI, ADDR_ERR_COUNT:
        return 0;
      default: begin
        if (word < ADDR_REF_ANG)
          return 1;
        index = reference_index(word);
        if (index >= 0) begin
          value = shadow_reference[index];
          return shadow_reference_known[index];
        end
        if (profile_slot < 0)
          return 0;
        index = (word - ADDR_PROFILE) >> 2;
        value = case_profile[profile_slot][shadow_ctrl[1] ? 256 + index : index];
        return 1;
      end
    endcase
    return 1;
  endfunction

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    axi_write(address, data, strobes, response);
    check(response === RESP_OKAY, $sformatf("write of 0x%08h to 0x%03h answered %s", data, address, response_name(response)));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === RESP_OKAY, $sformatf("read of 0x%03h answered %s", address, response_name(response)));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === RESP_OKAY, $sformatf("%s: read of 0x%03h answered %s", label, address, response_name(response)));
    if (response === RESP_OKAY)
      check((data & mask) === (expected & mask), $sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", label, address, data, expected, mask));
  endtask

  task automatic expect_response(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, input logic [1:0] expected, input string label);
    logic [1:0]  response;
    logic [31:0] value;
    if (write)
      axi_write(address, data, strobes, response);
    else
      axi_read(address, value, response);
    check(response === expected, $sformatf("%s: %s 0x%03h answered %s, expected %s", label, write ? "write to" : "read of", address, response_name(response), response_name(expected)));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] response;
    axi_read(ADDR_STATUS, status, response);
    check(response === RESP_OKAY, $sformatf("read of STATUS answered %s", response_name(response)));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string label);
    logic [31:0] status;
    int unsigned start;
    start = core_edge;
    forever begin
      read_status(status);
      if ((status & mask) == value)
        break;
      if (core_edge - start > limit) begin
        fail($sformatf("%s: STATUS stayed 0x%08h for %0d cycles", label, status, limit));
        break;
      end
    end
  endtask

  // engine control
  task automatic hold_engine();
    write_reg(ADDR_CTRL, shadow_ctrl | 32'h1);
  endtask

  task automatic release_engine();
    write_reg(ADDR_CTRL, shadow_ctrl & ~32'h1);
  endtask

  task automatic wait_ready(input int limit = 2 * LATENCY_LIMIT);
    wait_status(STATUS_READY, STATUS_READY, limit, "waiting for the windows to open");
  endtask

  task automatic load_reference(input int slot);
    for (int i = 0; i < 512; i++)
      if (!shadow_reference_known[i] || shadow_reference[i] !== case_reference[slot][i])
        write_reg(reference_address(i), case_reference[slot][i]);
  endtask

  task automatic configure(input int slot);
    if (shadow_centre !== case_centre[slot])
      write_reg(ADDR_CENTRE, case_centre[slot]);
    if (shadow_shift !== case_shift[slot])
      write_reg(ADDR_SHIFT, case_shift[slot]);
  endtask

  // with the engine held: reference, configuration, release
  task automatic prepare(input int slot);
    if (!shadow_ctrl[0])
      hold_engine();
    wait_ready();
    load_reference(slot);
    configure(slot);
    release_engine();
  endtask

  // the reads are compared with the expected profile as they return
  task automatic check_profile(input int slot, input string label);
    logic [31:0] data;
    logic [31:0] control;
    int unsigned failures_before;
    control = shadow_ctrl;
    failures_before = fail_count;
    check(profile_slot == slot, {label, ": the last record belongs to this case"});
    for (int select = 0; select < 2; select++) begin
      write_reg(ADDR_CTRL, (control & ~32'h2) | (select ? 32'h2 : 32'h0));
      for (int i = 0; i < 256; i++)
        read_reg(ADDR_PROFILE + 12'(4 * i), data);
    end
    check(fail_count == failures_before, $sformatf("%s: profile read-back failed %0d checks", label, fail_count - failures_before));
    write_reg(ADDR_CTRL, control);
  endtask

  // core registers, read while the core is quiet
  task automatic check_core_registers(input string label);
    expect_reg(ADDR_FRAME_COUNT, model_frame_count, 32'hFFFF_FFFF, label);
    expect_reg(ADDR_RESULT_LO, model_last_record[31:0], 32'hFFFF_FFFF, label);
    expect_reg(ADDR_RESULT_HI, model_last_record[63:32], 32'hFFFF_FFFF, label);
    expect_reg(ADDR_ERR_COUNT, writer_errors[0], 32'hFFFF_FFFF, label);
    // WAITING is held to the bench's cycle model by the control monitor on every read
    expect_reg(ADDR_IRQ_STATUS, {30'h0, model_stream_flag, model_done_flag}, ~IRQ_WAITING, label);
  endtask

  task automatic clear_interrupts(input logic [31:0] bits);
    write_reg(ADDR_IRQ_STATUS, bits);
    if (bits[0])
      model_done_flag = 0;
    if (bits[1])
      model_stream_flag = 0;
  endtask

  // resets
  task automatic core_reset(input int cycles);
    core_step();
    rst_n = 1'b0;
    core_wait(cycles);
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset(input int cycles);
    ctl_step();
    ctl_rst_n = 1'b0;
    repeat (cycles)
      ctl_step();
    ctl_rst_n = 1'b1;
    shadow_control_reset();
  endtask

  // both pins low together; the control reset starts offset clk cycles after the core one
  task automatic both_reset(input int offset);
    int core_left;
    int ctl_left;
    int ctl_start;
    core_step();
    rst_n = 1'b0;
    core_left = CORE_RESET_MINIMUM;
    ctl_left = -1;
    ctl_start = offset;
    while (core_left > 0 || ctl_left != 0) begin
      if (ctl_start == 0 && ctl_left < 0) begin
        ctl_rst_n = 1'b0;
        ctl_left = 2 * CTL_RESET_MINIMUM;
      end
      core_step();
      ctl_start--;
      if (core_left > 0) begin
        core_left--;
        if (core_left == 0)
          rst_n = 1'b1;
      end
      if (ctl_left > 0) begin
        ctl_left--;
        if (ctl_left == 0)
          ctl_rst_n = 1'b1;
      end
    end
    shadow_control_reset();
  endtask

  task automatic wait_out_of_reset();
    while (core_in_reset || ctl_in_reset || rst_n !== 1'b1 || ctl_rst_n !== 1'b1)
      core_step();
    core_wait(4);
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    set_ready(100);
    s_axil_awaddr = 12'h0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = 32'h0;
    s_axil_wstrb = 4'h0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = 12'h0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    shadow_control_reset();
    for (int i = 0; i < 512; i++) begin
      shadow_reference[i] = 32'h0;
      shadow_reference_known[i] = 0;
    end
    writer_reset(0);
    writer_reset(1);
    core_wait(2 * CTL_RESET_MINIMUM + 8);
    rst_n = 1'b1;
    core_wait(3);
    ctl_step();
    ctl_rst_n = 1'b1;
    wait_out_of_reset();
  endtask

  // stream files: parse with the reference writer, then queue
  int stream_frames;
  bit stream_complete;

  function automatic bit load_stream(input string name, input bit queue);
    string path;
    int    count;
    bit    written [FRAME_BEATS];
    path = {"tests/cases/", name, ".stream"};
    stream_buffer[0] = 36'hA_A5A5_5A5A;
    $readmemh(path, stream_buffer);
    if (stream_buffer[0] == 36'hA_A5A5_5A5A) begin
      fail({"cannot read ", path});
      return 0;
    end
    count = int'(stream_buffer[0]);
    if (count <= 0 || count > STREAM_LIMIT) begin
      fail($sformatf("%s holds %0d beats", path, count));
      return 0;
    end
    writer_reset(1);
    stream_frames = 0;
    stream_complete = 0;
    for (int i = 0; i < FRAME_BEATS; i++)
      written[i] = 0;
    for (int i = 1; i <= count; i++) begin
      writer_step(1, stream_buffer[i][33], stream_buffer[i][32]);
      if (writer_started[1])
        for (int j = 0; j < FRAME_BEATS; j++)
          written[j] = 0;
      if (writer_written[1] >= 0)
        written[writer_written[1]] = 1;
      if (writer_completed[1]) begin
        stream_frames++;
        stream_complete = 1;
        for (int j = 0; j < FRAME_BEATS; j++)
          if (!written[j])
            stream_complete = 0;
      end
      if (queue)
        push_beat(stream_buffer[i][33:0]);
    end
    return 1;
  endfunction

  // workload: virus, wl_rand0, virus, wl_rand1 with the engine never idle
  task automatic run_workload();
    int          virus;
    int          order [4];
    string       labels [4];
    int unsigned accepted [4];
    int unsigned stream_start;
    int unsigned beats_before;
    int unsigned virus_from;
    int unsigned virus_to;
    int unsigned latency_max;
    int unsigned interval_max;
    int unsigned pass2_from;
    int unsigned pass2_to;
    virus = case_slot("virus");
    order[0] = virus;
    order[1] = case_slot("wl_rand0");
    order[2] = virus;
    order[3] = case_slot("wl_rand1");
    labels = '{"virus frame 1", "wl_rand0", "virus frame 2", "wl_rand1"};
    for (int i = 1; i < 4; i++) begin
      check(case_centre[order[i]] === case_centre[virus] && case_shift[order[i]] === case_shift[virus], {case_names[order[i]], " has the virus configuration"});
      for (int j = 0; j < 512; j++)
        if (case_reference[order[i]][j] !== case_reference[virus][j]) begin
          fail({case_names[order[i]], " does not use the virus reference"});
          break;
        end
    end
    prepare(virus);
    stream_frame(virus, labels[0]);
    wait_frames(1);
    accepted[0] = last_frame_edge;
    virus_from = 0;
    virus_to = 0;

    // each next frame streams while the previous one's angular correlation runs
    for (int f = 1; f < 4; f++) begin
      stream_start = accepted[f - 1] + PASS1_CYCLES + 200;
      stream_not_before = stream_start;
      beats_before = beats_total;
      stream_frame(order[f], labels[f]);
      wait_beats(beats_before + FRAME_BEATS - 1);
      check(last_start_edge == stream_start && last_beat_edge == stream_start + FRAME_BEATS - 2,
            $sformatf("%s streamed from cycle %0d to %0d, planned %0d to %0d", labels[f], last_start_edge, last_beat_edge, stream_start, stream_start + FRAME_BEATS - 2));
      if (f == 1) begin
        virus_from = last_start_edge;
        virus_to = last_beat_edge;
      end
      wait_frames(f + 1);
      accepted[f] = last_frame_edge;
      check(accepted[f] <= record_rise_edges[f - 1] + 4, $sformatf("%s started %0d cycles after the previous record", labels[f], accepted[f] - record_rise_edges[f - 1]));
    end
    wait_records(4);
    wait_taken(4);

    // figures
    latency_max = 0;
    interval_max = 0;
    for (int i = 0; i < 4; i++) begin
      if (record_latencies[i] > latency_max)
        latency_max = record_latencies[i];
      if (i > 0 && record_rise_edges[i] - record_rise_edges[i - 1] > interval_max)
        interval_max = record_rise_edges[i] - record_rise_edges[i - 1];
    end
    check(latency_max <= LATENCY_LIMIT, $sformatf("result latency %0d cycles", latency_max));
    check(interval_max <= LATENCY_LIMIT, $sformatf("frame interval %0d cycles", interval_max));

    // the angular correlation runs from the end of pass 1 for at least 6,890 cycles (10 lanes)
    check(virus_from >= accepted[0] + PASS1_CYCLES && virus_to <= accepted[0] + PASS1_CYCLES + 6890,
          "the virus window lies inside the first frame's angular correlation");
    pass2_from = accepted[1] + 26000;
    pass2_to = accepted[1] + 39000;
    check(pass2_to < record_rise_edges[1], "the pass 2 window ends before the record");
    $display("FIGURE result_latency_cycles %0d", latency_max);
    $display("FIGURE frame_cycles %0d", interval_max);
    $display("FIGURE virus_from_ns %0d", $rtoi(edge_ns(virus_from)) + 1);
    $display("FIGURE virus_to_ns %0d", $rtoi(edge_ns(virus_to)));
    $display("FIGURE pass2_from_ns %0d", $rtoi(edge_ns(pass2_from)) + 1);
    $display("FIGURE pass2_to_ns %0d", $rtoi(edge_ns(pass2_to)));
  endtask

  // W1C of IRQ_STATUS.DONE timed against the next record, which comes a known latency after its
  // frame starts. offset is the cycle of the clear's update of the bit less that of the record's.
  task automatic done_race(input int unsigned frame_edge, input int unsigned latency, input int unsigned done_delay,
                           input int unsigned fall_delay, input int offset, output bit placed);
    int unsigned record_edge;
    int unsigned double_target;
    int unsigned changes_before;
    int unsigned records_before;
    bit          expected;
    logic [31:0] status;
    logic [1:0]  response;
    placed = 0;
    record_edge = frame_edge + latency;
    double_target = record_edge + done_delay + offset - fall_delay + 1;
    if (double_target % 2 != 0)
      return;
    check(irq === 1'b1 && model_done_flag, "IRQ_STATUS.DONE set before the DONE race");
    records_before = records_total;
    changes_before = irq_changes;
    write_at(ADDR_IRQ_STATUS, IRQ_DONE, double_target / 2, placed);
    wait_records(records_before + 1);
    core_wait(20);
    check(record_rise_edges[records_before] == record_edge,
          $sformatf("DONE race %0d: record at cycle %0d, planned %0d", offset, record_rise_edges[records_before], record_edge));
    expected = offset <= 0;
    axi_read(ADDR_IRQ_STATUS, status, response);
    check(response === RESP_OKAY && status[0] === expected,
          $sformatf("a clear %0d cycles after a new record leaves IRQ_STATUS.DONE %b, expected %b", offset, status[0], expected));
    check(irq === expected, $sformatf("DONE race %0d: irq %b", offset, irq));
    if (offset == 0)
      check(irq_changes == changes_before, "a clear in the cycle of a new record leaves irq high throughout");
    if (offset < 0)
      check(irq_changes == changes_before + 2, $sformatf("DONE race %0d: irq changed %0d times, expected a fall and a rise", offset, irq_changes - changes_before));
    if (verbose)
      $display("DONE race %0d: record at %0d, clear accepted at %0d, irq changes %0d", offset, record_edge, core_edge_of_ctl(axi_last_aw_edge), irq_changes - changes_before);
    model_done_flag = expected;
  endtask

  // posed and special images: records and profile read-back, enough frames from one reset for SEQ to wrap
  localparam int POSE_FRAMES = 17;

  task automatic run_poses();
    string       names [POSE_FRAMES];
    int          slots [POSE_FRAMES];
    int unsigned release_edge;
    int unsigned frame_edge;
    int unsigned handshake;
    int unsigned latency [2];
    bit          latency_known [2];
    int unsigned done_delay;
    int unsigned fall_delay;
    int          race_offsets [3];
    int          races;
    bit          placed;
    names = '{"edge_r0", "edge_r9", "edge_r200_t", "edge_r100", "rand1", "rand2", "corner", "ref_offset", "edge_offc",
              "tie", "sat", "lag_ends", "lag_ends_b", "lag_beyond", "wl_rand0", "wl_rand1", "rand0"};
    race_offsets = '{-2, 0, 2};
    races = 0;
    latency_known = '{0, 0};
    done_delay = 0;
    fall_delay = 0;
    for (int i = 0; i < POSE_FRAMES; i++)
      slots[i] = case_slot(names[i]);
    calibrate_accept_latency();
    write_reg(ADDR_IRQ_ENABLE, IRQ_DONE);
    prepare(slots[0]);
    stream_frame(slots[0]);
    for (int i = 0; i < POSE_FRAMES; i++) begin
      wait_frames(i + 1);
      frame_edge = last_frame_edge;
      hold_engine();
      expect_reg(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_READY | STATUS_WAITING, {names[i], " in progress"});
      if (i == 1) begin
        expect_response(1, reference_address(300), 32'h0BAD_F00D, 4'hF, RESP_SLVERR, "reference write with HOLD set while a frame runs");
        expect_response(0, reference_address(7), 32'h0, 4'hF, RESP_SLVERR, "reference read with HOLD set while a frame runs");
        expect_response(0, ADDR_PROFILE + 12'h3FC, 32'h0, 4'hF, RESP_SLVERR, "PROFILE read with HOLD set while a frame runs");
      end
      if (i + 1 < POSE_FRAMES)
        stream_frame(slots[i + 1]);
      if (i >= 2 && races < 3 && latency_known[frame_edge % 2]) begin
        done_race(frame_edge, latency[frame_edge % 2], done_delay, fall_delay, race_offsets[races], placed);
        if (placed)
          races++;
      end
      wait_records(i + 1);
      wait_taken(i + 1);
      latency[frame_edge % 2] = record_latencies[i];
      latency_known[frame_edge % 2] = 1;

      // irq delays from the first record and a clear
      if (i == 0) begin
        core_wait(8);
        check(irq === 1'b1, "irq follows IRQ_STATUS.DONE");
        done_delay = irq_rise_edge - record_rise_edges[0];
        clear_interrupts(IRQ_DONE);
        handshake = core_edge_of_ctl(axi_last_aw_edge);
        core_wait(8);
        check(irq === 1'b0 && irq_fall_edge > handshake, "the clear of DONE lowers irq");
        fall_delay = irq_fall_edge - handshake;
      end
      wait_ready();
      check_core_registers(names[i]);
      check_profile(slots[i], names[i]);
      if (i + 1 < POSE_FRAMES) begin
        wait_beats((i + 2) * FRAME_BEATS - 1);
        check(frames_total == i + 1, {names[i + 1], " waits on its last beat while the engine is held"});
        wait_ready();
        load_reference(slots[i + 1]);
        configure(slots[i + 1]);
        release_engine();
        release_edge = core_edge_of_ctl(axi_last_aw_edge);
        wait_frames(i + 2);
        check(last_frame_edge - release_edge <= MEANS_CYCLES + 16,
              $sformatf("%s started %0d cycles after the release", names[i + 1], last_frame_edge - release_edge));
      end
    end
    check(races == 3, $sformatf("%0d DONE races placed", races));
    check(records_total == POSE_FRAMES && model_last_record[27:24] == 4'd0, "SEQ wraps to 0 on the 17th record after a reset");
  endtask

  // a frame that starts with TUSER and TLAST together, a restart, short and long lines
  function automatic void queue_damaged(input int slot);
    push_beat({1'b1, 1'b1, case_image[slot][0]});
    for (int i = 32; i < 6 * 32; i++)
      push_beat({1'b0, i % 32 == 31, ~case_image[slot][i]});
    for (int line = 0; line < 128; line++) begin
      if (line == 10) begin
        for (int b = 0; b < 20; b++)
          push_beat({1'b0, b == 19, case_image[slot][line * 32 + b]});
      end else if (line == 20) begin
        push_beat({1'b0, 1'b1, case_image[slot][line * 32]});
      end else if (line == 30 || line == 127) begin
        for (int b = 0; b < 32; b++)
          push_beat({1'b0, 1'b0, case_image[slot][line * 32 + b]});
        for (int b = 0; b < 5; b++)
          push_beat({1'b0, b == 4, $urandom()});
      end else begin
        for (int b = 0; b < 32; b++)
          push_beat({line == 0 && b == 0, b == 31, case_image[slot][line * 32 + b]});
      end
    end
  endfunction

  // errors on back-to-back beats: ten one-beat lines, then a long line cut by a restart among its discarded beats
  function automatic void queue_error_burst(input int slot);
    push_beat({1'b1, 1'b0, case_image[slot][0]});
    push_beat({1'b0, 1'b1, case_image[slot][1]});
    for (int line = 1; line < 10; line++)
      push_beat({1'b0, 1'b1, case_image[slot][line * 32]});
    for (int b = 0; b < 32; b++)
      push_beat({1'b0, 1'b0, case_image[slot][10 * 32 + b]});
    for (int b = 0; b < 4; b++)
      push_beat({1'b0, 1'b0, $urandom()});
    push_beat({1'b1, 1'b0, case_image[slot][0]});

    // a whole line 0, then a restart on the 33rd beat of line 1, which counts once
    for (int i = 1; i < 64; i++)
      push_beat({1'b0, i == 31, case_image[slot][i]});
    push_beat({1'b1, 1'b0, case_image[slot][0]});
  endfunction

  task automatic check_error_state(input string label);
    core_wait(8);
    check_core_registers(label);
    check(irq === model_stream_flag, $sformatf("%s: irq %b with IRQ_STATUS.STREAM %b enabled", label, irq, model_stream_flag));
    clear_interrupts(IRQ_DONE | IRQ_STREAM);
    core_wait(8);
    check(irq === 1'b0, {label, ": irq stays high after the clear"});
    expect_reg(ADDR_IRQ_STATUS, 32'h0, ~IRQ_WAITING, {label, " after the clear"});
  endtask

  // edge_r0 and rand0 fill the two buffers, between core resets
  task automatic fill_buffers(input int edge0, input int random0);
    core_reset(CORE_RESET_MINIMUM);
    wait_out_of_reset();
    prepare(edge0);
    stream_frame(edge0, "edge_r0 before a stream case");
    wait_frames(frames_total + 1);
    announce(random0, "rand0 cut by a reset", 0);
    queue_image(random0);
    wait_frames(frames_total + 1);
    core_reset(CORE_RESET_MINIMUM);
    wait_out_of_reset();
  endtask

  task automatic run_stream_case(input string name);
    int slot;
    slot = case_slot(name, 0);
    void'(load_stream(name, 0));
    check(stream_frames == 1, $sformatf("%s.stream holds %0d complete frames", name, stream_frames));
    hold_engine();
    prepare(slot);
    announce(slot, name);
    void'(load_stream(name, 1));
    wait_next_record(4 * LATENCY_LIMIT);
    check(pending_record.size() == 0, {name, ": no record left behind"});
    check_error_state(name);
  endtask

  // stream errors, loose beats, ERR_COUNT, IRQ_STATUS.STREAM and recovery
  task automatic run_stream();
    int          edge0;
    int          random0;
    string       cases [3];
    int unsigned beats_before;
    int unsigned errors_before;
    edge0 = case_slot("edge_r0");
    random0 = case_slot("rand0");
    cases = '{"err_short", "err_long", "err_tuser"};
    write_reg(ADDR_IRQ_ENABLE, IRQ_STREAM);

    // loose beats before TUSER are dropped without an error
    prepare(edge0);
    queue_junk(45, 20);
    stream_frame(edge0, "edge_r0 after loose beats");
    wait_frames(1);
    announce(random0, "rand0 cut by a reset", 0);
    queue_image(random0);
    wait_frames(2);
    check(records_total == 1, "edge_r0 reported before rand0 started");
    core_reset(CORE_RESET_MINIMUM);
    wait_out_of_reset();
    check_core_registers("after the core reset");

    for (int c = 0; c < 3; c++) begin
      void'(load_stream(cases[c], 0));
      if (c > 0 && !stream_complete)
        fill_buffers(edge0, random0);
      run_stream_case(cases[c]);

      // the buffer that holds rand0 takes a damaged rand0, then a clean frame
      if (c == 0) begin
        hold_engine();
        prepare(random0);
        announce(random0, "rand0 with TUSER and TLAST together, a restart, short and long lines");
        beats_before = beats_total;
        errors_before = writer_errors[0];
        queue_junk(20, 30);
        queue_error_burst(random0);
        wait_stream_empty();
        check(beats_total == beats_before + 132 && writer_errors[0] == errors_before + 13, $sformatf("the error burst counted %0d errors", writer_errors[0] - errors_before));
        core_wait(8);
        expect_reg(ADDR_ERR_COUNT, writer_errors[0], 32'hFFFF_FFFF, "after the error burst");
        stream_gap_percent = 25;
        queue_damaged(random0);
        wait_next_record(3 * LATENCY_LIMIT);
        stream_gap_percent = 0;
        check(pending_error.size() == 0 && writer_errors[0] >= 6, $sformatf("%0d stream errors counted", writer_errors[0]));
        check_error_state("damaged rand0");
        hold_engine();
        prepare(edge0);
        stream_frame(edge0, "edge_r0 after stream errors");
        wait_next_record(2 * LATENCY_LIMIT);
        check_error_state("edge_r0 after stream errors");
      end
    end

    hold_engine();
    prepare(random0);
    stream_frame(random0, "rand0 after the stream cases");
    wait_next_record(2 * LATENCY_LIMIT);
    check_error_state("rand0 after the stream cases");

    // a restart with TLAST on line 127 waits like a frame's last beat
    hold_engine();
    wait_ready();
    beats_before = beats_total;
    announce(random0, "rand0 restarted on line 127");
    queue_image(random0, 0, 127 * 32 + 5);
    push_beat({1'b1, 1'b1, case_image[random0][0]});
    wait_beats(beats_before + 127 * 32 + 5);
    core_wait(300);
    check(beats_total == beats_before + 127 * 32 + 5, "a restart with TLAST on line 127 waits while the engine is held");
    prepare(random0);
    queue_image(random0, 32, FRAME_BEATS - 32);
    wait_next_record(2 * LATENCY_LIMIT);
    check(pending_error.size() == 0, "rand0 restarted on line 127 is reported");
    check_error_state("rand0 restarted on line 127");
  endtask

  // result back-pressure
  task automatic run_backpressure();
    int          virus;
    int          random0;
    int          random1;
    int unsigned beats_before;
    stream_probe = 1;
    virus = case_slot("virus");
    random0 = case_slot("wl_rand0");
    random1 = case_slot("wl_rand1");
    write_reg(ADDR_IRQ_ENABLE, IRQ_DONE);
    prepare(virus);
    set_ready(0);
    stream_frame(virus, "virus under back-pressure");
    stream_frame(random0, "wl_rand0 behind a waiting record");
    wait_frames(1);
    wait_beats(2 * FRAME_BEATS - 1);
    wait_records(1);

    // both buffers full and the record waiting
    core_wait(200);
    check(irq === 1'b1, "irq high while the record waits");
    expect_reg(ADDR_STATUS, STATUS_RESULT | STATUS_WAITING, STATUS_RESULT | STATUS_WAITING, "record waiting and a last beat refused");
    stream_frame(random1, "wl_rand1 behind a stalled last beat");
    beats_before = beats_total;
    core_wait(3000);
    check(frames_total == 1, "the waiting frame's last beat stalls while the record waits");
    check(beats_total == beats_before, "no beat passes a stalled last beat");
    check(records_taken == 0 && record_showing, "the record is held");

    // release
    set_ready(100);
    wait_taken(1);
    wait_frames(2);
    check(last_frame_edge - last_take_edge <= 4, $sformatf("the waiting frame started %0d cycles after the record was taken", last_frame_edge - last_take_edge));
    clear_interrupts(IRQ_DONE);

    // random ready for the rest, and gaps in the stream
    set_ready(12);
    stream_gap_percent = 30;
    stream_frame(virus, "virus with random res_ready");
    wait_frames(3, 3 * LATENCY_LIMIT);
    set_ready(0);
    wait_records(3);
    core_wait(5000);
    check(frames_total == 3, "the fourth frame waits behind the third record");
    set_ready(12);
    wait_taken(4, 4 * LATENCY_LIMIT);
    set_ready(100);
    stream_probe = 0;
    stream_gap_percent = 0;
    check_core_registers("after back-pressure");
  endtask

  // control port
  task automatic calibrate_accept_latency();
    int unsigned start;
    ctl_align();
    start = ctl_edge;
    write_reg(ADDR_IRQ_ENABLE, shadow_irq_enable);
    axi_accept_latency = axi_last_aw_edge - start - 1;
    check(axi_accept_latency >= 0 && axi_accept_latency <= 4, $sformatf("write accepted %0d cycles after its valid", axi_accept_latency));
  endtask

  task automatic write_at(input logic [11:0] address, input logic [31:0] data, input int unsigned target, output bit placed);
    ctl_align();
    while (ctl_edge + 1 + axi_accept_latency < target)
      ctl_step();
    write_reg(address, data);
    placed = axi_last_aw_edge == target;
    check(placed, $sformatf("write to 0x%03h accepted at control edge %0d, planned %0d", address, axi_last_aw_edge, target));
  endtask

  task automatic read_at(input logic [11:0] address, input int unsigned target, output logic [31:0] data, output bit placed);
    ctl_align();
    while (ctl_edge + 1 + axi_accept_latency < target)
      ctl_step();
    read_reg(address, data);
    placed = axi_last_ar_edge == target;
    check(placed, $sformatf("read of 0x%03h accepted at control edge %0d, planned %0d", address, axi_last_ar_edge, target));
  endtask

  task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data);
    int unsigned aw_before;
    int unsigned ar_before;
    int unsigned b_before;
    int unsigned r_before;
    axi_acquire();
    ctl_align();
    aw_before = axi_aw_count;
    ar_before = axi_ar_count;
    b_before = axi_b_count;
    r_before = axi_r_count;
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < 32 && (axi_b_count == b_before || axi_r_count == r_before); cycle++) begin
      ctl_step();
      if (axi_aw_count != aw_before) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
      end
      if (axi_ar_count != ar_before)
        s_axil_arvalid = 1'b0;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axi_lock = 0;
    -> request_event;
    check(axi_b_count != b_before && axi_r_count != r_before, "write and read pending together both complete");
    check(axi_last_aw_edge < axi_last_ar_edge, "the write is served before the read");
    if (axi_last_bresp === RESP_OKAY)
      shadow_write(address, data, 4'hF);
    check(axi_last_bresp === RESP_OKAY && axi_last_rresp === RESP_OKAY && axi_last_rdata === shadow_centre,
          $sformatf("read behind a write gave 0x%08h, expected 0x%08h", axi_last_rdata, shadow_centre));
  endtask

  // W1C of IRQ_STATUS.STREAM against a new stream error, with each event's cycle taken from irq.
  // The error latency is measured in both clk phases, because a core bit that the control port
  // reads may change only in step with ctl_clk.
  task automatic clear_against_error();
    int unsigned error_edge;
    int unsigned rise_delay [2];
    int unsigned fall_delay;
    int unsigned target;
    int unsigned clear_edge;
    int unsigned handshake;
    int unsigned changes_before;
    int          trials;
    logic [31:0] status;
    logic [1:0]  response;
    bit          placed;
    bit          expected;
    write_reg(ADDR_IRQ_ENABLE, IRQ_STREAM);
    clear_interrupts(IRQ_DONE | IRQ_STREAM);
    core_wait(8);
    check(irq === 1'b0, "irq low before the clear race");

    // a frame starts, then one-beat lines raise errors
    push_beat({1'b1, 1'b0, 32'h0});
    wait_stream_empty();
    for (int phase = 0; phase < 2; phase++) begin
      stream_not_before = core_edge + 4;
      if (stream_not_before % 2 != phase)
        stream_not_before++;
      push_beat({1'b0, 1'b1, 32'h0});
      wait_stream_empty();
      error_edge = last_beat_edge;
      core_wait(20);
      check(irq === 1'b1 && irq_rise_edge > error_edge, "a short line raises irq");
      rise_delay[error_edge % 2] = irq_rise_edge - error_edge;
      clear_interrupts(IRQ_STREAM);
      handshake = core_edge_of_ctl(axi_last_aw_edge);
      core_wait(20);
      check(irq === 1'b0 && irq_fall_edge > handshake, "the clear lowers irq");
      fall_delay = irq_fall_edge - handshake;
    end
    if (verbose)
      $display("clear race: irq rises %0d or %0d cycles after a short line and falls %0d cycles after a clear", rise_delay[0], rise_delay[1], fall_delay);

    // offset: cycles from the clear's update of the bit to the error's
    trials = 0;
    for (int offset = -2; offset <= 2; offset++)
      for (int phase = 0; phase < 2; phase++) begin
        stream_not_before = core_edge + 4;
        push_beat({1'b0, 1'b1, 32'h0});
        wait_stream_empty();
        core_wait(20);
        check(irq === 1'b1, "irq set before a clear race");
        ctl_align();
        target = ctl_edge + 16;
        clear_edge = core_edge_of_ctl(target) + fall_delay;
        error_edge = clear_edge + offset - rise_delay[phase];
        if (error_edge % 2 != phase)
          continue;
        trials++;
        stream_not_before = error_edge;
        push_beat({1'b0, 1'b1, 32'h0});
        changes_before = irq_changes;
        write_at(ADDR_IRQ_STATUS, IRQ_STREAM, target, placed);
        wait_stream_empty();
        check(last_beat_edge == error_edge, $sformatf("clear race %0d: error at cycle %0d, planned %0d", offset, last_beat_edge, error_edge));
        core_wait(20);
        expected = offset >= 0;
        axi_read(ADDR_IRQ_STATUS, status, response);
        check(response === RESP_OKAY && status[1] === expected,
              $sformatf("a clear %0d cycles before a new error leaves IRQ_STATUS.STREAM %b, expected %b", offset, status[1], expected));
        check(irq === expected, $sformatf("clear race %0d: irq %b", offset, irq));
        if (offset == 0)
          check(irq_changes == changes_before, "a clear in the cycle of a new error leaves irq high throughout");
        if (verbose)
          $display("clear race %0d: error at %0d, clear accepted at %0d, irq changes %0d", offset, last_beat_edge, core_edge_of_ctl(axi_last_aw_edge), irq_changes - changes_before);
        model_stream_flag = expected;
      end
    check(trials >= 3, $sformatf("%0d clear races placed", trials));
    clear_interrupts(IRQ_STREAM);
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [11:0] address;
    logic [1:0]  response;
    int          slot;
    int          index;
    logic [11:0] unmapped [8];
    logic [11:0] read_only [6];

    // reset values
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL after reset");
    expect_reg(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after reset");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
    expect_reg(ADDR_CENTRE, CENTRE_RESET, 32'hFFFF_FFFF, "CENTRE after reset");
    expect_reg(ADDR_SHIFT, 32'h0, 32'hFFFF_FFFF, "SHIFT after reset");
    expect_reg(ADDR_FRAME_COUNT, 32'h0, 32'hFFFF_FFFF, "FRAME_COUNT after reset");
    expect_reg(ADDR_RESULT_LO, 32'h0, 32'hFFFF_FFFF, "RESULT_LO after reset");
    expect_reg(ADDR_RESULT_HI, 32'h0, 32'hFFFF_FFFF, "RESULT_HI after reset");
    expect_reg(ADDR_ERR_COUNT, 32'h0, 32'hFFFF_FFFF, "ERR_COUNT after reset");
    calibrate_accept_latency();

    // unmapped addresses read 0 and take writes with OKAY
    unmapped = '{12'h02C, 12'h030, 12'h07C, 12'h100, 12'h200, 12'h2A8, 12'h3F8, 12'h3FC};
    foreach (unmapped[i]) begin
      expect_response(1, unmapped[i], $urandom(), 4'hF, RESP_OKAY, "unmapped write");
      expect_reg(unmapped[i], 32'h0, 32'hFFFF_FFFF, "unmapped read");
    end

    // read and write registers, every strobe pattern
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_reg(ADDR_IRQ_ENABLE, data);
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFE, 4'hE);
    read_reg(ADDR_IRQ_ENABLE, data);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    read_reg(ADDR_IRQ_ENABLE, data);
    write_reg(ADDR_SHIFT, 32'hFFFF_FFFF);
    read_reg(ADDR_SHIFT, data);
    for (int strobes = 0; strobes < 16; strobes++) begin
      write_reg(ADDR_CENTRE, $urandom(), 4'(strobes));
      read_reg(ADDR_CENTRE, data);
      write_reg(ADDR_SHIFT, $urandom(), 4'(strobes));
      read_reg(ADDR_SHIFT, data);
    end
    write_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    read_reg(ADDR_CTRL, data);
    write_reg(ADDR_CTRL, 32'h0000_0000, 4'h0);
    read_reg(ADDR_CTRL, data);
    write_reg(ADDR_CTRL, 32'hFFFF_FFFE, 4'h1);
    read_reg(ADDR_CTRL, data);
    wait_status(STATUS_MEANS | STATUS_READY, STATUS_MEANS, MEANS_CYCLES + 64, "means after the release");
    write_reg(ADDR_CTRL, 32'h1);
    read_reg(ADDR_CTRL, data);
    wait_status(STATUS_READY | STATUS_BUSY, STATUS_READY, 64, "windows open after the hold");

    // byte address bits 1:0 are ignored
    write_reg(ADDR_CENTRE | 12'h3, 32'h1234_5678);
    read_reg(ADDR_CENTRE | 12'h1, data);
    read_reg(ADDR_CENTRE | 12'h2, data);

    // read-only registers keep their value, whichever response a write gets
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_FRAME_COUNT, ADDR_RESULT_LO, ADDR_RESULT_HI, ADDR_ERR_COUNT};
    foreach (read_only[i]) begin
      axi_read(read_only[i], old_value, response);
      axi_write(read_only[i], ~old_value, 4'hF, response);
      check(response === RESP_OKAY, $sformatf("write to read-only 0x%03h answered %s", read_only[i], response_name(response)));
      expect_reg(read_only[i], old_value, 32'hFFFF_FFFF, "read-only register after a write");
    end
    write_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after writing zero");

    // windows open
    for (int i = 0; i < 24; i++) begin
      index = i < 4 ? (i == 0 ? 0 : i == 1 ? 255 : i == 2 ? 256 : 511) : $urandom_range(511);
      write_reg(reference_address(index), $urandom());
      read_reg(reference_address(index), data);
    end
    for (int i = 0; i < 8; i++) begin
      index = $urandom_range(511);
      write_reg(reference_address(index), $urandom());
      read_reg(reference_address(index), old_value);
      expect_response(1, reference_address(index), ~old_value, 4'(i == 0 ? 0 : $urandom_range(14)), RESP_SLVERR, "window write with partial strobes");
      read_reg(reference_address(index), data);
    end
    for (int i = 0; i < 4; i++) begin
      address = ADDR_PROFILE + 12'(4 * $urandom_range(255));
      axi_read(address, old_value, response);
      check(response === RESP_OKAY, "PROFILE read while the windows are open");
      expect_response(1, address, ~old_value, 4'hF, RESP_SLVERR, "PROFILE write");
      expect_reg(address, old_value, 32'hFFFF_FFFF, "PROFILE after a write");
    end

    // windows closed while the engine is released
    index = $urandom_range(511);
    write_reg(reference_address(index), $urandom());
    release_engine();
    expect_reg(ADDR_STATUS, 32'h0, STATUS_READY | STATUS_WAITING, "windows closed after the release");
    expect_response(1, reference_address(index), 32'hDEAD_BEEF, 4'hF, RESP_SLVERR, "reference write while released");
    expect_response(0, reference_address(index), 32'h0, 4'hF, RESP_SLVERR, "reference read while released");
    expect_response(0, ADDR_PROFILE + 12'h10, 32'h0, 4'hF, RESP_SLVERR, "PROFILE read while released");
    hold_engine();
    wait_ready();
    read_reg(reference_address(index), data);

    // core resources answer SLVERR during the core reset, control registers OKAY
    core_step();
    rst_n = 1'b0;
    core_wait(12);
    expect_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_READY | STATUS_BUSY | STATUS_RESULT | STATUS_WAITING, "STATUS during the core reset");
    expect_response(0, ADDR_IRQ_STATUS, 0, 4'hF, RESP_SLVERR, "core reset");
    expect_response(1, ADDR_IRQ_STATUS, 32'h3, 4'hF, RESP_SLVERR, "core reset");
    expect_response(0, ADDR_FRAME_COUNT, 0, 4'hF, RESP_SLVERR, "core reset");
    expect_response(0, ADDR_RESULT_LO, 0, 4'hF, RESP_SLVERR, "core reset");
    expect_response(0, ADDR_RESULT_HI, 0, 4'hF, RESP_SLVERR, "core reset");
    expect_response(0, ADDR_ERR_COUNT, 0, 4'hF, RESP_SLVERR, "core reset");
    expect_response(1, reference_address(index), ~shadow_reference[index], 4'hF, RESP_SLVERR, "core reset");
    expect_response(0, reference_address(index), 0, 4'hF, RESP_SLVERR, "core reset");
    expect_response(0, ADDR_PROFILE, 0, 4'hF, RESP_SLVERR, "core reset");
    read_reg(ADDR_CTRL, data);
    read_reg(ADDR_ID, data);
    write_reg(ADDR_SHIFT, 32'h0000_0303);
    read_reg(ADDR_SHIFT, data);
    core_step();
    rst_n = 1'b1;
    wait_out_of_reset();
    wait_ready();
    read_reg(reference_address(index), data);
    check_core_registers("after the long core reset");

    // write and read pending in the same cycle
    for (int i = 0; i < 4; i++)
      write_and_read_together(ADDR_CENTRE, $urandom());

    // skewed address and data, random response ready
    axi_skew = 3;
    axi_ready_percent = 35;
    for (int i = 0; i < 40; i++) begin
      if ($urandom_range(1)) begin
        write_reg(i % 2 ? ADDR_CENTRE : reference_address($urandom_range(511)), $urandom(), 4'hF);
      end else begin
        read_reg(i % 3 == 0 ? ADDR_ID : i % 3 == 1 ? ADDR_CENTRE : reference_address($urandom_range(511)), data);
      end
    end
    axi_skew = 0;
    axi_ready_percent = 100;

    // a frame for DONE, the record registers and the profile
    slot = case_slot("edge_r0");
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    prepare(slot);
    set_ready(0);
    stream_frame(slot, "edge_r0 for the interrupt checks");
    wait_frames(1);
    expect_reg(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_READY | STATUS_WAITING, "STATUS while the frame runs");
    hold_engine();
    wait_records(1);
    core_wait(20);
    expect_reg(ADDR_STATUS, STATUS_RESULT, STATUS_RESULT | STATUS_WAITING, "STATUS while the record waits");
    check(irq === 1'b0, "irq low while IRQ_ENABLE is clear");
    set_ready(100);
    wait_taken(1);
    wait_ready();
    check_core_registers("after one frame");
    write_reg(ADDR_IRQ_ENABLE, IRQ_STREAM);
    core_wait(12);
    check(irq === 1'b0, "irq low with only STREAM enabled");
    write_reg(ADDR_IRQ_ENABLE, IRQ_DONE);
    core_wait(12);
    check(irq === 1'b1, "irq high with DONE set and enabled");
    write_reg(ADDR_IRQ_STATUS, 32'h3, 4'hE);
    core_wait(12);
    check(irq === 1'b1, "a clear without byte 0 strobed leaves DONE");
    clear_interrupts(IRQ_DONE);
    core_wait(12);
    check(irq === 1'b0, "irq low after DONE is cleared");
    check_core_registers("after the DONE clear");
    for (int i = 0; i < 6; i++) begin
      index = i == 0 ? 0 : i == 1 ? 255 : $urandom_range(255);
      write_reg(ADDR_CTRL, i % 2 ? 32'h3 : 32'h1);
      read_reg(ADDR_PROFILE + 12'(4 * index), data);
    end
    write_reg(ADDR_CTRL, 32'h1);

    // clear against a new interrupt
    clear_against_error();
    check_core_registers("after the clear race");
  endtask

  // a frame's last beat timed to a clk edge, with configuration writes around it
  task automatic config_race(input int slot, input bit odd, input logic [11:0] first_address, input logic [31:0] first_value, input int first_offset,
                             input logic [11:0] second_address, input logic [31:0] second_value, input int second_offset, input bit next, input string label);
    int unsigned last_edge;
    int unsigned frames_before;
    bit          placed;
    wait_taken(records_total);
    wait_status(STATUS_BUSY | STATUS_RESULT | STATUS_MEANS, STATUS_MEANS, 2 * LATENCY_LIMIT, {label, ": engine idle"});
    wait_beats(beats_total + beat_queue.size());
    frames_before = frames_total;
    ctl_align();
    last_edge = core_edge + 48;
    if (last_edge[0] != odd)
      last_edge++;
    announce(slot, label);
    stream_not_before = last_edge;
    queue_image(slot, FRAME_BEATS - 1, 1);
    if (next)
      queue_image(slot, 0, FRAME_BEATS - 1);
    write_at(first_address, first_value, (last_edge + first_offset + 1) / 2, placed);
    write_at(second_address, second_value, (last_edge + second_offset + 1) / 2, placed);
    wait_frames(frames_before + 1);
    check(last_frame_edge == last_edge, $sformatf("%s: last beat taken at cycle %0d, planned %0d", label, last_frame_edge, last_edge));
    if (next) begin
      core_wait(4);
      check(last_start_edge == last_edge + 1, $sformatf("%s: the next frame's first beat was taken %0d cycles after the hand-over", label, last_start_edge - last_edge));
    end
  endtask

  task automatic run_races();
    int          virus;
    int          pose;
    int          off_centre;
    int          index;
    logic [31:0] centre;
    logic [31:0] shift;
    logic [31:0] wrong_centre;
    logic [31:0] wrong_shift;
    int unsigned release_edge;
    int unsigned last_edge;
    int unsigned frames_before;
    bit          placed;
    bit          started;
    int          hold_lead;
    virus = case_slot("virus");
    pose = case_slot("edge_r9");
    off_centre = case_slot("edge_offc");
    if (!$value$plusargs("hold_lead=%d", hold_lead))
      hold_lead = 0;
    calibrate_accept_latency();

    // reference reload against a frame's last pixel
    wait_ready();
    load_reference(virus);
    configure(pose);
    release_engine();
    wait_status(STATUS_MEANS, STATUS_MEANS, MEANS_CYCLES + 64, "means of the first reference");
    announce(pose, "edge_r9 after a reload against its last beat");
    queue_image(pose, 0, FRAME_BEATS - 1);
    wait_beats(FRAME_BEATS - 1);
    hold_engine();
    core_wait(4);
    queue_image(pose, FRAME_BEATS - 1, 1);
    core_wait(40);
    check(frames_total == 0, "the last beat stalls once HOLD is set");
    wait_ready();
    load_reference(pose);
    check(frames_total == 0, "the last beat stalls through the reload");
    release_engine();
    release_edge = core_edge_of_ctl(axi_last_aw_edge);
    wait_frames(1);
    check(last_frame_edge - release_edge <= MEANS_CYCLES + 16, $sformatf("frame started %0d cycles after the release", last_frame_edge - release_edge));

    // windows closed while the frame runs
    index = $urandom_range(511);
    expect_response(1, reference_address(index), ~case_reference[pose][index], 4'hF, RESP_SLVERR, "reference write while a frame runs");
    expect_response(0, reference_address(index), 0, 4'hF, RESP_SLVERR, "reference read while a frame runs");
    expect_response(0, ADDR_PROFILE, 0, 4'hF, RESP_SLVERR, "PROFILE read while a frame runs");
    hold_engine();
    wait_records(1);
    wait_ready();
    read_reg(reference_address(index), centre);

    // configuration written around the last beat's edge
    centre = case_centre[off_centre];
    shift = case_shift[off_centre];
    wrong_centre = centre == CENTRE_RESET ? 32'h3000_3000 : CENTRE_RESET;
    wrong_shift = 32'h0000_1F1F;
    load_reference(off_centre);
    write_reg(ADDR_CENTRE, centre);
    write_reg(ADDR_SHIFT, wrong_shift);
    queue_image(off_centre, 0, FRAME_BEATS - 1);
    release_engine();
    config_race(off_centre, 1, ADDR_SHIFT, shift, -8, ADDR_CENTRE, wrong_centre, 0, 1, "CENTRE written at the last beat's edge");
    config_race(off_centre, 0, ADDR_CENTRE, centre, -1, ADDR_SHIFT, wrong_shift, 7, 1, "CENTRE written one cycle before the last beat");
    config_race(off_centre, 1, ADDR_SHIFT, shift, -2, ADDR_CENTRE, wrong_centre, 6, 1, "SHIFT written two cycles before the last beat");
    config_race(off_centre, 0, ADDR_CENTRE, centre, -9, ADDR_SHIFT, wrong_shift, 1, 1, "SHIFT written one cycle after the last beat");
    write_reg(ADDR_SHIFT, shift);

    // HOLD set in the cycle a frame starts
    wait_taken(records_total);
    wait_status(STATUS_BUSY | STATUS_RESULT, 32'h0, 2 * LATENCY_LIMIT, "idle before the HOLD race");
    wait_beats(beats_total + beat_queue.size());
    frames_before = frames_total;
    ctl_align();
    last_edge = core_edge + 49;
    if (!last_edge[0])
      last_edge++;
    announce(off_centre, "edge_offc against HOLD");
    stream_not_before = last_edge;
    queue_image(off_centre, FRAME_BEATS - 1, 1);
    write_at(ADDR_CTRL, 32'h1, (last_edge + 1) / 2 - hold_lead, placed);
    core_wait(40);
    started = frames_total != frames_before;
    $display("HOLD race: the frame %s", started ? "started" : "waited");
    if (hold_lead > 0)
      check(!started, $sformatf("a frame started with HOLD set %0d control cycles before its last beat", hold_lead));
    if (started) begin
      check(last_frame_edge == last_edge, "a frame started against HOLD starts in its planned cycle");
      wait_records(records_total + 1);
      stream_frame(off_centre, "edge_offc behind HOLD");
      wait_beats(beats_total + beat_queue.size() - 1);
      wait_ready();
      core_wait(500);
      check(frames_total == frames_before + 1, "no later frame starts while HOLD is set");
    end else begin
      wait_ready();
      core_wait(500);
      check(frames_total == frames_before, "the frame waits while HOLD is set");
    end
    release_engine();
    wait_frames(frames_total + 1);
    wait_records(frames_total);
    wait_taken(frames_total);
    check_core_registers("after the races");
    waiting_meetings();
  endtask

  // STATUS.WAITING against the frame's last beat, the core reset, the record ahead and CTRL.HOLD.
  // A read at control edge k shows the refusal at clk edge 2k - 2, so a change at clk edge e
  // shows from control edge (e + 3) / 2 on.
  task automatic waiting_rise_and_reset(input int slot, input int trial);
    int unsigned beat_edge;
    int unsigned first_set;
    int unsigned target;
    int unsigned pin_edge;
    int unsigned reset_edge;
    int unsigned targets [3];
    logic [31:0] status;
    bit          placed;
    string       label;
    label = $sformatf("WAITING trial %0d against the core reset", trial);
    queue_image(slot, 0, FRAME_BEATS - 1);
    wait_stream_empty();

    // the last beat refused from an odd clk edge in trials 0 and 1, an even one in 2 and 3
    ctl_align();
    beat_edge = core_edge + 24;
    if (beat_edge % 2 != (trial < 2 ? 1 : 0))
      beat_edge++;
    first_set = (beat_edge + 3) / 2;
    target = first_set - 1 + trial % 2;
    stream_not_before = beat_edge;
    push_beat({1'b0, 1'b1, case_image[slot][FRAME_BEATS - 1]});
    read_at(ADDR_STATUS, target, status, placed);
    check(refusal_start_edge == beat_edge, $sformatf("%s: last beat refused from clk edge %0d, planned %0d", label, refusal_start_edge, beat_edge));
    check(status[5] === (target >= first_set ? 1'b1 : 1'b0),
          $sformatf("%s: refused from clk edge %0d, STATUS at control edge %0d shows WAITING %b", label, beat_edge, target, status[5]));

    // the pin is first sampled low at pin_edge and the reset acts from the next clk edge
    ctl_align();
    pin_edge = core_edge + 20 + trial % 2;
    reset_edge = pin_edge + 1;
    target = (reset_edge + 1) / 2 + trial / 2;
    targets = '{target - 3, target, target + 3};
    fork
      begin
        while (core_edge + 1 < pin_edge)
          core_step();
        rst_n = 1'b0;
        core_wait(CORE_RESET_MINIMUM + 12);
        rst_n = 1'b1;
      end
      for (int i = 0; i < 3; i++) begin
        int unsigned edge_index;
        bit          ok;
        read_at(ADDR_STATUS, targets[i], status, placed);
        edge_index = core_edge_of_ctl(targets[i]);
        if (edge_index < reset_edge)
          ok = status[2] === 1'b0 && status[5] === 1'b1;
        else if (edge_index > reset_edge)
          ok = status[2] === 1'b1 && status[5] === 1'b0;
        else
          ok = (status[2] === 1'b0 && status[5] === 1'b1) || (status[2] === 1'b1 && status[5] === 1'b0);
        check(ok, $sformatf("%s: reset from clk edge %0d, STATUS at control edge %0d (clk edge %0d) reads 0x%08h",
                            label, reset_edge, targets[i], edge_index, status));
      end
    join

    // the idle writer takes the refused beat and drops it
    wait_out_of_reset();
    wait_stream_empty();
    expect_reg(ADDR_STATUS, 32'h0, STATUS_WAITING, {label, ": after the reset"});
  endtask

  // the record ahead taken at a planned clk edge lets the engine take the frame. Trial 0 measures
  // the cycles from the take to the frame's start, and trials 1 to 4 place the read on either
  // side of the fall with the start at an odd or an even clk edge.
  task automatic waiting_accept(input int slot, input int trial, inout int unsigned delay);
    int unsigned beats_before;
    int unsigned frames_before;
    int unsigned take_edge;
    int unsigned accept_edge;
    int unsigned first_clear;
    int unsigned target;
    logic [31:0] status;
    bit          placed;
    string       label;
    label = $sformatf("WAITING trial %0d against the frame's start", trial);
    beats_before = beats_total;
    stream_frame(slot, label);
    wait_beats(beats_before + FRAME_BEATS - 1);
    wait_records(frames_total);
    core_wait(20);
    check(record_showing && refused_at_edge[core_edge % 8], {label, ": the last beat waits behind the record"});
    frames_before = frames_total;
    ctl_align();
    take_edge = core_edge + 30;
    if ((take_edge + delay) % 2 != trial % 2)
      take_edge++;
    accept_edge = take_edge + delay;
    first_clear = (accept_edge + 3) / 2;
    target = first_clear - 1 + (trial / 2) % 2;
    fork
      begin
        while (core_edge + 1 < take_edge)
          core_step();
        set_ready(100);
        core_step();
        set_ready(0);
      end
      read_at(ADDR_STATUS, target, status, placed);
    join
    wait_frames(frames_before + 1);
    check(last_take_edge == take_edge, $sformatf("%s: record taken at clk edge %0d, planned %0d", label, last_take_edge, take_edge));
    if (trial == 0)
      delay = last_frame_edge - last_take_edge;
    else
      check(last_frame_edge == accept_edge, $sformatf("%s: frame started at clk edge %0d, planned %0d", label, last_frame_edge, accept_edge));
    first_clear = (last_frame_edge + 3) / 2;
    if (verbose)
      $display("%s: record taken at %0d, frame started at %0d, STATUS read at control edge %0d shows WAITING %b",
               label, last_take_edge, last_frame_edge, target, status[5]);
    check(status[5] === (target < first_clear ? 1'b1 : 1'b0),
          $sformatf("%s: frame started at clk edge %0d, STATUS at control edge %0d shows WAITING %b", label, last_frame_edge, target, status[5]));
  endtask

  // HOLD cleared at a planned control edge with the last beat waiting, and STATUS read back to
  // back until the frame starts. Each trial moves the reads one control edge later.
  task automatic waiting_release(input int slot, input int trial);
    int unsigned beats_before;
    int unsigned frames_before;
    int unsigned release_edge;
    int unsigned first_clear;
    int unsigned read_edges [$];
    logic        read_bits [$];
    logic [31:0] status;
    int          after;
    bit          placed;
    string       label;
    label = $sformatf("WAITING trial %0d against the release", trial);
    hold_engine();
    beats_before = beats_total;
    stream_frame(slot, label);
    wait_beats(beats_before + FRAME_BEATS - 1);
    set_ready(100);
    wait_taken(frames_total);
    wait_ready();
    expect_reg(ADDR_STATUS, STATUS_READY | STATUS_WAITING, STATUS_BUSY | STATUS_READY | STATUS_MEANS | STATUS_WAITING,
               {label, ": held with the last beat refused"});
    frames_before = frames_total;
    ctl_align();
    release_edge = ctl_edge + 4;
    write_at(ADDR_CTRL, shadow_ctrl & ~32'h1, release_edge, placed);
    repeat (trial)
      ctl_step();
    after = 0;
    while (after < 2 && read_edges.size() < 200) begin
      read_status(status);
      read_edges.push_back(axi_last_ar_edge);
      read_bits.push_back(status[5]);
      if (frames_total != frames_before)
        after++;
    end
    check(frames_total == frames_before + 1, {label, ": the frame starts after the release"});
    check(last_frame_edge - core_edge_of_ctl(release_edge) <= MEANS_CYCLES + 16,
          $sformatf("%s: frame started %0d cycles after the release", label, last_frame_edge - core_edge_of_ctl(release_edge)));
    first_clear = (last_frame_edge + 3) / 2;
    if (verbose)
      $display("%s: released at control edge %0d, frame started at %0d, reads from control edge %0d to %0d",
               label, release_edge, last_frame_edge, read_edges[0], read_edges[$]);
    check(read_edges[0] < first_clear && read_edges[$] >= first_clear, {label, ": the reads span the frame's start"});
    foreach (read_edges[i])
      check(read_bits[i] === (read_edges[i] < first_clear ? 1'b1 : 1'b0),
            $sformatf("%s: frame started at clk edge %0d, STATUS at control edge %0d shows WAITING %b", label, last_frame_edge, read_edges[i], read_bits[i]));
  endtask

  task automatic waiting_meetings();
    int          slot;
    int unsigned delay;
    int unsigned reads_before;
    slot = case_slot("edge_r0");
    reads_before = status_waiting_reads;
    hold_engine();
    wait_ready();
    load_reference(slot);
    configure(slot);
    for (int trial = 0; trial < 4; trial++)
      waiting_rise_and_reset(slot, trial);

    // each next frame waits behind the record of the one before
    release_engine();
    set_ready(0);
    stream_frame(slot, "edge_r0 ahead of the WAITING trials");
    wait_frames(frames_total + 1);
    delay = 0;
    for (int trial = 0; trial < 5; trial++)
      waiting_accept(slot, trial, delay);
    for (int trial = 0; trial < 3; trial++)
      waiting_release(slot, trial);
    set_ready(100);
    wait_records(frames_total);
    wait_taken(frames_total);
    check(status_waiting_reads > reads_before, "some STATUS read shows WAITING");
    check_core_registers("after the WAITING trials");
  endtask

  // resets
  task automatic check_control_defaults(input string label);
    expect_reg(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, label);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, label);
    expect_reg(ADDR_CENTRE, CENTRE_RESET, 32'hFFFF_FFFF, label);
    expect_reg(ADDR_SHIFT, 32'h0, 32'hFFFF_FFFF, label);
  endtask

  // the control reset at its minimum, then a read held from the release
  task automatic ctl_reset_and_access(input string label, input int cycles = CTL_RESET_MINIMUM, input logic [11:0] address = ADDR_CTRL,
                                      input logic [31:0] expected = 32'h1, input logic [31:0] mask = 32'hFFFF_FFFF);
    int unsigned release_edge;
    int unsigned ar_before;
    int unsigned r_before;
    axi_acquire();
    ctl_step();
    ctl_rst_n = 1'b0;
    repeat (cycles)
      ctl_step();
    ctl_rst_n = 1'b1;
    shadow_control_reset();
    release_edge = ctl_edge + 1;
    ar_before = axi_ar_count;
    r_before = axi_r_count;
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    for (int cycle = 0; cycle < 8 && axi_ar_count == ar_before; cycle++)
      ctl_step();
    s_axil_arvalid = 1'b0;
    for (int cycle = 0; cycle < 8 && axi_r_count == r_before; cycle++)
      ctl_step();
    s_axil_rready = 1'b0;
    axi_lock = 0;
    -> request_event;
    check(axi_ar_count != ar_before && (axi_last_ar_edge == release_edge + 2 || axi_last_ar_edge == release_edge + 3),
          $sformatf("%s: first read accepted %0d control cycles after the pin rose", label, axi_last_ar_edge - release_edge));
    check(axi_r_count != r_before && axi_last_rresp === RESP_OKAY && (axi_last_rdata & mask) === (expected & mask),
          $sformatf("%s: first read of 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", label, address, axi_last_rdata, expected, mask));
  endtask

  // a core reset long enough to read STATUS inside it, which must show the reset and nothing else
  task automatic core_reset_with_status(input int cycles, input string label);
    logic [31:0] status;
    logic [1:0]  response;
    core_step();
    rst_n = 1'b0;
    fork
      core_wait(cycles);
      begin
        core_wait(CORE_RESET_MINIMUM);
        axi_read(ADDR_STATUS, status, response);
        check(response === RESP_OKAY && status === STATUS_CORE_RESET, $sformatf("%s: STATUS reads 0x%08h during the core reset", label, status));
      end
    join
    rst_n = 1'b1;
  endtask

  // the means are invalid when the reset ends and are summed again while HOLD is clear
  task automatic means_after_reset(input string label);
    logic [31:0] status;
    int unsigned start;
    while (rst_n !== 1'b1 || core_in_reset)
      core_step();
    start = core_edge;
    do
      read_status(status);
    while ((status & STATUS_CORE_RESET) != 0 && core_edge - start < 64);
    check((status & (STATUS_CORE_RESET | STATUS_MEANS | STATUS_WAITING)) == 0, $sformatf("%s: first STATUS out of the core reset reads 0x%08h", label, status));
    if (!shadow_ctrl[0])
      wait_status(STATUS_MEANS, STATUS_MEANS, MEANS_CYCLES + 64, {label, ": means summed again"});
  endtask

  // a glitch on both reset pins between clock edges, which only the test_mode bypass passes on
  task automatic reset_glitch(input bit bypass, input string label);
    logic [31:0] centre;
    centre = 32'h2468_1357;
    write_reg(ADDR_CENTRE, centre);
    check(writer_errors[0] > 0, {label, ": ERR_COUNT is not zero before the glitch"});
    check_core_registers({label, " before the glitch"});
    core_step();
    test_mode = bypass;
    core_wait(2);
    tready_excused_until = core_edge + 3;
    #(1ns);
    rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    #(1ns);
    check(s_axis_tready === !bypass, $sformatf("%s: s_axis_tready %b during the glitch", label, s_axis_tready));
    rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    core_wait(2);
    test_mode = 1'b0;
    if (bypass) begin
      core_state_reset();
      shadow_control_reset();
      irq_enable_model = 3'b000;
      irq_enable_edge = 0;
    end
    core_wait(8);
    expect_reg(ADDR_CENTRE, bypass ? CENTRE_RESET : centre, 32'hFFFF_FFFF, label);
    check_core_registers(label);
  endtask

  // a window write in the first control cycle after the core reset ends
  task automatic core_reset_and_access(input bit odd, input string label);
    int          index;
    int          extra;
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned target;
    index = $urandom_range(511);
    value = $urandom();
    core_step();
    rst_n = 1'b0;

    // the pin is first seen high at clk edge core_edge + CORE_RESET_MINIMUM + extra + 1, and the reset ends two edges later
    extra = (core_edge + CORE_RESET_MINIMUM + 1) % 2 != odd;
    target = (core_edge + CORE_RESET_MINIMUM + extra + 3 + 1) / 2;
    if (core_edge_of_ctl(target) < core_edge + CORE_RESET_MINIMUM + extra + 3)
      target++;
    fork
      begin
        core_wait(CORE_RESET_MINIMUM + extra);
        rst_n = 1'b1;
      end
      begin
        ctl_align();
        while (ctl_edge + 1 + axi_accept_latency < target)
          ctl_step();
        axi_write(reference_address(index), value, 4'hF, response);
      end
    join
    check(axi_last_aw_edge == target, $sformatf("%s: write accepted at control edge %0d, planned %0d", label, axi_last_aw_edge, target));
    check(response === RESP_OKAY || response === RESP_SLVERR, $sformatf("%s: first write answered %s", label, response_name(response)));
    // the read-back is compared with the word as an OKAY write left it, or as it was
    wait_out_of_reset();
    wait_ready();
    read_reg(reference_address(index), data);
    check_core_registers(label);
  endtask

  // one window access with a reset pin falling at a given clk cycle of it
  task automatic window_reset_trial(input int kind, input bit write, input int offset);
    int          index;
    logic [31:0] value;
    logic [31:0] old;
    logic [31:0] data;
    logic [1:0]  response;
    logic [1:0]  access_response;
    int unsigned accept_core;
    int unsigned reset_edge;
    string       label;
    index = $urandom_range(511);
    old = shadow_reference[index];
    value = $urandom();
    label = $sformatf("%s reset at cycle %0d of a window %s", kind == 0 ? "core" : kind == 1 ? "control" : "both", offset, write ? "write" : "read");
    if (verbose)
      $display("%0.2f ns: %s", now_ns(), label);
    ctl_align();
    accept_core = core_edge_of_ctl(ctl_edge + 1 + axi_accept_latency);
    fork
      begin
        if (write)
          axi_write(reference_address(index), value, 4'hF, response);
        else
          axi_read(reference_address(index), data, response);
      end
      begin
        while (core_edge + 1 < accept_core + offset)
          core_step();
        if (kind != 1)
          rst_n = 1'b0;
        if (kind != 0)
          ctl_rst_n = 1'b0;
        for (int cycle = 0; cycle < 2 * CTL_RESET_MINIMUM; cycle++) begin
          core_step();
          if (cycle == CORE_RESET_MINIMUM - 1)
            rst_n = 1'b1;
        end
        ctl_rst_n = 1'b1;
        if (kind != 0)
          shadow_control_reset();
      end
    join
    access_response = response;
    if (kind == 0)
      check(response === RESP_OKAY || response === RESP_SLVERR, {label, ": the access did not complete"});

    // the reset took effect two clk cycles or more before the response was registered
    reset_edge = accept_core + offset + 2;
    if (kind == 0 && reset_edge + 2 <= core_edge_of_ctl(axi_accept_edge + axi_last_wait - 1))
      check(response === RESP_SLVERR, $sformatf("%s: an access outstanding when the core reset took effect answered %s", label, response_name(response)));
    // a write cut by the reset may or may not have been done
    wait_out_of_reset();
    wait_ready();
    if (write && access_response !== RESP_OKAY)
      shadow_reference_known[index] = 0;
    axi_read(reference_address(index), data, response);
    check(response === RESP_OKAY, {label, ": the port answers after the reset"});
    if (response === RESP_OKAY) begin
      if (write && access_response !== RESP_OKAY)
        check(data === old || data === value, $sformatf("%s: the word reads 0x%08h, neither old nor new", label, data));
      shadow_reference[index] = data;
      shadow_reference_known[index] = 1;
    end
  endtask

  task automatic window_reset_sweep();
    for (int i = 0; i < 512; i++)
      if (!shadow_reference_known[i]) begin
        shadow_reference[i] = $urandom();
        shadow_reference_known[i] = 1;
        write_reg(reference_address(i), shadow_reference[i]);
      end
    for (int kind = 0; kind < 3; kind++)
      for (int write = 1; write >= 0; write--)
        for (int offset = -2; offset <= 18; offset++)
          window_reset_trial(kind, write, offset);
  endtask

  // minimum-length resets from random states
  task automatic random_resets(input int trials, input int slot);
    int state;
    int kind;
    int offset;
    bit frame_live;
    string label;
    for (int t = 0; t < trials; t++) begin
      state = $urandom_range(3);
      kind = $urandom_range(2);
      label = $sformatf("random reset %0d (%s, %s)", t, state == 0 ? "idle" : state == 1 ? "streaming" : state == 2 ? "processing" : "window access",
                        kind == 0 ? "core" : kind == 1 ? "control" : "both");
      frame_live = 0;
      if (state == 1 || state == 2) begin
        prepare(slot);
        announce(slot, label, 0);
        queue_image(slot);
        frame_live = 1;
        if (state == 1)
          wait_beats(beats_total + $urandom_range(3000, 50));
        else begin
          wait_frames(frames_total + 1);
          core_wait($urandom_range(5000, 1));
        end
      end else if (state == 3) begin
        fork
          begin
            logic [31:0] data;
            logic [1:0]  response;
            axi_read(reference_address($urandom_range(511)), data, response);
          end
          core_wait($urandom_range(12));
        join_any
      end
      offset = $urandom_range(7);
      if (kind == 0)
        core_reset(CORE_RESET_MINIMUM);
      else if (kind == 1)
        ctl_reset(CTL_RESET_MINIMUM);
      else
        both_reset(offset);
      wait_out_of_reset();
      while (axi_lock)
        core_step();
      if (kind == 1 && frame_live) begin
        core_reset(CORE_RESET_MINIMUM + 3);
        wait_out_of_reset();
      end
      stream_flush = 1;
      -> stream_event;
      core_wait(2);
      queue_junk(40, 25);
      wait_stream_empty(2000);
      if (kind != 0)
        check_control_defaults(label);
      check_core_registers(label);
      hold_engine();
      wait_ready();
    end
  endtask

  task automatic run_resets();
    int          edge0;
    int          off_centre;
    int unsigned latency;
    int unsigned offsets [5];
    string       phases [5];
    int unsigned records_before;
    int          offset_case;
    int unsigned frame_edge;
    int unsigned ctl_offsets [4];
    edge0 = case_slot("edge_r0");
    off_centre = case_slot("edge_offc");
    offset_case = case_slot("ref_offset");
    phases = '{"pass 1", "angular correlation", "pass 2", "translational correlation", "result"};
    calibrate_accept_latency();

    // control reset while a frame runs and the next one streams
    prepare(off_centre);
    stream_frame(off_centre, "edge_offc across a control reset");
    wait_frames(1);
    stream_frame(edge0, "edge_r0 held by the control reset");
    core_wait(1500);
    ctl_reset_and_access("control reset while a frame runs");
    check_control_defaults("after the control reset");
    wait_records(1);
    wait_beats(2 * FRAME_BEATS - 1);
    latency = record_latencies[0];
    core_wait(2000);
    check(frames_total == 1, "no frame starts after a control reset until HOLD is cleared");

    // a record waiting when the core reset comes
    set_ready(0);
    prepare(edge0);
    wait_frames(2);
    wait_records(2);
    core_wait(50);
    core_reset(CORE_RESET_MINIMUM);
    wait_out_of_reset();
    set_ready(100);
    check(records_taken == 1, "the waiting record is dropped by the core reset");
    check_core_registers("after a reset with a waiting record");

    // STATUS in a core reset with the means valid, then resets across the summation
    wait_status(STATUS_MEANS, STATUS_MEANS, MEANS_CYCLES + 64, "means before a core reset");
    core_reset_with_status(40, "idle with the means valid");
    means_after_reset("after a reset with the means valid");
    for (int offset = 110; offset <= 160; offset++) begin
      core_wait(offset);
      core_reset(CORE_RESET_MINIMUM);
    end
    means_after_reset("after resets across the summation");

    // window accesses and a frame that needs every reference mean
    prepare(offset_case);
    stream_frame(offset_case, "ref_offset after resets across the summation");
    wait_next_record(2 * LATENCY_LIMIT);
    check_core_registers("ref_offset after resets across the summation");

    // control resets in each phase of a frame, the last one across its record
    set_ready(0);
    prepare(edge0);
    stream_frame(edge0, "edge_r0 across control resets");
    wait_frames(frames_total + 1);
    frame_edge = last_frame_edge;
    records_before = records_total;
    ctl_offsets = '{3000, PASS1_CYCLES + 1500, latency - 18000, latency - 1000};
    for (int p = 0; p < 4; p++) begin
      wait_until_edge(frame_edge + ctl_offsets[p]);
      ctl_reset_and_access({"control reset in ", phases[p]});
    end
    wait_until_edge(frame_edge + latency - 150);
    ctl_reset_and_access("control reset across the record", 200, ADDR_STATUS, STATUS_READY | STATUS_RESULT,
                         STATUS_BUSY | STATUS_READY | STATUS_CORE_RESET | STATUS_RESULT | STATUS_WAITING);
    check_core_registers("after a control reset across the record");
    check(records_total == records_before + 1, "the record is presented during the control reset");
    check(record_latencies[$] + 1 >= latency && record_latencies[$] <= latency + 1,
          $sformatf("a record presented during a control reset came %0d cycles after its last beat, against %0d", record_latencies[$], latency));
    core_reset_with_status(40, "a record waiting with HOLD set");
    set_ready(100);
    wait_out_of_reset();
    check_core_registers("after a core reset with a record waiting");
    prepare(edge0);

    // the core reset in each phase of a frame
    offsets = '{3000, PASS1_CYCLES + 1500, latency - 18000, latency - 1000, latency - 3};
    for (int p = 0; p < 5; p++) begin
      records_before = records_total;
      stream_frame(edge0, {"edge_r0 cut in ", phases[p]});
      wait_frames(frames_total + 1);
      wait_until_edge(last_frame_edge + offsets[p] - 1);
      core_reset(CORE_RESET_MINIMUM + p % 2);
      wait_out_of_reset();
      core_wait(100);
      check(records_total == records_before, {"no record after a core reset in ", phases[p]});
      check_core_registers({"after a core reset in ", phases[p]});
    end

    // the core reset while a frame streams drops it
    announce(edge0, "edge_r0 cut while streaming");
    queue_image(edge0);
    wait_beats(beats_total + 1500);
    records_before = frames_total;
    core_reset(CORE_RESET_MINIMUM);
    wait_stream_empty();
    core_wait(20);
    check(frames_total == records_before, "the rest of a frame cut by the core reset is discarded");

    // with HOLD clear the means are summed again
    stream_frame(edge0, "edge_r0 after core resets");
    wait_next_record(2 * LATENCY_LIMIT);

    // window accesses cut by resets
    hold_engine();
    wait_ready();
    core_reset_and_access(0, "core reset released with clk even");
    core_reset_and_access(1, "core reset released with clk odd");
    window_reset_sweep();
    random_resets(8, edge0);

    // pin glitches between clock edges, with and without the test_mode bypass
    push_beat({1'b1, 1'b1, 32'h0});
    wait_stream_empty();
    reset_glitch(0, "a reset glitch in the functional mode");
    reset_glitch(1, "a reset glitch in test_mode");

    // both resets at their minimum together, then a frame
    both_reset(0);
    wait_out_of_reset();
    check_control_defaults("after both resets");
    check_core_registers("after both resets");
    prepare(edge0);
    stream_frame(edge0, "edge_r0 after both resets");
    wait_next_record(2 * LATENCY_LIMIT);
  endtask

  // IRQ_STATUS.WAITING
  // The writer is left on line 127 with the engine held, and the frame's last beat is driven
  // straight onto the port, which the stream driver leaves alone while its queue is empty.
  // A refusal that starts at clk edge e sets the bit at the first even edge at or after e, and a
  // read at control edge k shows the bit as it was after clk edge 2k - 2.
  logic [31:0] last_pixels;

  task automatic drive_last_beat(input bit valid, input int unsigned edge_index);
    while (core_edge + 1 < edge_index)
      core_step();
    s_axis_tdata = last_pixels;
    s_axis_tlast = valid;
    s_axis_tvalid = valid;
  endtask

  task automatic refuse_last_beat(input int unsigned first_edge, input int unsigned cycles);
    drive_last_beat(1, first_edge);
    drive_last_beat(0, first_edge + cycles);
  endtask

  function automatic int unsigned waiting_set_edge(input int unsigned first_edge);
    return first_edge + first_edge % 2;
  endfunction

  // the bit is left set, with the flag low, by a two-cycle refusal
  task automatic set_waiting(input string label);
    ctl_align();
    refuse_last_beat(core_edge + 4, 2);
    core_wait(8);
    check(irq === irq_enable_model[2], $sformatf("%s: irq %b after a refusal with IRQ_ENABLE 0x%0h", label, irq, irq_enable_model));
  endtask

  task automatic clear_waiting(input string label);
    write_reg(ADDR_IRQ_STATUS, IRQ_WAITING);
    core_wait(4);
    check(irq === 1'b0, {label, ": irq low after the clear"});
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": after the clear"});
  endtask

  // 4095 beats of a frame, so that the next beat with s_axis_tlast is its last
  task automatic fill_to_last_beat(input int slot);
    if (!(writer_in_frame[0] && writer_line[0] == 127 && writer_beat[0] == 31)) begin
      queue_image(slot, 0, FRAME_BEATS - 1);
      wait_stream_empty();
    end
    check(writer_in_frame[0] && writer_line[0] == 127 && writer_beat[0] == 31, "the writer waits for the frame's last beat");
    last_pixels = case_image[slot][FRAME_BEATS - 1];
  endtask

  // a refusal of a few cycles from an odd or an even edge, and a read on either side of the set
  task automatic waiting_set_trial(input int trial, input int unsigned cycles, input bit odd);
    int unsigned first_edge;
    int unsigned set_edge;
    int unsigned target;
    int unsigned changes_before;
    logic [31:0] value;
    bit          placed;
    string       label;
    label = $sformatf("WAITING set trial %0d (%0d cycles from an %s edge)", trial, cycles, odd ? "odd" : "even");
    ctl_align();
    first_edge = core_edge + 24;
    if (first_edge % 2 != odd)
      first_edge++;
    set_edge = waiting_set_edge(first_edge);
    target = set_edge / 2 + trial % 2;
    changes_before = irq_changes;
    fork
      refuse_last_beat(first_edge, cycles);
      read_at(ADDR_IRQ_STATUS, target, value, placed);
    join
    core_wait(4);
    check(refusal_start_edge == first_edge, $sformatf("%s: refused from clk edge %0d, planned %0d", label, refusal_start_edge, first_edge));
    check(value[2] === (target > set_edge / 2 ? 1'b1 : 1'b0),
          $sformatf("%s: set at clk edge %0d, IRQ_STATUS at control edge %0d shows WAITING %b", label, set_edge, target, value[2]));
    check(irq_changes == changes_before + 1 && irq === 1'b1 && irq_rise_edge == set_edge + 2,
          $sformatf("%s: irq rose at clk edge %0d, expected %0d", label, irq_rise_edge - 1, set_edge + 1));
    clear_waiting(label);
  endtask

  // one W1C while the same frame still waits, then a gap of one cycle and the next wait
  task automatic waiting_clear_trial(input int trial);
    int unsigned first_edge;
    int unsigned target;
    int unsigned gap_edge;
    int unsigned set_edge;
    bit          placed;
    string       label;
    label = $sformatf("WAITING clear trial %0d", trial);
    ctl_align();
    first_edge = core_edge + 8;
    drive_last_beat(1, first_edge);
    core_wait(8);
    check(irq === 1'b1, {label, ": irq high while the last beat waits"});
    ctl_align();
    target = ctl_edge + 4;
    write_at(ADDR_IRQ_STATUS, IRQ_WAITING, target, placed);
    core_wait(4);
    check(irq === 1'b0 && irq_fall_edge == core_edge_of_ctl(target) + 3,
          $sformatf("%s: irq fell at clk edge %0d after a clear at clk edge %0d", label, irq_fall_edge - 1, core_edge_of_ctl(target) + 1));
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": cleared while the last beat waits"});
    expect_reg(ADDR_STATUS, STATUS_WAITING, STATUS_WAITING, {label, ": STATUS after the clear"});
    write_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_STREAM);
    core_wait(40);
    check(irq === 1'b0, {label, ": the same wait does not set the bit again"});
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": the same wait"});

    // the beat withdrawn for one cycle ending at an odd edge in trial 0, an even one in trial 1
    ctl_align();
    gap_edge = core_edge + 6;
    if (gap_edge % 2 != (trial == 0 ? 1 : 0))
      gap_edge++;
    set_edge = waiting_set_edge(gap_edge + 1);
    drive_last_beat(0, gap_edge);
    drive_last_beat(1, gap_edge + 1);
    core_wait(8);
    check(refusal_start_edge == gap_edge + 1 && irq === 1'b1 && irq_rise_edge == set_edge + 2,
          $sformatf("%s: irq rose at clk edge %0d after a new wait from edge %0d, expected %0d", label, irq_rise_edge - 1, refusal_start_edge, set_edge + 1));
    drive_last_beat(0, core_edge + 1);
    write_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 4'hE);
    expect_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 32'hFFFF_FFFF, {label, ": a clear without byte 0 strobed"});
    clear_waiting(label);
  endtask

  // a W1C against a new wait: offset is the set edge less the clear edge
  task automatic waiting_clear_race(input int offset, input bit odd);
    int unsigned target;
    int unsigned clear_edge;
    int unsigned set_edge;
    int unsigned first_edge;
    int unsigned changes_before;
    logic [31:0] value;
    bit          expected;
    bit          placed;
    string       label;
    label = $sformatf("WAITING clear race %0d from an %s edge", offset, odd ? "odd" : "even");
    set_waiting(label);
    ctl_align();
    target = ctl_edge + 12;
    clear_edge = core_edge_of_ctl(target) + 1;
    set_edge = clear_edge + offset;
    first_edge = odd ? set_edge - 1 : set_edge;
    changes_before = irq_changes;
    fork
      write_at(ADDR_IRQ_STATUS, IRQ_WAITING, target, placed);
      refuse_last_beat(first_edge, 3);
    join
    core_wait(8);
    expected = offset >= 0;
    read_reg(ADDR_IRQ_STATUS, value);
    check(refusal_start_edge == first_edge, $sformatf("%s: refused from clk edge %0d, planned %0d", label, refusal_start_edge, first_edge));
    check(value[2] === expected, $sformatf("%s: IRQ_STATUS.WAITING %b, expected %b", label, value[2], expected));
    check(irq === expected, $sformatf("%s: irq %b", label, irq));
    if (offset == 0)
      check(irq_changes == changes_before, {label, ": irq stays high throughout"});
    else if (offset > 0)
      check(irq_changes == changes_before + 2 && irq_fall_edge == clear_edge + 2 && irq_rise_edge == set_edge + 2,
            $sformatf("%s: irq fell at clk edge %0d and rose at %0d, expected %0d and %0d", label, irq_fall_edge - 1, irq_rise_edge - 1, clear_edge + 1, set_edge + 1));
    else
      check(irq_changes == changes_before + 1 && irq_fall_edge == clear_edge + 2,
            $sformatf("%s: irq fell at clk edge %0d, expected %0d", label, irq_fall_edge - 1, clear_edge + 1));
    if (expected)
      clear_waiting(label);
  endtask

  // the core reset with the bit set, and a last beat that waits from before the reset, from its
  // first cycle in effect, or from the first cycle after it
  task automatic waiting_core_reset(input int trial, input int slot);
    int unsigned pin_edge;
    int unsigned high_edge;
    int unsigned first_edge;
    int unsigned beats_before;
    string       label;
    label = $sformatf("WAITING core reset trial %0d", trial);
    fill_to_last_beat(slot);
    set_waiting(label);
    if (trial == 0)
      drive_last_beat(1, core_edge + 2);
    core_wait(4);
    beats_before = beats_total;

    // the pin is first sampled low at pin_edge and high at high_edge; the logic runs again from high_edge + 2
    core_step();
    pin_edge = core_edge + 1;
    high_edge = pin_edge + CORE_RESET_MINIMUM;
    rst_n = 1'b0;
    first_edge = trial == 1 ? pin_edge + 2 : high_edge + 2;
    if (trial == 1)
      drive_last_beat(1, first_edge);
    while (core_edge + 1 < high_edge)
      core_step();
    rst_n = 1'b1;
    if (trial == 2)
      drive_last_beat(1, first_edge);
    while (beats_total == beats_before && core_edge < high_edge + 16)
      core_step();
    drive_last_beat(0, core_edge + 1);
    check(beats_total == beats_before + 1 && last_beat_edge == high_edge + 3,
          $sformatf("%s: the beat was taken at clk edge %0d, expected %0d", label, last_beat_edge, high_edge + 3));
    core_wait(8);
    check(irq === 1'b0 && irq_fall_edge == pin_edge + 2, $sformatf("%s: irq fell at clk edge %0d with the reset from %0d", label, irq_fall_edge - 1, pin_edge + 1));
    expect_reg(ADDR_STATUS, 32'h0, STATUS_WAITING | STATUS_CORE_RESET, {label, ": STATUS after the reset"});
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": IRQ_STATUS after the reset"});
    check_core_registers(label);
  endtask

  // the control reset with the bit set and the last beat waiting, then a refusal of one cycle
  // while the control reset is in effect
  task automatic waiting_control_reset(input int slot);
    int unsigned reset_edge;
    int unsigned low_edge;
    int unsigned first_edge;
    int unsigned target;
    bit          placed;
    string       label;
    label = "WAITING against the control reset";
    fill_to_last_beat(slot);
    drive_last_beat(1, core_edge + 2);
    core_wait(8);
    check(irq === 1'b1, {label, ": irq high before the reset"});

    // the pin is first sampled low at control edge reset_edge - 1 and the reset acts from reset_edge
    axi_acquire();
    ctl_step();
    reset_edge = ctl_edge + 2;
    ctl_rst_n = 1'b0;
    repeat (CTL_RESET_MINIMUM)
      ctl_step();
    ctl_rst_n = 1'b1;
    shadow_control_reset();
    axi_lock = 0;
    -> request_event;
    wait_out_of_reset();
    check(irq === 1'b0 && irq_fall_edge == core_edge_of_ctl(reset_edge) + 2,
          $sformatf("%s: irq fell at clk edge %0d, expected %0d", label, irq_fall_edge - 1, core_edge_of_ctl(reset_edge) + 1));
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ": IRQ_ENABLE after the reset"});
    expect_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 32'hFFFF_FFFF, {label, ": IRQ_STATUS keeps the bit"});
    expect_reg(ADDR_STATUS, STATUS_READY | STATUS_WAITING, 32'hFFFF_FFFF, {label, ": STATUS with the beat still waiting"});
    ctl_align();
    target = ctl_edge + 4;
    write_at(ADDR_IRQ_ENABLE, IRQ_WAITING, target, placed);
    core_wait(4);
    check(irq === 1'b1 && irq_rise_edge == core_edge_of_ctl(target) + 2,
          $sformatf("%s: irq rose at clk edge %0d, expected %0d", label, irq_rise_edge - 1, core_edge_of_ctl(target) + 1));
    drive_last_beat(0, core_edge + 1);
    clear_waiting(label);

    // a refusal of one cycle ending at an odd edge, with the control logic in reset
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    axi_acquire();
    ctl_step();
    low_edge = ctl_edge;
    ctl_rst_n = 1'b0;
    repeat (4)
      ctl_step();
    first_edge = core_edge + 2;
    if (first_edge % 2 == 0)
      first_edge++;
    refuse_last_beat(first_edge, 1);
    while (ctl_edge < low_edge + CTL_RESET_MINIMUM)
      ctl_step();
    ctl_rst_n = 1'b1;
    shadow_control_reset();
    axi_lock = 0;
    -> request_event;
    wait_out_of_reset();
    check(refusal_start_edge == first_edge, $sformatf("%s: refused from clk edge %0d, planned %0d", label, refusal_start_edge, first_edge));
    expect_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 32'hFFFF_FFFF, {label, ": set by a refusal during the reset"});
    check(irq === 1'b0, {label, ": irq low with IRQ_ENABLE cleared"});
    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING);
    core_wait(4);
    check(irq === 1'b1, {label, ": irq high once enabled"});
    clear_waiting(label);
  endtask

  // IRQ_ENABLE bit 2 written while the bit is set
  task automatic waiting_enable();
    int unsigned target;
    bit          placed;
    string       label;
    label = "IRQ_ENABLE against a set WAITING";
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    set_waiting(label);
    core_wait(20);
    check(irq === 1'b0, {label, ": irq low while the bit is not enabled"});
    write_reg(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_STREAM);
    core_wait(12);
    check(irq === 1'b0, {label, ": irq low with DONE and STREAM enabled"});
    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING, 4'hE);
    core_wait(12);
    check(irq === 1'b0, {label, ": an enable without byte 0 strobed"});
    ctl_align();
    target = ctl_edge + 4;
    write_at(ADDR_IRQ_ENABLE, IRQ_WAITING, target, placed);
    core_wait(4);
    check(irq === 1'b1 && irq_rise_edge == core_edge_of_ctl(target) + 2,
          $sformatf("%s: irq rose at clk edge %0d, expected %0d", label, irq_rise_edge - 1, core_edge_of_ctl(target) + 1));
    ctl_align();
    target = ctl_edge + 4;
    write_at(ADDR_IRQ_ENABLE, 32'h0, target, placed);
    core_wait(4);
    check(irq === 1'b0 && irq_fall_edge == core_edge_of_ctl(target) + 2,
          $sformatf("%s: irq fell at clk edge %0d, expected %0d", label, irq_fall_edge - 1, core_edge_of_ctl(target) + 1));
    write_reg(ADDR_IRQ_ENABLE, 32'h7);
    core_wait(4);
    check(irq === 1'b1, {label, ": irq high with every bit enabled"});
    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING);
    clear_waiting(label);
  endtask

  task automatic run_irq_waiting();
    int          slot;
    int          trial;
    slot = case_slot("edge_r0");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
    calibrate_accept_latency();

    // IRQ_ENABLE holds bits 2:0
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_reg(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE written with ones");
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE written with ones above bit 2");
    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING);
    expect_reg(ADDR_IRQ_ENABLE, IRQ_WAITING, 32'hFFFF_FFFF, "IRQ_ENABLE with WAITING alone");

    fill_to_last_beat(slot);
    trial = 0;
    for (int cycles = 1; cycles <= 3; cycles++)
      for (int odd = 1; odd >= 0; odd--)
        for (int side = 0; side < 2; side++) begin
          waiting_set_trial(trial, cycles, odd);
          trial++;
        end
    waiting_clear_trial(0);
    waiting_clear_trial(1);
    for (int offset = -2; offset <= 2; offset += 2)
      for (int odd = 1; odd >= 0; odd--)
        waiting_clear_race(offset, odd);
    waiting_enable();
    waiting_control_reset(slot);
    for (int reset_trial = 0; reset_trial < 3; reset_trial++)
      waiting_core_reset(reset_trial, slot);
    check(irq_waiting_reads > 0, "some IRQ_STATUS read shows WAITING");
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
  endtask

  // identifier and STATUS alone, short enough to repeat for every mutant of the new bits
  task automatic run_status();
    logic [31:0] data;
    read_reg(ADDR_ID, data);
    check(data[7:0] === ID_VALUE[7:0], $sformatf("ID revision byte 0x%02h, expected 0x%02h", data[7:0], ID_VALUE[7:0]));
    expect_reg(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after reset");
    calibrate_accept_latency();
    waiting_meetings();
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
  endtask


  bit test_started = 0;
  bit test_done = 0;

  initial begin : main
    realtime start_time;
    read_timing();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    start_time = $realtime;
    #(1ps);
    check($realtime - start_time > 0.0, "the simulator keeps picoseconds");
    check(ctl_delay_ns >= 0.0 && ctl_delay_ns <= 0.6, "ctl_clk follows clk by 0 to 0.6 ns");
    power_on();
    if (test_name inside {"workload", "poses", "stream", "backpressure", "axi", "races", "resets", "status", "irq_waiting"}) begin
      test_started = 1;
      wait (test_done);
    end else
      fail({"unknown test ", test_name});
    finish_run();
  end

  // one process a test, so that each is built on its own
  initial begin : workload_test
    wait (test_started);
    seed_process(11);
    if (test_name == "workload") begin
      run_workload();
      test_done = 1;
    end
  end

  initial begin : poses_test
    wait (test_started);
    seed_process(12);
    if (test_name == "poses") begin
      run_poses();
      test_done = 1;
    end
  end

  initial begin : stream_test
    wait (test_started);
    seed_process(13);
    if (test_name == "stream") begin
      run_stream();
      test_done = 1;
    end
  end

  initial begin : backpressure_test
    wait (test_started);
    seed_process(14);
    if (test_name == "backpressure") begin
      run_backpressure();
      test_done = 1;
    end
  end

  initial begin : axi_test
    wait (test_started);
    seed_process(15);
    if (test_name == "axi") begin
      run_axi();
      test_done = 1;
    end
  end

  initial begin : races_test
    wait (test_started);
    seed_process(16);
    if (test_name == "races") begin
      run_races();
      test_done = 1;
    end
  end

  initial begin : resets_test
    wait (test_started);
    seed_process(17);
    if (test_name == "resets") begin
      run_resets();
      test_done = 1;
    end
  end

  initial begin : status_test
    wait (test_started);
    seed_process(18);
    if (test_name == "status") begin
      run_status();
      test_done = 1;
    end
  end

  initial begin : irq_waiting_test
    wait (test_started);
    seed_process(19);
    if (test_name == "irq_waiting") begin
      run_irq_waiting();
      test_done = 1;
    end
  end

  initial begin : watchdog
    longint limit_cycles;
    read_timing();
    if (!$value$plusargs("watchdog_cycles=%d", limit_cycles))
      limit_cycles = 3_000_000;
    #(limit_cycles * period_ns * 1ns);
    abort_run($sformatf("watchdog: the run did not end within %0d cycles", limit_cycles));
  end

endmodule
