package rae_gate_check_pkg;

  int unsigned probes = 0;
  int unsigned edges = 0;

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

endpackage

// the probe sits on every clock gate cell and counts only the resampler's, which it finds by
// instance name, because the flattened netlists of the mutant runs keep no module boundaries
module rae_gate_probe (
  input wire GCLK
);

  bit watched = 0;

  initial begin
    watched = rae_gate_check_pkg::contains($sformatf("%m"), "u_resampler");
    if (watched)
      rae_gate_check_pkg::probes++;
  end

  always @(posedge GCLK)
    if (watched)
      rae_gate_check_pkg::edges++;

endmodule

module rae_gate_check (
  input logic clk,
  input logic rst_n,
  input logic s_axis_tvalid,
  input logic s_axis_tready,
  input logic res_valid
);

  localparam int unsigned PASS_POINTS = 16384;
  localparam int unsigned PASS_SLACK  = 16;

  bit          armed = 0;
  bit          streaming = 0;
  bit          record_seen = 0;
  int unsigned seen = 0;
  int unsigned burst = 0;
  int unsigned bursts = 0;
  int unsigned records = 0;
  int unsigned cycle = 0;

  // port events
  always @(posedge clk) begin
    cycle++;
    if (s_axis_tvalid && s_axis_tready)
      streaming = 1;
    if (armed && rst_n && res_valid && !record_seen) begin
      records++;
      if (bursts != 2 * records)
        $error("gate check: record %0d at cycle %0d follows %0d resampler clock bursts, expected %0d", records, cycle, bursts, 2 * records);
    end
    record_seen = res_valid;
  end

  // gated edges per core cycle
  always @(negedge clk) begin
    int unsigned step;
    step = rae_gate_check_pkg::edges - seen;
    seen = rae_gate_check_pkg::edges;
    if (!rst_n) begin
      armed = 1;
      burst = 0;
    end else if (armed) begin
      if (step > 1)
        $error("gate check: %0d resampler clock edges in core cycle %0d", step, cycle);
      if (step != 0) begin
        if (!streaming)
          $error("gate check: the resampler clock runs at cycle %0d, before the first pixel beat", cycle);
        burst++;
        if (burst == PASS_POINTS + PASS_SLACK + 1)
          $error("gate check: the resampler clock has run %0d cycles without a stop at cycle %0d", burst, cycle);
      end else if (burst != 0) begin
        bursts++;
        $display("gate check: resampler clock burst %0d ran %0d cycles, to cycle %0d", bursts, burst, cycle);
        if (burst < PASS_POINTS)
          $error("gate check: resampler clock burst %0d ran %0d cycles, fewer than the %0d points of a pass", bursts, burst, PASS_POINTS);
        burst = 0;
      end
    end
  end

  final begin
    if (rae_gate_check_pkg::probes != 1)
      $error("gate check: %0d clock gates matched the resampler, expected 1", rae_gate_check_pkg::probes);
    if (records == 0)
      $error("gate check: no result record was seen");
  end

endmodule

bind sg13g2_slgcp_1 rae_gate_probe u_gate_probe (.GCLK(GCLK));

bind zelkova_rae_tb rae_gate_check u_gate_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .s_axis_tvalid (s_axis_tvalid),
  .s_axis_tready (s_axis_tready),
  .res_valid     (res_valid)
);
