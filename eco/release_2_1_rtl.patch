diff --git a/rtl/rae_correlator.sv b/rtl/rae_correlator.sv
index 4b7d35a..8bd39b9 100644
--- a/rtl/rae_correlator.sv
+++ b/rtl/rae_correlator.sv
@@ -46,6 +46,9 @@ module rae_correlator #(
   localparam logic [1:0] PHASE_ANGLE = 2'd2;
   localparam logic [1:0] PHASE_XY = 2'd3;
 
+  logic               gated_clk;
+  logic               gate_en;
+
   logic [1:0]         phase;
   logic               idle;
   logic               angle_phase;
@@ -143,13 +146,24 @@ module rae_correlator #(
   assign angle_phase = phase == PHASE_ANGLE;
   assign lanes_on = angle_phase | (phase == PHASE_XY);
 
+  // the subtree also runs while idle for a window access and the cycle that
+  // captures its read data, and for the start pulse that loads a phase
+  assign gate_en = ~idle | ref_sum_start | ang_start | xy_start | mem_en | window_pending;
+
+  rae_clock_gate u_gate (
+    .clk     (clk),
+    .en      (gate_en),
+    .test_en (test_en),
+    .gclk    (gated_clk)
+  );
+
   // group schedule
   assign last_cycle = angle_phase ? ANGLE_LAST_CYCLE : XY_LAST_CYCLE;
   assign last_group = angle_phase ? ANGLE_LAST_GROUP : XY_LAST_GROUP;
   assign term_cycle = cycle >= FIRST_TERM_CYCLE;
   assign ref_in_range = ref_index >= 9'sd0 && ref_index <= 9'sd127;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       phase <= PHASE_IDLE;
       issuing <= 1'b0;
@@ -206,7 +220,7 @@ module rae_correlator #(
   end
 
   // read requests
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       prof_rd_en <= 1'b0;
       prof_rd_sel <= 2'd0;
@@ -257,6 +271,9 @@ module rae_correlator #(
   end
 
   // reference memories and control window
+  // the macros stay on the free clock. their clock pin draws no internal
+  // power while A_MEN, A_WEN and A_REN are low, so a gate would save only the
+  // pin's load and would make every control access depend on gate_en.
   assign memory_address = idle ? mem_addr : ref_address;
   assign angle_men = idle ? mem_en & ~mem_sel : ref_read_angle;
   assign angle_wen = idle & mem_en & mem_we & ~mem_sel;
@@ -285,12 +302,12 @@ module rae_correlator #(
   );
 
   // read data is captured at the macro outputs with no logic in front
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     angle_capture <= angle_dout;
     xy_capture <= xy_dout;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       window_pending <= 1'b0;
       window_pending_sel <= 1'b0;
@@ -307,7 +324,7 @@ module rae_correlator #(
   assign mem_rdata = window_source ? xy_capture : angle_capture;
 
   // flags follow the two-cycle read
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_pipe <= 2'd0;
       zero_pipe <= 2'd0;
@@ -340,7 +357,7 @@ module rae_correlator #(
   assign angle_total_next = angle_total + 40'($signed(angle_capture));
   assign xy_total_next = xy_total + 39'($signed(xy_capture));
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (idle && ref_sum_start) begin
       angle_total <= 40'sd0;
       xy_total <= 39'sd0;
@@ -350,7 +367,7 @@ module rae_correlator #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (sum_rows_pipe[1]) begin
       ref_mean_row <= xy_total_next[38:7];
     end
@@ -360,7 +377,7 @@ module rae_correlator #(
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       ref_sum_done <= 1'b0;
     end else begin
@@ -382,12 +399,12 @@ module rae_correlator #(
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     profile_difference <= 33'($signed(prof_rd_data)) - 33'(profile_mean);
     ref_difference <= 33'(ref_data) - 33'(ref_mean);
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     profile_term <= term_valid ? saturate(profile_difference, shift) : 16'sd0;
     taps[0] <= term_zero ? 16'sd0 : saturate(ref_difference, shift);
     for (int m = 1; m < LANES; m++) begin
@@ -396,9 +413,11 @@ module rae_correlator #(
   end
 
   // lanes, lane l takes the tap that entered LANES-1-l cycles earlier
+  // the lane gates are clocked from the subtree's gate, which is always open
+  // while lanes_on is high, so their clock pins stop with the rest.
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     rae_mac_lane u_mac (
-      .clk     (clk),
+      .clk     (gated_clk),
       .test_en (test_en),
       .enable  (lanes_on),
       .profile (profile_term),
@@ -409,7 +428,7 @@ module rae_correlator #(
   end
 
   // retire and peak search, one lane a cycle in lane order
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (last_pipe[6]) begin
       for (int l = 0; l < LANES; l++) begin
         retire[l] <= lane_sums[l];
@@ -420,7 +439,7 @@ module rae_correlator #(
   assign candidate = retire[search_step];
   assign search_last = angle_phase ? 8'd255 : 8'd64;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       searching <= 1'b0;
       search_step <= '0;
@@ -461,7 +480,7 @@ module rae_correlator #(
   end
 
   // results
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       ang_done <= 1'b0;
       xy_done <= 1'b0;
@@ -491,4 +510,12 @@ module rae_correlator #(
   assert property (@(posedge clk) rst_n !== 1'b1 || !(mem_en && !idle));
   assert property (@(posedge clk) rst_n !== 1'b1 || !((ang_start || xy_start || ref_sum_start) && !idle));
 
+  // gate enable
+  macro_access_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en || !(angle_men || xy_men));
+  read_return_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en
+    || !$past((angle_men && !angle_wen) || (xy_men && !xy_wen)));
+  drained_when_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en
+    || (idle && !issuing && valid_pipe == 2'd0 && sum_pipe == 2'd0 && last_pipe == 7'd0 && first_pipe == 6'd0
+        && !searching && !finish && !ref_sum_done && !ang_done && !xy_done));
+
 endmodule
diff --git a/rtl/rae_gather.sv b/rtl/rae_gather.sv
index cc29c83..bb1a3e6 100644
--- a/rtl/rae_gather.sv
+++ b/rtl/rae_gather.sv
@@ -1,6 +1,7 @@
 module rae_gather (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                test_en,
   input  logic                pt_valid,
   input  logic signed [17:0]  pt_x,
   input  logic signed [17:0]  pt_y,
@@ -39,6 +40,18 @@ module rae_gather (
   logic [StoreLatency:0][7:0]       fy_line;
   logic [StoreLatency:0][17:0]      tag_line;
   logic [1:0]                       parity;
+  logic                             gated_clk;
+  logic                             gate_en;
+
+  // open while a point enters or any stage holds one
+  assign gate_en = pt_valid | (|valid_line) | nb_valid;
+
+  rae_clock_gate u_gate (
+    .clk     (clk),
+    .en      (gate_en),
+    .test_en (test_en),
+    .gclk    (gated_clk)
+  );
 
   // neighbour coordinates, bits 9:1
   assign x0 = pt_x[17:8];
@@ -67,7 +80,7 @@ module rae_gather (
   end
 
   // planes of one column parity share their word and pixel bits
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     x_issue <= {x_odd[5:0], x_even[5:0]};
     y_issue <= {y_odd[5:0], y_even[5:0]};
   end
@@ -82,7 +95,7 @@ module rae_gather (
   end
 
   // point data waiting for the store
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_line <= '0;
     end else begin
@@ -90,7 +103,7 @@ module rae_gather (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     parity_line <= {parity_line[StoreLatency-1:0], y0[0], x0[0]};
     outside_line <= {outside_line[StoreLatency-1:0], neighbour_outside};
     fx_line <= {fx_line[StoreLatency-1:0], pt_x[7:0]};
@@ -101,7 +114,7 @@ module rae_gather (
   // bank swap
   assign parity = parity_line[StoreLatency];
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       nb_valid <= 1'b0;
     end else begin
@@ -109,7 +122,7 @@ module rae_gather (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     for (int d = 0; d < 4; d++) begin
       nb_pix[d] <= outside_line[StoreLatency][d] ? 8'd0 : rd_pix[d[1:0] ^ parity];
     end
@@ -118,4 +131,8 @@ module rae_gather (
     nb_tag <= tag_line[StoreLatency];
   end
 
+  // a point leaves exactly when it would on a free clock
+  point_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !nb_valid || $past(pt_valid, StoreLatency + 2));
+  tag_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !nb_valid || nb_tag == $past(pt_tag, StoreLatency + 2));
+
 endmodule
diff --git a/rtl/rae_interp.sv b/rtl/rae_interp.sv
index e85ec37..64b7ead 100644
--- a/rtl/rae_interp.sv
+++ b/rtl/rae_interp.sv
@@ -1,6 +1,7 @@
 module rae_interp (
   input  logic            clk,
   input  logic            rst_n,
+  input  logic            test_en,
   input  logic            nb_valid,
   input  logic [3:0][7:0] nb_pix,
   input  logic [7:0]      nb_fx,
@@ -23,6 +24,18 @@ module rae_interp (
   logic [17:0] tag_blend;
   logic        valid_blend;
   logic [23:0] sample;
+  logic        gated_clk;
+  logic        gate_en;
+
+  // open while a point enters or any stage holds one
+  assign gate_en = nb_valid | valid_blend | smp_valid;
+
+  rae_clock_gate u_gate (
+    .clk     (clk),
+    .en      (gate_en),
+    .test_en (test_en),
+    .gclk    (gated_clk)
+  );
 
   // 256 - f is written as ~f + 1 to keep each blend one sum of products,
   // with no subtraction ahead of the multipliers
@@ -30,7 +43,7 @@ module rae_interp (
   assign top = 16'(nb_pix[1]) * 16'(nb_fx) + 16'(nb_pix[0]) * 16'(fx_rest) + 16'(nb_pix[0]);
   assign bottom = 16'(nb_pix[3]) * 16'(nb_fx) + 16'(nb_pix[2]) * 16'(fx_rest) + 16'(nb_pix[2]);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       valid_blend <= 1'b0;
     end else begin
@@ -38,7 +51,7 @@ module rae_interp (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     top_blend <= top;
     bottom_blend <= bottom;
     fy_blend <= nb_fy;
@@ -49,7 +62,7 @@ module rae_interp (
   assign fy_rest = ~fy_blend;
   assign sample = 24'(bottom_blend) * 24'(fy_blend) + 24'(top_blend) * 24'(fy_rest) + 24'(top_blend);
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       smp_valid <= 1'b0;
     end else begin
@@ -58,9 +71,13 @@ module rae_interp (
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     smp <= 12'(sample >> 12);
     smp_tag <= tag_blend;
   end
 
+  // a point leaves exactly when it would on a free clock
+  point_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !smp_valid || $past(nb_valid, 2));
+  tag_latency : assert property (@(posedge clk) rst_n !== 1'b1 || !smp_valid || smp_tag == $past(nb_tag, 2));
+
 endmodule
diff --git a/rtl/zelkova_rae.sv b/rtl/zelkova_rae.sv
index d1cdde0..00c7387 100644
--- a/rtl/zelkova_rae.sv
+++ b/rtl/zelkova_rae.sv
@@ -221,6 +221,7 @@ module zelkova_rae (
   rae_gather u_gather (
     .clk      (clk),
     .rst_n    (core_reset_n),
+    .test_en  (scan_en),
     .pt_valid (pt_valid),
     .pt_x     (pt_x),
     .pt_y     (pt_y),
@@ -239,6 +240,7 @@ module zelkova_rae (
   rae_interp u_interp (
     .clk       (clk),
     .rst_n     (core_reset_n),
+    .test_en   (scan_en),
     .nb_valid  (nb_valid),
     .nb_pix    (nb_pix),
     .nb_fx     (nb_fx),
