module rae_interp (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_en,
  input  logic            nb_valid,
  input  logic [3:0][7:0] nb_pix,
  input  logic [7:0]      nb_fx,
  input  logic [7:0]      nb_fy,
  input  logic [17:0]     nb_tag,
  output logic            smp_valid,
  output logic [11:0]     smp,
  output logic [17:0]     smp_tag
);

  // smp_valid follows nb_valid by 2 cycles

  logic [7:0]  fx_rest;
  logic [15:0] top;
  logic [15:0] bottom;
  logic [15:0] top_blend;
  logic [15:0] bottom_blend;
  logic [7:0]  fy_blend;
  logic [7:0]  fy_rest;
  logic [17:0] tag_blend;
  logic        valid_blend;
  logic [23:0] sample;
  logic        gated_clk;
  logic        gate_en;

  // open while a point enters or any stage holds one
  assign gate_en = nb_valid | valid_blend | smp_valid;

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // 256 - f is written as ~f + 1 to keep each blend one sum of products,
  // with no subtraction ahead of the multipliers
  assign fx_rest = ~nb_fx;
  assign top = 16'(nb_pix[1]) * 16'(nb_fx) + 16'(nb_pix[0]) * 16'(fx_rest) + 16'(nb_pix[0]);
  assign bottom = 16'(nb_pix[3]) * 16'(nb_fx) + 16'(nb_pix[2]) * 16'(fx_rest) + 16'(nb_pix[2]);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_blend <= 1'b0;
    end else begin
      valid_blend <= nb_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    top_blend <= top;
    bottom_blend <= bottom;
    fy_blend <= nb_fy;
    tag_blend <= nb_tag;
  end

  // vertical blend
  assign fy_rest = ~fy_blend;
  assign sample = 24'(bottom_blend) * 24'(fy_blend) + 24'(top_blend) * 24'(fy_rest) + 24'(top_blend);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_valid <= 1'b0;
    end else begin
      sample_in_range : assert (rst_n !== 1'b1 || !smp_valid || smp <= 12'd4080);
      smp_valid <= valid_blend;
    end
  end

  always_ff @(posedge gated_clk) begin
    smp <= 12'(sample >> 12);
    smp_tag <= tag_blend;
  end

  // a point leaves exactly when it would on a free clock
  point_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !smp_valid || $past(nb_valid, 2));
  tag_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !smp_valid || smp_tag == $past(nb_tag, 2));

endmodule
