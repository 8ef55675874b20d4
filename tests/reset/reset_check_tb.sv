module reset_check_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // the grade's clk period, from +period_ns
  realtime period = 8.51ns;
  real     period_ns;
  localparam realtime CTL_DELAY = 0.3ns;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CTL_RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 64;

  logic        clk = 1'b0;
  logic        ctl_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ctl_rst_n = 1'b0;
  wire         s_axis_tready;
  wire  [63:0] res_data;
  wire         res_valid;
  wire         irq;
  wire         s_axil_awready;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  wire  [7:0]  scan_out;

  // every input but the clocks and resets stays at its idle value
  zelkova_rae dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ctl_clk        (ctl_clk),
    .ctl_rst_n      (ctl_rst_n),
    .s_axis_tdata   (32'h0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .res_data       (res_data),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .irq            (irq),
    .s_axil_awaddr  (12'h0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'h0),
    .s_axil_wstrb   (4'h0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'h0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h0),
    .scan_out       (scan_out)
  );

  // ctl_clk rises CTL_DELAY after every other rising edge of clk
  initial begin : clocks
    if ($value$plusargs("period_ns=%f", period_ns))
      period = period_ns * 1ns;
    forever begin
      #(period / 2) clk = 1'b1;
      #(CTL_DELAY) ctl_clk = ~ctl_clk;
      #(period / 2 - CTL_DELAY) clk = 1'b0;
    end
  end

  int core_edges = 0;
  int ctl_edges = 0;

  always @(posedge clk)
    core_edges++;

  always @(posedge ctl_clk)
    ctl_edges++;

  int unknown = 0;
  int not_low = 0;
  int checks = 0;

  bit reported [string];

  // each output is named at its first fault only
  function automatic void expect_output(input string name, input logic [1:0] value, input int width, input bit low);
    string text;
    checks++;
    text = width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value);
    if ($isunknown(value)) begin
      unknown++;
      if (!reported.exists(name))
        $display("reset check: %s is %s at %0.2f ns", name, text, $realtime);
      reported[name] = 1;
    end
    else if (low && value != 0) begin
      not_low++;
      if (!reported.exists(name))
        $display("reset check: %s is %s at %0.2f ns, while its reset is in effect", name, text, $realtime);
      reported[name] = 1;
    end
  endfunction

  function automatic void core_outputs(input bit low);
    expect_output("s_axis_tready", s_axis_tready, 1, low);
    expect_output("res_valid", res_valid, 1, low);
    expect_output("irq", irq, 1, low);
  endfunction

  function automatic void control_outputs(input bit low);
    expect_output("s_axil_awready", s_axil_awready, 1, low);
    expect_output("s_axil_wready", s_axil_wready, 1, low);
    expect_output("s_axil_bvalid", s_axil_bvalid, 1, low);
    expect_output("s_axil_bresp", s_axil_bresp, 2, low);
    expect_output("s_axil_arready", s_axil_arready, 1, low);
    expect_output("s_axil_rvalid", s_axil_rvalid, 1, low);
    expect_output("s_axil_rresp", s_axil_rresp, 2, low);
  endfunction

  // both resets start together and each ends after its minimum length, at
  // a clk falling edge. The outputs of a domain are checked low at the end
  // of its reset, and every control output known in each cycle after both.
  initial begin : reset_and_check
    int after;
    after = 0;
    while (after < RUN_CYCLES) begin
      @(negedge clk);
      if (rst_n === 1'b0 && core_edges >= CORE_RESET_CYCLES) begin
        core_outputs(1);
        rst_n = 1'b1;
      end
      if (ctl_rst_n === 1'b0 && ctl_edges >= CTL_RESET_CYCLES) begin
        control_outputs(1);
        ctl_rst_n = 1'b1;
      end
      if (core_edges >= CORE_RESET_CYCLES && ctl_edges >= CTL_RESET_CYCLES) begin
        core_outputs(0);
        control_outputs(0);
        after++;
      end
    end
    $display("reset check: %0d checks over %0d cycles, %0d unknown, %0d not low in reset", checks, after, unknown, not_low);
    $display("reset check: res_data %s, s_axil_rdata %s", $isunknown(res_data) ? "has unknown bits" : "is known",
             $isunknown(s_axil_rdata) ? "has unknown bits" : "is known");
    if (unknown != 0 || not_low != 0)
      $error("reset check: a control output is unknown or wrong after reset");
    $finish;
  end

endmodule
