module rae_gather (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_en,
  input  logic                pt_valid,
  input  logic signed [17:0]  pt_x,
  input  logic signed [17:0]  pt_y,
  input  logic [17:0]         pt_tag,
  output logic                rd_valid,
  output logic [3:0][8:0]     rd_addr,
  output logic [3:0][2:0]     rd_sel,
  input  logic [3:0][7:0]     rd_pix,
  output logic                nb_valid,
  output logic [3:0][7:0]     nb_pix,
  output logic [7:0]          nb_fx,
  output logic [7:0]          nb_fy,
  output logic [17:0]         nb_tag
);

  // rd_pix is taken 5 cycles after rd_valid, nb_valid follows pt_valid by 7 cycles
  localparam int StoreLatency = 5;

  logic [9:0]      x0;
  logic [9:0]      y0;
  logic [8:0]      x_even;
  logic [8:0]      x_odd;
  logic [8:0]      y_even;
  logic [8:0]      y_odd;
  logic [1:0]      x_outside;
  logic [1:0]      y_outside;
  logic [1:0][5:0] x_issue;
  logic [1:0][5:0] y_issue;
  logic [3:0]      plane_outside;
  logic [3:0]      neighbour_outside;

  logic [StoreLatency:0]            valid_line;
  logic [StoreLatency:0][1:0]       parity_line;
  logic [StoreLatency:0][3:0]       outside_line;
  logic [StoreLatency:0][7:0]       fx_line;
  logic [StoreLatency:0][7:0]       fy_line;
  logic [StoreLatency:0][17:0]      tag_line;
  logic [1:0]                       parity;
  logic                             gated_clk;
  logic                             gate_en;

  // open while a point enters or any stage holds one
  assign gate_en = pt_valid | (|valid_line) | nb_valid;

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // neighbour coordinates, bits 9:1
  assign x0 = pt_x[17:8];
  assign y0 = pt_y[17:8];
  assign x_odd = x0[9:1];
  assign y_odd = y0[9:1];
  assign x_even = x0[9:1] + 9'(x0[0]);
  assign y_even = y0[9:1] + 9'(y0[0]);
  assign x_outside[0] = x_even[8:6] != 3'd0;
  assign x_outside[1] = x_odd[8:6] != 3'd0;
  assign y_outside[0] = y_even[8:6] != 3'd0;
  assign y_outside[1] = y_odd[8:6] != 3'd0;

  // plane p = 2 py + px
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      plane_outside[p] = x_outside[p % 2] | y_outside[p / 2];
    end
  end

  // neighbour d = 2 dy + dx lies in plane d ^ {y0[0], x0[0]}
  always_comb begin
    for (int d = 0; d < 4; d++) begin
      neighbour_outside[d] = plane_outside[d[1:0] ^ {y0[0], x0[0]}];
    end
  end

  // planes of one column parity share their word and pixel bits
  always_ff @(posedge gated_clk) begin
    x_issue <= {x_odd[5:0], x_even[5:0]};
    y_issue <= {y_odd[5:0], y_even[5:0]};
  end

  assign rd_valid = valid_line[0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rd_addr[p] = {y_issue[p / 2], x_issue[p % 2][5:3]};
      rd_sel[p] = x_issue[p % 2][2:0];
    end
  end

  // point data waiting for the store
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[StoreLatency-1:0], pt_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    parity_line <= {parity_line[StoreLatency-1:0], y0[0], x0[0]};
    outside_line <= {outside_line[StoreLatency-1:0], neighbour_outside};
    fx_line <= {fx_line[StoreLatency-1:0], pt_x[7:0]};
    fy_line <= {fy_line[StoreLatency-1:0], pt_y[7:0]};
    tag_line <= {tag_line[StoreLatency-1:0], pt_tag};
  end

  // bank swap
  assign parity = parity_line[StoreLatency];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_valid <= 1'b0;
    end else begin
      nb_valid <= valid_line[StoreLatency];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int d = 0; d < 4; d++) begin
      nb_pix[d] <= outside_line[StoreLatency][d] ? 8'd0 : rd_pix[d[1:0] ^ parity];
    end
    nb_fx <= fx_line[StoreLatency];
    nb_fy <= fy_line[StoreLatency];
    nb_tag <= tag_line[StoreLatency];
  end

  // a point leaves exactly when it would on a free clock
  point_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !nb_valid || $past(pt_valid, StoreLatency + 2));
  tag_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !nb_valid || nb_tag == $past(pt_tag, StoreLatency + 2));

endmodule
