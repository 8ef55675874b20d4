module rae_resampler
  import rae_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               pass1_start,
  input  logic               pass2_start,
  input  logic [15:0]        pass_cx,
  input  logic [15:0]        pass_cy,
  input  logic [7:0]         pass_rot,
  output logic               pt_valid,
  output logic signed [17:0] pt_x,
  output logic signed [17:0] pt_y,
  output logic [17:0]        pt_tag
);

  logic               gated_clk;
  logic               gate_en;
  logic               pass2_mode;
  logic               run1;
  logic               run2;
  logic [2:0]         setup_step;
  logic [13:0]        point;
  logic               valid1;
  logic               valid2;
  logic [13:0]        point1;
  logic [13:0]        point2;
  logic [7:0]         angle;
  logic [7:0]         table_address0;
  logic [7:0]         table_address1;
  logic [15:0]        operand0;
  logic [15:0]        operand1;
  logic signed [15:0] trig0;
  logic signed [15:0] trig1;
  logic [15:0]        factor0;
  logic [15:0]        factor1;
  logic signed [31:0] full_product0;
  logic signed [31:0] full_product1;
  logic signed [31:0] product0;
  logic signed [31:0] product1;
  logic signed [23:0] offset_sum;
  logic signed [23:0] offset;
  logic signed [23:0] x_point;
  logic signed [23:0] y_point;
  logic signed [23:0] x_row;
  logic signed [23:0] y_row;
  logic signed [23:0] x_origin;
  logic signed [23:0] y_origin;
  logic signed [23:0] step_cos;
  logic signed [23:0] step_sin;
  logic signed [17:0] polar_x;
  logic signed [17:0] polar_y;
  logic [17:0]        polar_tag;
  logic [17:0]        raster_tag;
  logic               last_point;

  // registers run only while a pass is in flight
  assign gate_en = pass1_start | pass2_start | run1 | valid1 | valid2 | run2 | pt_valid | (setup_step != 3'd0);

  rae_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  // point counter and pass control
  assign last_point = &point;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass2_mode <= 1'b0;
      run1 <= 1'b0;
      run2 <= 1'b0;
      setup_step <= 3'd0;
      point <= 14'd0;
    end else if (pass1_start) begin
      pass2_mode <= 1'b0;
      run1 <= 1'b1;
      point <= 14'd0;
    end else if (pass2_start) begin
      pass2_mode <= 1'b1;
      setup_step <= 3'd1;
      point <= 14'd0;
    end else begin
      if (setup_step != 3'd0) begin
        setup_step <= setup_step + 3'd1;
      end
      if (setup_step == 3'd5) begin
        setup_step <= 3'd0;
        run2 <= 1'b1;
      end
      if (run1 || run2) begin
        point <= point + 14'd1;
      end
      if (last_point) begin
        run1 <= 1'b0;
        run2 <= 1'b0;
      end
    end
  end

  // tables
  assign angle = pass2_mode ? pass_rot : point[13:6];
  assign table_address0 = pass2_mode ? angle : angle + 8'd64;
  assign table_address1 = pass2_mode ? angle + 8'd64 : angle;

  always_comb begin
    operand0 = {2'b00, radius(point[5:0])};
    operand1 = {2'b00, radius(point[5:0])};
    if (pass2_mode) begin
      operand0 = (setup_step == 3'd1) ? pass_cy : pass_cx;
      operand1 = (setup_step == 3'd1) ? pass_cx : pass_cy;
    end
  end

  always_ff @(posedge gated_clk) begin
    trig0 <= sine(table_address0);
    trig1 <= sine(table_address1);
    factor0 <= operand0;
    factor1 <= operand1;
    point1 <= point;
    point2 <= point1;
  end

  // coordinate multipliers
  assign full_product0 = 32'($signed({1'b0, factor0}) * trig0);
  assign full_product1 = 32'($signed({1'b0, factor1}) * trig1);

  always_ff @(posedge gated_clk) begin
    product0 <= full_product0;
    product1 <= full_product1;
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
    end else begin
      valid1 <= run1;
      valid2 <= valid1;
    end
  end

  // pass 1 rounding and centre
  assign polar_x = $signed({2'b00, pass_cx}) + product0[31:14] + 18'(product0[13]);
  assign polar_y = $signed({2'b00, pass_cy}) + product1[31:14] + 18'(product1[13]);
  assign polar_tag = {&point2, 1'b0, &point2[5:0], 1'b0, point2[5:0], point2[13:6]};

  // pass 2 origin, x then y through one offset register
  assign offset_sum = (setup_step == 3'd3) ? 24'((product0 - product1) >>> 8) : 24'((-product0 - product1) >>> 8);
  assign x_origin = $signed({2'b00, pass_cx, 6'd0}) + offset;
  assign y_origin = $signed({2'b00, pass_cy, 6'd0}) + offset;
  assign step_cos = 24'(trig1);
  assign step_sin = 24'(trig0);

  always_ff @(posedge gated_clk) begin
    offset <= offset_sum;
  end

  // derotation stepping, the only loop in the unit
  always_ff @(posedge gated_clk) begin
    if (setup_step == 3'd4) begin
      x_point <= x_origin;
      x_row <= x_origin;
    end else if (run2 && (&point[6:0])) begin
      x_point <= x_row - step_sin;
      x_row <= x_row - step_sin;
    end else if (run2) begin
      x_point <= x_point + step_cos;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (setup_step == 3'd5) begin
      y_point <= y_origin;
      y_row <= y_origin;
    end else if (run2 && (&point[6:0])) begin
      y_point <= y_row + step_cos;
      y_row <= y_row + step_cos;
    end else if (run2) begin
      y_point <= y_point + step_sin;
    end
  end

  assign raster_tag = {last_point, point[13:7] == 7'd0, &point[6:0], point[6:0], 1'b0, point[13:7]};

  // point output
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pt_valid <= 1'b0;
    end else begin
      pt_valid <= pass2_mode ? run2 : valid2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (pass2_mode) begin
      pt_x <= x_point[23:6];
      pt_y <= y_point[23:6];
      pt_tag <= raster_tag;
    end else begin
      pt_x <= polar_x;
      pt_y <= polar_y;
      pt_tag <= polar_tag;
    end
  end

endmodule
