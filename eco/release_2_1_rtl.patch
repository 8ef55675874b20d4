diff --git a/rtl/rae_correlator.sv b/rtl/rae_correlator.sv
index 4b7d35a..90e303f 100644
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
@@ -396,6 +413,10 @@ module rae_correlator #(
   end
 
   // lanes, lane l takes the tap that entered LANES-1-l cycles earlier
+  // the lane gates sit beside the subtree's gate on the free clock, not
+  // behind it, because a gate behind a gate is clocked about 0.5 ns ahead of
+  // its registers at the slow corner, which took the clock skew over its
+  // limit. lanes_on is high only while the subtree's gate is open.
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     rae_mac_lane u_mac (
       .clk     (clk),
@@ -409,7 +430,7 @@ module rae_correlator #(
   end
 
   // retire and peak search, one lane a cycle in lane order
-  always_ff @(posedge clk) begin
+  always_ff @(posedge gated_clk) begin
     if (last_pipe[6]) begin
       for (int l = 0; l < LANES; l++) begin
         retire[l] <= lane_sums[l];
@@ -420,7 +441,7 @@ module rae_correlator #(
   assign candidate = retire[search_step];
   assign search_last = angle_phase ? 8'd255 : 8'd64;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       searching <= 1'b0;
       search_step <= '0;
@@ -461,7 +482,7 @@ module rae_correlator #(
   end
 
   // results
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       ang_done <= 1'b0;
       xy_done <= 1'b0;
@@ -491,4 +512,13 @@ module rae_correlator #(
   assert property (@(posedge clk) rst_n !== 1'b1 || !(mem_en && !idle));
   assert property (@(posedge clk) rst_n !== 1'b1 || !((ang_start || xy_start || ref_sum_start) && !idle));
 
+  // gate enable
+  macro_access_gated : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en || !(angle_men || xy_men));
+  lanes_within_gate : assert property (@(posedge clk) rst_n !== 1'b1 || gate_en || !lanes_on);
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
diff --git a/rtl/rae_image_store.sv b/rtl/rae_image_store.sv
index a1f80f0..d685f0a 100644
--- a/rtl/rae_image_store.sv
+++ b/rtl/rae_image_store.sv
@@ -6,7 +6,9 @@ module rae_image_store (
   input  logic            wr_frame,
   input  logic [6:0]      wr_line,
   input  logic [4:0]      wr_beat,
+  input  logic            wr_last,
   input  logic [31:0]     wr_data,
+  input  logic            frame_start,
   input  logic            proc_frame,
   input  logic            rd_valid,
   input  logic [3:0][8:0] rd_addr,
@@ -16,14 +18,42 @@ module rae_image_store (
 
   // rd_pix is valid 5 cycles after rd_valid
 
-  logic [1:0][1:0]       write_enable;
+  logic [1:0]            write_beat;
+  logic                  write_frame;
   logic [8:0]            write_address;
+  logic [1:0]            write_slot;
+  logic                  write_last;
   logic [31:0]           write_data;
-  logic [3:0]            write_mask;
 
-  logic [1:0]            read_enable;
-  logic [1:0]            read_enable_delayed;
-  logic [1:0]            gate_enable;
+  logic [1:0][31:0]      hold_data;
+  logic [1:0]            held;
+  logic [1:0]            hold_pair;
+  logic [1:0][8:0]       hold_address;
+  logic [1:0]            hold_frame;
+  logic [1:0]            flush_request;
+  logic                  reset_released;
+  logic                  reset_flushed;
+  logic                  restart_flush;
+
+  logic [1:0]            completes;
+  logic [1:0]            flush;
+  logic [1:0]            direct;
+  logic [1:0]            collect;
+  logic [1:0]            hold_clock;
+  logic [1:0]            channel_frame;
+  logic [1:0][8:0]       channel_address;
+  logic [1:0][3:0]       channel_mask;
+  logic [1:0][3:0][31:0] channel_beats;
+
+  logic [1:0]            read_request;
+  logic [1:0]            request_delayed;
+  logic [1:0]            select_enable;
+  logic [3:0]            read_issue;
+  logic [3:0]            capture_issue;
+  logic [3:0]            read_valid;
+  logic [3:0]            read_stale;
+  logic [3:0]            read_hit;
+  logic [3:0]            store_write;
   logic [3:0][8:0]       read_address;
   logic [3:0][2:0]       select_issue;
   logic [3:0][2:0]       select_access;
@@ -33,11 +63,13 @@ module rae_image_store (
   logic [1:0][3:0]       macro_enable;
   logic [1:0][3:0]       macro_write;
   logic [1:0][3:0]       macro_read;
+  logic [1:0]            frame_write;
   logic [1:0][3:0][8:0]  macro_address;
   logic [1:0][3:0][63:0] macro_data;
   logic [1:0][3:0][63:0] macro_mask;
   logic [1:0][3:0][63:0] dout;
-  logic [1:0][3:0]       gated_clock;
+  logic [1:0][3:0]       capture_clock;
+  logic [1:0]            select_clock;
 
   logic [63:0]           capture_f0_p0;
   logic [63:0]           capture_f0_p1;
@@ -67,43 +99,144 @@ module rae_image_store (
     return pixel;
   endfunction
 
-  // write registers, enables by frame and line parity
+  // beat registers, one channel a line parity
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      write_enable <= '0;
+      write_beat <= '0;
     end else begin
-      for (int f = 0; f < 2; f++) begin
-        for (int c = 0; c < 2; c++) begin
-          write_enable[f][c] <= wr_valid & (wr_frame == f[0]) & (wr_line[0] == c[0]);
-        end
+      for (int c = 0; c < 2; c++) begin
+        write_beat[c] <= wr_valid & (wr_line[0] == c[0]);
       end
     end
   end
 
   always_ff @(posedge clk) begin
+    write_frame <= wr_frame;
     write_address <= {wr_line[6:1], wr_beat[4:2]};
+    write_slot <= wr_beat[1:0];
+    write_last <= wr_last;
     write_data <= wr_data;
-    write_mask <= 4'b0001 << wr_beat[1:0];
   end
 
-  // read issue registers
+  // write decision of each channel
+  // A plane word is written in two halves, each in the cycle of its second
+  // beat (beat 1 or 3 of the word) or of the beat that ends its line. A
+  // held beat that no later beat will complete (its line was cut by a
+  // restart or a reset) is flushed when the channel starts its next half,
+  // or after a reset. A beat that ends its line in the same cycle as such a
+  // flush is held and written in the next cycle, which is free because the
+  // next beat of the stream belongs to the other line parity or starts a
+  // half. Held beats are always the first of a half, so only the even
+  // positions of a word can come from the hold register.
+  always_comb begin
+    restart_flush = reset_released & ~reset_flushed;
+    for (int c = 0; c < 2; c++) begin
+      completes[c] = write_beat[c] & (write_slot[0] | write_last);
+      flush[c] = held[c] & ((write_beat[c] & ~write_slot[0]) | flush_request[c] | restart_flush);
+      direct[c] = completes[c] & ~flush[c];
+      collect[c] = write_beat[c] & ~direct[c];
+
+      channel_frame[c] = flush[c] ? hold_frame[c] : write_frame;
+      channel_address[c] = flush[c] ? hold_address[c] : write_address;
+      channel_mask[c] = ({4{held[c] & (flush[c] | direct[c])}} & (4'b0001 << {hold_pair[c], 1'b0}))
+                      | ({4{direct[c]}} & (4'b0001 << write_slot));
+      for (int s = 0; s < 4; s += 2) begin
+        channel_beats[c][s] = (direct[c] & ~write_slot[0]) ? write_data : hold_data[c];
+        channel_beats[c][s + 1] = write_data;
+      end
+    end
+  end
+
+  // held beats
+  // The held beats and their flags have no reset, so that a reset keeps the
+  // beats that release 2.0 had already written. After a reset they are
+  // written in the second cycle, one cycle before the first new beat can
+  // reach the store.
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 2; c++) begin
+      if (collect[c]) begin
+        held[c] <= 1'b1;
+        hold_pair[c] <= write_slot[1];
+        hold_address[c] <= write_address;
+        hold_frame[c] <= write_frame;
+      end else if (direct[c] || flush[c] || restart_flush) begin
+        held[c] <= 1'b0;
+      end
+      flush_request[c] <= collect[c] & completes[c];
+    end
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      read_enable <= '0;
-      read_enable_delayed <= '0;
-      gate_enable <= '0;
+      reset_released <= 1'b0;
+      reset_flushed <= 1'b0;
     end else begin
-      read_write_apart : assert (rst_n !== 1'b1 || ((read_enable[0] == 1'b0 || write_enable[0] == 2'b00) && (read_enable[1] == 1'b0 || write_enable[1] == 2'b00)));
+      reset_released <= 1'b1;
+      reset_flushed <= reset_released;
+    end
+  end
+
+  rae_clock_gate u_hold_gate_c0 (
+    .clk     (clk),
+    .en      (collect[0]),
+    .test_en (test_en),
+    .gclk    (hold_clock[0])
+  );
+
+  rae_clock_gate u_hold_gate_c1 (
+    .clk     (clk),
+    .en      (collect[1]),
+    .test_en (test_en),
+    .gclk    (hold_clock[1])
+  );
+
+  always_ff @(posedge hold_clock[0]) begin
+    hold_data[0] <= write_data;
+  end
+
+  always_ff @(posedge hold_clock[1]) begin
+    hold_data[1] <= write_data;
+  end
+
+  // read issue
+  // Each bank keeps the address of its last read of the processing frame. A
+  // read of the same word is not issued to the macro and takes the word from
+  // the bank's capture register, whose clock stayed off.
+  always_comb begin
+    for (int p = 0; p < 4; p++) begin
+      store_write[p] = macro_write[proc_frame][p];
+      read_stale[p] = test_en | frame_start | (proc_frame != read_frame[1]) | store_write[p];
+      read_hit[p] = read_valid[p] & ~read_stale[p] & (rd_addr[p] == read_address[p]);
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_request <= '0;
+      request_delayed <= '0;
+      select_enable <= '0;
+      read_issue <= '0;
+      capture_issue <= '0;
+      read_valid <= '0;
+    end else begin
+      read_write_apart : assert (rst_n !== 1'b1 || ((read_request[0] == 1'b0 || frame_write[0] == 1'b0) && (read_request[1] == 1'b0 || frame_write[1] == 1'b0)));
       for (int f = 0; f < 2; f++) begin
-        read_enable[f] <= rd_valid & (proc_frame == f[0]);
+        read_request[f] <= rd_valid & (proc_frame == f[0]);
       end
-      read_enable_delayed <= read_enable;
-      gate_enable <= read_enable | read_enable_delayed;
+      for (int p = 0; p < 4; p++) begin
+        read_issue[p] <= rd_valid & ~read_hit[p];
+        read_valid[p] <= ~test_en & (rd_valid | (read_valid[p] & ~read_stale[p]));
+      end
+      request_delayed <= read_request;
+      capture_issue <= read_issue;
+      select_enable <= request_delayed;
     end
   end
 
   always_ff @(posedge clk) begin
-    read_address <= rd_addr;
+    if (rd_valid) begin
+      read_address <= rd_addr;
+    end
     select_issue <= rd_sel;
     select_access <= select_issue;
     select_final <= select_access;
@@ -111,21 +244,33 @@ module rae_image_store (
     read_frame[4:2] <= read_frame[3:1];
   end
 
+  // held beats never reach a frame that is read
+  always_ff @(posedge clk) begin
+    for (int c = 0; c < 2; c++) begin
+      half_in_order : assert (rst_n !== 1'b1 || !(write_beat[c] && write_slot[0]) || (held[c] && hold_address[c] == write_address && hold_frame[c] == write_frame && hold_pair[c] == write_slot[1]));
+      deferred_half_starts : assert (rst_n !== 1'b1 || !(collect[c] && completes[c]) || !write_slot[0]);
+      for (int f = 0; f < 2; f++) begin
+        written_before_read : assert (rst_n !== 1'b1 || !read_request[f] || !(held[c] && hold_frame[c] == f[0]));
+      end
+    end
+  end
+
   // macro inputs
   always_comb begin
     for (int f = 0; f < 2; f++) begin
       for (int p = 0; p < 4; p++) begin
-        macro_write[f][p] = write_enable[f][p / 2];
-        macro_read[f][p] = read_enable[f];
+        macro_write[f][p] = (flush[p / 2] | direct[p / 2]) & (channel_frame[p / 2] == f[0]);
+        macro_read[f][p] = read_request[f] & read_issue[p];
         macro_enable[f][p] = macro_write[f][p] | macro_read[f][p];
-        macro_address[f][p] = macro_write[f][p] ? write_address : read_address[p];
+        macro_address[f][p] = macro_write[f][p] ? channel_address[p / 2] : read_address[p];
         for (int i = 0; i < 8; i++) begin
           for (int k = 0; k < 8; k++) begin
-            macro_data[f][p][8 * i + k] = write_data[8 * (2 * (k % 2) + p % 2) + i];
-            macro_mask[f][p][8 * i + k] = write_mask[k / 2];
+            macro_data[f][p][8 * i + k] = channel_beats[p / 2][k / 2][8 * (2 * (k % 2) + p % 2) + i];
+            macro_mask[f][p][8 * i + k] = channel_mask[p / 2][k / 2];
           end
         end
       end
+      frame_write[f] = |macro_write[f];
     end
   end
 
@@ -219,101 +364,123 @@ module rae_image_store (
     .dout (dout[1][3])
   );
 
-  // capture clock gates, open for the capture and pixel select of a read
+  // capture clock gates, open only for the capture of an issued read
   rae_clock_gate u_gate_f0_p0 (
     .clk     (clk),
-    .en      (gate_enable[0]),
+    .en      (request_delayed[0] & capture_issue[0]),
     .test_en (test_en),
-    .gclk    (gated_clock[0][0])
+    .gclk    (capture_clock[0][0])
   );
 
   rae_clock_gate u_gate_f0_p1 (
     .clk     (clk),
-    .en      (gate_enable[0]),
+    .en      (request_delayed[0] & capture_issue[1]),
     .test_en (test_en),
-    .gclk    (gated_clock[0][1])
+    .gclk    (capture_clock[0][1])
   );
 
   rae_clock_gate u_gate_f0_p2 (
     .clk     (clk),
-    .en      (gate_enable[0]),
+    .en      (request_delayed[0] & capture_issue[2]),
     .test_en (test_en),
-    .gclk    (gated_clock[0][2])
+    .gclk    (capture_clock[0][2])
   );
 
   rae_clock_gate u_gate_f0_p3 (
     .clk     (clk),
-    .en      (gate_enable[0]),
+    .en      (request_delayed[0] & capture_issue[3]),
     .test_en (test_en),
-    .gclk    (gated_clock[0][3])
+    .gclk    (capture_clock[0][3])
   );
 
   rae_clock_gate u_gate_f1_p0 (
     .clk     (clk),
-    .en      (gate_enable[1]),
+    .en      (request_delayed[1] & capture_issue[0]),
     .test_en (test_en),
-    .gclk    (gated_clock[1][0])
+    .gclk    (capture_clock[1][0])
   );
 
   rae_clock_gate u_gate_f1_p1 (
     .clk     (clk),
-    .en      (gate_enable[1]),
+    .en      (request_delayed[1] & capture_issue[1]),
     .test_en (test_en),
-    .gclk    (gated_clock[1][1])
+    .gclk    (capture_clock[1][1])
   );
 
   rae_clock_gate u_gate_f1_p2 (
     .clk     (clk),
-    .en      (gate_enable[1]),
+    .en      (request_delayed[1] & capture_issue[2]),
     .test_en (test_en),
-    .gclk    (gated_clock[1][2])
+    .gclk    (capture_clock[1][2])
   );
 
   rae_clock_gate u_gate_f1_p3 (
     .clk     (clk),
-    .en      (gate_enable[1]),
+    .en      (request_delayed[1] & capture_issue[3]),
     .test_en (test_en),
-    .gclk    (gated_clock[1][3])
+    .gclk    (capture_clock[1][3])
   );
 
-  // read capture at the macro outputs, then pixel select
-  always_ff @(posedge gated_clock[0][0]) begin
+  // pixel select clock gates, open for every read
+  rae_clock_gate u_select_gate_f0 (
+    .clk     (clk),
+    .en      (select_enable[0]),
+    .test_en (test_en),
+    .gclk    (select_clock[0])
+  );
+
+  rae_clock_gate u_select_gate_f1 (
+    .clk     (clk),
+    .en      (select_enable[1]),
+    .test_en (test_en),
+    .gclk    (select_clock[1])
+  );
+
+  // read capture at the macro outputs
+  always_ff @(posedge capture_clock[0][0]) begin
     capture_f0_p0 <= dout[0][0];
-    pixel_f0_p0 <= select_pixel(capture_f0_p0, select_final[0]);
   end
 
-  always_ff @(posedge gated_clock[0][1]) begin
+  always_ff @(posedge capture_clock[0][1]) begin
     capture_f0_p1 <= dout[0][1];
-    pixel_f0_p1 <= select_pixel(capture_f0_p1, select_final[1]);
   end
 
-  always_ff @(posedge gated_clock[0][2]) begin
+  always_ff @(posedge capture_clock[0][2]) begin
     capture_f0_p2 <= dout[0][2];
-    pixel_f0_p2 <= select_pixel(capture_f0_p2, select_final[2]);
   end
 
-  always_ff @(posedge gated_clock[0][3]) begin
+  always_ff @(posedge capture_clock[0][3]) begin
     capture_f0_p3 <= dout[0][3];
-    pixel_f0_p3 <= select_pixel(capture_f0_p3, select_final[3]);
   end
 
-  always_ff @(posedge gated_clock[1][0]) begin
+  always_ff @(posedge capture_clock[1][0]) begin
     capture_f1_p0 <= dout[1][0];
-    pixel_f1_p0 <= select_pixel(capture_f1_p0, select_final[0]);
   end
 
-  always_ff @(posedge gated_clock[1][1]) begin
+  always_ff @(posedge capture_clock[1][1]) begin
     capture_f1_p1 <= dout[1][1];
-    pixel_f1_p1 <= select_pixel(capture_f1_p1, select_final[1]);
   end
 
-  always_ff @(posedge gated_clock[1][2]) begin
+  always_ff @(posedge capture_clock[1][2]) begin
     capture_f1_p2 <= dout[1][2];
-    pixel_f1_p2 <= select_pixel(capture_f1_p2, select_final[2]);
   end
 
-  always_ff @(posedge gated_clock[1][3]) begin
+  always_ff @(posedge capture_clock[1][3]) begin
     capture_f1_p3 <= dout[1][3];
+  end
+
+  // pixel select
+  always_ff @(posedge select_clock[0]) begin
+    pixel_f0_p0 <= select_pixel(capture_f0_p0, select_final[0]);
+    pixel_f0_p1 <= select_pixel(capture_f0_p1, select_final[1]);
+    pixel_f0_p2 <= select_pixel(capture_f0_p2, select_final[2]);
+    pixel_f0_p3 <= select_pixel(capture_f0_p3, select_final[3]);
+  end
+
+  always_ff @(posedge select_clock[1]) begin
+    pixel_f1_p0 <= select_pixel(capture_f1_p0, select_final[0]);
+    pixel_f1_p1 <= select_pixel(capture_f1_p1, select_final[1]);
+    pixel_f1_p2 <= select_pixel(capture_f1_p2, select_final[2]);
     pixel_f1_p3 <= select_pixel(capture_f1_p3, select_final[3]);
   end
 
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
diff --git a/rtl/rae_pixel_writer.sv b/rtl/rae_pixel_writer.sv
index 2586872..1850902 100644
--- a/rtl/rae_pixel_writer.sv
+++ b/rtl/rae_pixel_writer.sv
@@ -11,6 +11,7 @@ module rae_pixel_writer (
   output logic        wr_frame,
   output logic [6:0]  wr_line,
   output logic [4:0]  wr_beat,
+  output logic        wr_last,
   output logic [31:0] wr_data,
   output logic        frame_start,
   output logic        frame_buf,
@@ -100,6 +101,7 @@ module rae_pixel_writer (
   always_ff @(posedge clk) begin
     wr_line <= line_index;
     wr_beat <= beat_index;
+    wr_last <= s_axis_tlast;
     wr_data <= s_axis_tdata;
   end
 
diff --git a/rtl/zelkova_rae.sv b/rtl/zelkova_rae.sv
index d1cdde0..efd6034 100644
--- a/rtl/zelkova_rae.sv
+++ b/rtl/zelkova_rae.sv
@@ -51,6 +51,7 @@ module zelkova_rae (
   logic                wr_frame;
   logic [6:0]          wr_line;
   logic [4:0]          wr_beat;
+  logic                wr_last;
   logic [31:0]         wr_data;
   logic                frame_start;
   logic                frame_buf;
@@ -178,6 +179,7 @@ module zelkova_rae (
     .wr_frame      (wr_frame),
     .wr_line       (wr_line),
     .wr_beat       (wr_beat),
+    .wr_last       (wr_last),
     .wr_data       (wr_data),
     .frame_start   (frame_start),
     .frame_buf     (frame_buf),
@@ -187,19 +189,21 @@ module zelkova_rae (
   );
 
   rae_image_store u_store (
-    .clk        (clk),
-    .rst_n      (core_reset_n),
-    .test_en    (scan_en),
-    .wr_valid   (wr_valid),
-    .wr_frame   (wr_frame),
-    .wr_line    (wr_line),
-    .wr_beat    (wr_beat),
-    .wr_data    (wr_data),
-    .proc_frame (proc_frame),
-    .rd_valid   (rd_valid),
-    .rd_addr    (rd_addr),
-    .rd_sel     (rd_sel),
-    .rd_pix     (rd_pix)
+    .clk         (clk),
+    .rst_n       (core_reset_n),
+    .test_en     (scan_en),
+    .wr_valid    (wr_valid),
+    .wr_frame    (wr_frame),
+    .wr_line     (wr_line),
+    .wr_beat     (wr_beat),
+    .wr_last     (wr_last),
+    .wr_data     (wr_data),
+    .frame_start (frame_start),
+    .proc_frame  (proc_frame),
+    .rd_valid    (rd_valid),
+    .rd_addr     (rd_addr),
+    .rd_sel      (rd_sel),
+    .rd_pix      (rd_pix)
   );
 
   // sample path
@@ -221,6 +225,7 @@ module zelkova_rae (
   rae_gather u_gather (
     .clk      (clk),
     .rst_n    (core_reset_n),
+    .test_en  (scan_en),
     .pt_valid (pt_valid),
     .pt_x     (pt_x),
     .pt_y     (pt_y),
@@ -239,6 +244,7 @@ module zelkova_rae (
   rae_interp u_interp (
     .clk       (clk),
     .rst_n     (core_reset_n),
+    .test_en   (scan_en),
     .nb_valid  (nb_valid),
     .nb_pix    (nb_pix),
     .nb_fx     (nb_fx),
