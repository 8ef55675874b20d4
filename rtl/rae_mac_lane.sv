module rae_mac_lane (
  input  logic               clk,
  input  logic               test_en,
  input  logic               enable,
  input  logic signed [15:0] profile,
  input  logic signed [15:0] tap,
  input  logic               clear,
  output logic signed [39:0] sum
);

  logic               lane_clk;
  logic signed [24:0] low_partial;
  logic signed [23:0] high_partial;
  logic signed [24:0] low_product;
  logic signed [23:0] high_product;
  logic signed [31:0] product;

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (enable),
    .test_en (test_en),
    .gclk    (lane_clk)
  );

  // partial products of the low and high tap bytes
  assign low_partial = 25'(profile) * $signed({17'd0, tap[7:0]});
  assign high_partial = 24'(profile) * 24'($signed(tap[15:8]));

  always_ff @(posedge lane_clk) begin
    low_product <= low_partial;
    high_product <= high_partial;
  end

  always_ff @(posedge lane_clk) begin
    product <= {high_product, 8'd0} + 32'(low_product);
  end

  // accumulate, first term of a group replaces the sum
  always_ff @(posedge lane_clk) begin
    if (clear) begin
      sum <= 40'(product);
    end else begin
      sum <= sum + 40'(product);
    end
  end

endmodule
