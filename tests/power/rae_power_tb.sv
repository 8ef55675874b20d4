module rae_power_tb;

  import rae_activity_pkg::*;

  localparam logic [11:0] ADDR_CTRL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS  = 12'h008;
  localparam logic [11:0] ADDR_CENTRE  = 12'h014;
  localparam logic [11:0] ADDR_SHIFT   = 12'h018;
  localparam logic [11:0] ADDR_REF     = 12'h400;
  localparam logic [11:0] ADDR_PROFILE = 12'hC00;

  localparam logic [31:0] STATUS_READY      = 32'h02;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h04;

  localparam int FRAME_BEATS = 4096;
  localparam int STREAM_LIMIT = 8192;
  localparam int RECORD_LIMIT = 100000;
  localparam int RESET_CYCLES = 8;

  // the cut frame of the midword_cut cases stops in word 3 of line 4, as the
  // case generator writes them
  localparam int CUT_LINE = 4;
  localparam int CUT_WORD = 3;

  real period_ns = 8.0;
  real ctl_delay_ns = 0.3;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        ctl_clk = 0;
  logic        ctl_rst_n = 0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 0;
  logic        s_axis_tuser = 0;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_ready = 1;
  logic        irq;
  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 0;
  logic        scan_en = 0;
  logic        test_mode = 0;
  logic [7:0]  scan_in = '0;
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

  rae_activity_check u_activity_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (scan_en),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready)
  );

  // clocks, ctl_clk rising after every other clk edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ctl_delay_ns=%f", ctl_delay_ns));
    forever begin
      #(period_ns / 2.0 * 1ns);
      clk = ~clk;
    end
  end

  bit ctl_phase = 0;

  always @(posedge clk) begin
    ctl_phase = ~ctl_phase;
    ctl_clk <= #(ctl_delay_ns * 1ns) ctl_phase;
  end

  // checks
  int unsigned checks = 0;
  int unsigned failures = 0;
  string       test_name;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $error("%s", what);
    end
  endfunction

  int unsigned cycle = 0;

  always @(posedge clk)
    cycle++;

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // cases
  logic [31:0] image [FRAME_BEATS];
  logic [31:0] reference [512];
  logic [31:0] config_words [2];
  logic [63:0] expected [513];
  logic [63:0] expected_record;
  logic [35:0] stream_words [STREAM_LIMIT + 1];
  logic [31:0] loaded_reference [512];
  bit          reference_known = 0;
  logic [31:0] loaded_centre = 32'h4000_4000;
  logic [31:0] loaded_shift = 32'h0;

  function automatic void read_case(input string name, input bit with_image);
    string path;
    path = {"tests/cases/", name};
    for (int i = 0; i < 513; i++)
      expected[i] = '0;
    config_words[0] = '0;
    $readmemh({path, ".ref"}, reference);
    $readmemh({path, ".cfg"}, config_words);
    $readmemh({path, ".exp"}, expected);
    expected_record = expected[0];
    if (with_image)
      $readmemh({path, ".img"}, image);
    else begin
      stream_words[0] = '0;
      $readmemh({path, ".stream"}, stream_words);
      check(stream_words[0] != 0 && stream_words[0] <= STREAM_LIMIT, {name, ".stream read"});
    end
    check(config_words[0] != 0, {name, ".cfg read"});
  endfunction

  // control port. Inputs change at falling edges, and a handshake is decided
  // from the outputs 1 ns later, ahead of the rising edge that completes it.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response);
    @(negedge ctl_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1;
    #1;
    while (!(s_axil_awready && s_axil_wready)) begin
      @(negedge ctl_clk);
      #1;
    end
    @(negedge ctl_clk);
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    s_axil_bready = 1;
    #1;
    while (!s_axil_bvalid) begin
      @(negedge ctl_clk);
      #1;
    end
    response = s_axil_bresp;
    @(negedge ctl_clk);
    s_axil_bready = 0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    @(negedge ctl_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1;
    #1;
    while (!s_axil_arready) begin
      @(negedge ctl_clk);
      #1;
    end
    @(negedge ctl_clk);
    s_axil_arvalid = 0;
    s_axil_rready = 1;
    #1;
    while (!s_axil_rvalid) begin
      @(negedge ctl_clk);
      #1;
    end
    data = s_axil_rdata;
    response = s_axil_rresp;
    @(negedge ctl_clk);
    s_axil_rready = 0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    check(response == 2'b00, $sformatf("write of 0x%08h to 0x%03h answered %0d", data, address, response));
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic [1:0]  response;
    for (int tries = 0; tries < 20000; tries++) begin
      axi_read(ADDR_STATUS, status, response);
      if ((status & (STATUS_READY | STATUS_CORE_RESET)) == STATUS_READY)
        return;
    end
    check(0, "STATUS.READY never rose");
  endtask

  // with the engine held: reference, configuration, release
  task automatic prepare();
    write_reg(ADDR_CTRL, 32'h1);
    wait_ready();
    for (int i = 0; i < 512; i++)
      if (!reference_known || loaded_reference[i] !== reference[i]) begin
        write_reg(ADDR_REF + 12'(4 * i), reference[i]);
        loaded_reference[i] = reference[i];
      end
    reference_known = 1;
    if (loaded_centre !== config_words[0])
      write_reg(ADDR_CENTRE, config_words[0]);
    if (loaded_shift !== config_words[1])
      write_reg(ADDR_SHIFT, config_words[1]);
    loaded_centre = config_words[0];
    loaded_shift = config_words[1];
    write_reg(ADDR_CTRL, 32'h0);
  endtask

  task automatic check_reference(input string label);
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned wrong = 0;
    for (int i = 0; i < 512; i++) begin
      axi_read(ADDR_REF + 12'(4 * i), data, response);
      if (response != 2'b00 || data !== loaded_reference[i])
        wrong++;
    end
    check(wrong == 0, $sformatf("%s: %0d reference words read back wrong", label, wrong));
  endtask

  // stream, with the same timing
  task automatic send_beat(input logic [33:0] beat);
    @(negedge clk);
    s_axis_tdata = beat[31:0];
    s_axis_tlast = beat[32];
    s_axis_tuser = beat[33];
    s_axis_tvalid = 1;
    #1;
    while (!s_axis_tready) begin
      @(negedge clk);
      #1;
    end
  endtask

  task automatic stream_idle();
    @(negedge clk);
    s_axis_tvalid = 0;
  endtask

  task automatic send_image(input int first = 0, input int count = FRAME_BEATS);
    for (int i = first; i < first + count; i++)
      send_beat({i == 0, i % 32 == 31, image[i]});
    stream_idle();
  endtask

  task automatic send_stream(input int first, input int count);
    for (int i = first; i < first + count; i++)
      send_beat(stream_words[1 + i][33:0]);
    stream_idle();
  endtask

  // records
  logic [63:0] records [$];
  int unsigned sequence_number = 0;

  always @(posedge clk)
    if (res_valid && res_ready)
      records.push_back(res_data);

  task automatic wait_record(output logic [63:0] record);
    for (int i = 0; i < RECORD_LIMIT && records.size() == 0; i++)
      @(posedge clk);
    if (records.size() == 0) begin
      check(0, "no record within the latency limit");
      record = '0;
    end else
      record = records.pop_front();
  endtask

  task automatic expect_record(input string label, input bit error_flag);
    logic [63:0] record;
    logic [63:0] wanted;
    wait_record(record);
    wanted = expected_record | (64'(sequence_number % 16) << 24) | (64'(error_flag) << 28);
    check(record === wanted, $sformatf("%s: record %016h, the model gives %016h", label, record, wanted));
    sequence_number++;
  endtask

  // the profiles of the last frame against the model's
  task automatic check_profiles(input string label);
    logic [31:0] data;
    logic [1:0]  response;
    int unsigned wrong = 0;
    write_reg(ADDR_CTRL, 32'h1);
    wait_ready();
    for (int select = 0; select < 2; select++) begin
      write_reg(ADDR_CTRL, select ? 32'h3 : 32'h1);
      for (int i = 0; i < 256; i++) begin
        axi_read(ADDR_PROFILE + 12'(4 * i), data, response);
        if (response != 2'b00 || data !== expected[1 + 256 * select + i][31:0])
          wrong++;
      end
    end
    write_reg(ADDR_CTRL, 32'h1);
    check(wrong == 0, $sformatf("%s: %0d profile words differ from the model", label, wrong));
    $display("%s: record and profiles checked", label);
  endtask

  // one frame case, prepared, streamed and checked
  task automatic run_frame(input string name);
    read_case(name, 1);
    prepare();
    send_image();
    expect_record(name, 0);
    check_profiles(name);
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 0;
    core_wait(RESET_CYCLES);
    @(negedge clk);
    rst_n = 1;
    sequence_number = 0;
  endtask

  // a stream case after a core reset: edge_r0 into frame 0 and rand0 into
  // frame 1, then the stream, whose frame goes to frame 0 again
  // frames streamed ahead of the case, so that its first frame goes into
  // buffer 0 after two of them and into buffer 1 after one
  task automatic preload(input string name, input int frames = 2);
    core_reset();
    read_case(name, 0);
    prepare();
    read_case("edge_r0", 1);
    send_image();
    expect_record("edge_r0", 0);
    if (frames == 2) begin
      read_case("rand0", 1);
      send_image();
      expect_record("rand0", 0);
    end
    read_case(name, 0);
  endtask

  task automatic run_stream(input string name);
    preload(name);
    send_stream(0, int'(stream_words[0]));
    expect_record(name, 1);
    check_profiles(name);
  endtask

  // the cut frame, a core reset after its last beat, then the frame that follows
  task automatic run_cut(input int beat, input int cut_buffer);
    string       name;
    int          count;
    int unsigned writes_before;
    int unsigned writes_after;
    int unsigned release_cycle;
    int unsigned write_cycle;
    int unsigned ready_cycle;
    int unsigned buffer_writes;
    logic [63:0] record;
    name = $sformatf("midword_cut%0d", beat);
    count = CUT_LINE * 32 + 4 * CUT_WORD + beat + 1;

    // the writer starts again in buffer 0 after the reset, so a cut frame in
    // buffer 1 shows a pending half word that follows the new write frame.
    // The model's record of the frame that follows takes the cut frame's
    // pixels in buffer 0, so it is checked only there.
    preload(name, 2 - cut_buffer);
    send_stream(0, count);

    // the last beat was taken at the rising edge before the reset falls, and
    // its write lands two cycles later, before the reset acts. A pending word
    // must be written after the reset ends, and by the edge that can take the
    // first beat, which a later flush on that beat would miss.
    rst_n = 0;
    core_wait(2);
    #1;
    writes_before = total_writes();
    buffer_writes = writes[cut_buffer][0] + writes[cut_buffer][1] + writes[cut_buffer][2] + writes[cut_buffer][3];
    write_cycle = 0;
    for (int i = 2; i < RESET_CYCLES; i++) begin
      @(posedge clk);
      #1;
      if (write_cycle == 0 && total_writes() != writes_before)
        write_cycle = cycle;
    end
    @(negedge clk);
    rst_n = 1;
    sequence_number = 0;
    release_cycle = cycle;

    // the next frame's first beat is offered from the first cycle after the
    // reset, and its first half word completes with its second beat, after
    // the cycles watched here
    fork
      send_stream(count, int'(stream_words[0]) - count);
      begin
        ready_cycle = 0;
        while (ready_cycle == 0 || cycle < ready_cycle + 2) begin
          @(posedge clk);
          #1;
          if (write_cycle == 0 && total_writes() != writes_before)
            write_cycle = cycle;
          if (ready_cycle == 0 && s_axis_tready)
            ready_cycle = cycle;
        end
        writes_after = total_writes();
        check(writes_after - writes_before == ((beat % 2) ? 0 : 2),
              $sformatf("%s: %0d writes after the core reset, expected %0d", name, writes_after - writes_before, (beat % 2) ? 0 : 2));
        buffer_writes = writes[cut_buffer][0] + writes[cut_buffer][1] + writes[cut_buffer][2] + writes[cut_buffer][3] - buffer_writes;
        check(buffer_writes == writes_after - writes_before,
              $sformatf("%s: %0d of the writes after the core reset went into buffer %0d, which holds the cut frame",
                        name, buffer_writes, cut_buffer));
        if (write_cycle != 0) begin
          check(write_cycle > release_cycle, $sformatf("%s: the pending word was written during the core reset", name));
          check(write_cycle <= ready_cycle + 1, $sformatf("%s: the pending word was written %0d cycles after s_axis_tready rose, after the first beat could be taken",
                                                         name, int'(write_cycle) - int'(ready_cycle)));
          $display("%s: the pending word was written %0d cycles after rst_n rose, s_axis_tready rose %0d cycles after", name,
                   int'(write_cycle) - int'(release_cycle), int'(ready_cycle) - int'(release_cycle));
        end
      end
    join
    if (cut_buffer == 0) begin
      expect_record(name, 1);
      check_profiles(name);
    end else begin
      wait_record(record);
      sequence_number++;
    end
  endtask

  // a frame with a scan shift pulse in pass 2 at row 64, column 4, where no
  // bank's word changes for ten points
  task automatic run_scan(input string name);
    read_case(name, 1);
    prepare();
    send_image();
    wait (pass_now == 2);
    wait (pass_cycles >= 8 + 64 * 128 + 4);
    @(negedge clk);
    scan_en = 1;
    repeat (3) @(negedge clk);
    scan_en = 0;
    expect_record({name, " with a scan shift in pass 2"}, 0);
    check_profiles(name);
  endtask

  // a frame abandoned by a core reset after its last read
  task automatic run_abandoned(input string name);
    int unsigned closed;
    read_case(name, 1);
    prepare();
    send_image();
    wait (pass_now == 2);
    closed = passes_closed;
    wait (passes_closed != closed);
    core_reset();
    core_wait(8);
    check(records.size() == 0, {name, ": a record after the core reset"});
    $display("%s: abandoned after pass 2 by a core reset", name);
  endtask

  task automatic power_on();
    rst_n = 0;
    ctl_rst_n = 0;
    core_wait(20);
    @(negedge clk);
    ctl_rst_n = 1;
    rst_n = 1;
    core_wait(8);
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "words";
    power_on();
    case (test_name)

      // one word of bank 3 read at the end of each frame and the start of the next
      "words": begin
        run_frame("word_a");
        run_frame("word_b");
        run_frame("word_c");
      end

      // a scan shift, then a core reset between two reads of one word
      "clears": begin
        run_scan("word_a");
        run_abandoned("word_b");
        run_frame("word_c");
        run_frame("word_b");
      end

      // line errors in the middle of a word, and restarts in two beats of a word
      "errors": begin
        run_stream("midword_short");
        run_stream("midword_long");
        run_stream("midword_cut1");
        run_stream("midword_cut2");
      end

      // a core reset after each beat of a word
      "beats": begin
        for (int beat = 0; beat < 4; beat++)
          run_cut(beat, 0);
        run_cut(2, 1);
      end

      // references loaded and summed while the correlator is otherwise idle
      "references": begin
        run_frame("edge_r9");
        read_case("ref_offset", 1);
        prepare();
        write_reg(ADDR_CTRL, 32'h1);
        wait_ready();
        check_reference("ref_offset");
        write_reg(ADDR_CTRL, 32'h0);
        send_image();

        // the hold set and cleared while the frame runs, so the means are
        // summed again once its record is presented
        write_reg(ADDR_CTRL, 32'h1);
        write_reg(ADDR_CTRL, 32'h0);
        expect_record("ref_offset", 0);
        check_profiles("ref_offset");
        run_frame("lag_ends");
        check_reference("lag_ends");
        write_reg(ADDR_CTRL, 32'h0);
        core_reset();
        send_image();
        expect_record("lag_ends after a core reset", 0);
      end

      default:
        check(0, {"unknown test ", test_name});
    endcase
    core_wait(16);
    $display("bench %s: %0d checks, %0d failed, %0d activity failures", test_name, checks, failures, rae_activity_pkg::failures);
    if (failures == 0 && rae_activity_pkg::failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin : watchdog
    #(2_000_000 * period_ns * 1ns);
    $error("watchdog: the run did not end within 2,000,000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
