diff --git a/rtl/rae_ctl_bridge.sv b/rtl/rae_ctl_bridge.sv
index f584eb5..3aff2e4 100644
--- a/rtl/rae_ctl_bridge.sv
+++ b/rtl/rae_ctl_bridge.sv
@@ -5,7 +5,7 @@ module rae_ctl_bridge (
   input  logic        phase_toggle,
   input  logic        ctl_hold,
   input  logic        profile_select,
-  input  logic [1:0]  irq_clear_request,
+  input  logic [2:0]  irq_clear_request,
   input  logic        window_request,
   input  logic        window_write,
   input  logic [1:0]  window_select,
@@ -21,7 +21,7 @@ module rae_ctl_bridge (
   output logic [31:0] window_rdata,
   output logic        engine_hold,
   output logic        publish,
-  output logic [1:0]  irq_clear,
+  output logic [2:0]  irq_clear,
   input  logic        engine_busy,
   input  logic        engine_ready,
   input  logic        means_valid,
@@ -79,7 +79,7 @@ module rae_ctl_bridge (
   assign publish = slot | ctl_quiet;
 
   assign engine_hold = ctl_hold | ~phase_valid;
-  assign irq_clear = irq_clear_request & {2{slot}};
+  assign irq_clear = irq_clear_request & {3{slot}};
 
   // exported reset state and status copies
   always_ff @(posedge clk or negedge rst_n) begin
diff --git a/rtl/rae_regfile.sv b/rtl/rae_regfile.sv
index 56ffd26..11aa106 100644
--- a/rtl/rae_regfile.sv
+++ b/rtl/rae_regfile.sv
@@ -22,12 +22,12 @@ module rae_regfile (
   output logic        phase_toggle,
   output logic        hold,
   output logic        profile_select,
-  output logic [1:0]  irq_enable,
+  output logic [2:0]  irq_enable,
   output logic [15:0] centre_x,
   output logic [15:0] centre_y,
   output logic [4:0]  shift_ang,
   output logic [4:0]  shift_xy,
-  output logic [1:0]  irq_clear,
+  output logic [2:0]  irq_clear,
   output logic        window_request,
   output logic        window_write,
   output logic [1:0]  window_select,
@@ -39,7 +39,7 @@ module rae_regfile (
   input  logic        status_means,
   input  logic        status_result,
   input  logic        status_waiting,
-  input  logic [1:0]  irq_status,
+  input  logic [2:0]  irq_status,
   input  logic [31:0] frame_count,
   input  logic [63:0] result,
   input  logic [31:0] error_count,
@@ -115,8 +115,8 @@ module rae_regfile (
       AddressId: read_value = {Identifier, revision};
       AddressCtrl: read_value = {30'd0, profile_select, hold};
       AddressStatus: read_value = {26'd0, status_waiting, status_result, status_means, ~core_ready, status_ready, status_busy};
-      AddressIrqStatus: read_value = {30'd0, irq_status};
-      AddressIrqEnable: read_value = {30'd0, irq_enable};
+      AddressIrqStatus: read_value = {29'd0, irq_status};
+      AddressIrqEnable: read_value = {29'd0, irq_enable};
       AddressCentre: read_value = {centre_y, centre_x};
       AddressShift: read_value = {19'd0, shift_xy, 3'd0, shift_ang};
       AddressFrameCount: read_value = frame_count;
@@ -145,7 +145,7 @@ module rae_regfile (
       read_ready <= 1'b0;
       window_busy <= 1'b0;
       window_request <= 1'b0;
-      irq_clear <= 2'd0;
+      irq_clear <= 3'd0;
       s_axil_bvalid <= 1'b0;
       bresp_error <= 1'b0;
       s_axil_rvalid <= 1'b0;
@@ -155,7 +155,7 @@ module rae_regfile (
       one_response : assert (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1);
       done_expected : assert (window_done !== 1'b1 || window_busy);
       window_request <= 1'b0;
-      irq_clear <= 2'd0;
+      irq_clear <= 3'd0;
 
       write_ready <= 1'b0;
       read_ready <= 1'b0;
@@ -174,7 +174,7 @@ module rae_regfile (
           bresp_error <= write_window | (write_core & ~core_ready);
         end
         if (write_slot && write_word == AddressIrqStatus) begin
-          irq_clear <= s_axil_wdata[1:0] & {2{s_axil_wstrb[0]}};
+          irq_clear <= s_axil_wdata[2:0] & {3{s_axil_wstrb[0]}};
         end
       end
 
@@ -234,7 +234,7 @@ module rae_regfile (
     if (!ctl_rst_n) begin
       hold <= 1'b1;
       profile_select <= 1'b0;
-      irq_enable <= 2'd0;
+      irq_enable <= 3'd0;
       centre_x <= 16'h4000;
       centre_y <= 16'h4000;
       shift_ang <= 5'd0;
@@ -245,7 +245,7 @@ module rae_regfile (
         profile_select <= s_axil_wdata[1];
       end
       if (write_word == AddressIrqEnable && s_axil_wstrb[0]) begin
-        irq_enable <= s_axil_wdata[1:0];
+        irq_enable <= s_axil_wdata[2:0];
       end
       if (write_word == AddressCentre) begin
         if (s_axil_wstrb[0]) begin
diff --git a/rtl/rae_revision.sv b/rtl/rae_revision.sv
index ebd10ea..2c5574b 100644
--- a/rtl/rae_revision.sv
+++ b/rtl/rae_revision.sv
@@ -2,13 +2,13 @@ module rae_revision (
   output logic [7:0] revision
 );
 
-  // revision 0x01
-  sg13g2_tiehi u_bit0 (
-    .L_HI (revision[0])
+  // revision 0x02
+  sg13g2_tielo u_bit0 (
+    .L_LO (revision[0])
   );
 
-  sg13g2_tielo u_bit1 (
-    .L_LO (revision[1])
+  sg13g2_tiehi u_bit1 (
+    .L_HI (revision[1])
   );
 
   sg13g2_tielo u_bit2 (
diff --git a/rtl/rae_sequencer.sv b/rtl/rae_sequencer.sv
index 9dd8d45..7ce240d 100644
--- a/rtl/rae_sequencer.sv
+++ b/rtl/rae_sequencer.sv
@@ -9,8 +9,10 @@ module rae_sequencer (
   output logic        proc_frame,
   input  logic        hold,
   input  logic        publish,
-  input  logic [1:0]  irq_clear,
-  input  logic [1:0]  irq_enable,
+  input  logic        stream_waiting,
+  input  logic        status_waiting,
+  input  logic [2:0]  irq_clear,
+  input  logic [2:0]  irq_enable,
   input  logic [15:0] centre_x,
   input  logic [15:0] centre_y,
   input  logic [4:0]  shift_ang,
@@ -40,7 +42,7 @@ module rae_sequencer (
   output logic        engine_busy,
   output logic        engine_ready,
   output logic        means_valid,
-  output logic [1:0]  irq_status,
+  output logic [2:0]  irq_status,
   output logic [31:0] frame_count,
   output logic [31:0] error_count
 );
@@ -58,6 +60,7 @@ module rae_sequencer (
   logic        means_busy;
   logic        frame_error;
   logic        error_pending;
+  logic        waiting_seen;
 
   logic        idle;
   logic        sum_start;
@@ -65,7 +68,8 @@ module rae_sequencer (
   logic        stream_event;
   logic [1:0]  error_step;
   logic [32:0] error_sum;
-  logic [1:0]  irq_set;
+  logic        waiting_rise;
+  logic [2:0]  irq_set;
 
   assign idle = state == Idle;
   assign engine_busy = ~idle;
@@ -183,11 +187,25 @@ module rae_sequencer (
     end
   end
 
+  // a frame's last beat refused
+  // the flag is copied for the control domain at publish edges only, so a
+  // rise in the cycle before such an edge is found from the flag one cycle
+  // back and the copy taken at the last publish edge
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      waiting_seen <= 1'b0;
+    end else begin
+      waiting_seen <= stream_waiting;
+    end
+  end
+
+  assign waiting_rise = waiting_seen ? ~status_waiting : stream_waiting;
+
   // interrupt status and error count
   assign stream_event = stream_err | error_pending;
   assign error_step = {stream_err & error_pending, stream_err ^ error_pending};
   assign error_sum = {1'b0, error_count} + {31'd0, error_step};
-  assign irq_set = {stream_event, present};
+  assign irq_set = {waiting_rise, stream_event, present};
 
   // status read by the control domain changes only when publish is high. an
   // error in any other cycle waits one cycle, and such cycles never come two
@@ -196,7 +214,7 @@ module rae_sequencer (
     if (!rst_n) begin
       error_pending <= 1'b0;
       error_count <= 32'd0;
-      irq_status <= 2'd0;
+      irq_status <= 3'd0;
       irq <= 1'b0;
     end else begin
       pending_single : assert (publish === 1'b1 || stream_err !== 1'b1 || error_pending !== 1'b1);
diff --git a/rtl/zelkova_rae.sv b/rtl/zelkova_rae.sv
index c851a4f..d1cdde0 100644
--- a/rtl/zelkova_rae.sv
+++ b/rtl/zelkova_rae.sv
@@ -116,11 +116,11 @@ module zelkova_rae (
 
   logic                engine_hold;
   logic                publish;
-  logic [1:0]          irq_clear;
+  logic [2:0]          irq_clear;
   logic                engine_busy;
   logic                engine_ready;
   logic                means_valid;
-  logic [1:0]          irq_status;
+  logic [2:0]          irq_status;
   logic [31:0]         frame_count;
   logic [31:0]         error_count;
 
@@ -128,12 +128,12 @@ module zelkova_rae (
   logic                phase_toggle;
   logic                ctl_hold;
   logic                profile_select;
-  logic [1:0]          irq_enable;
+  logic [2:0]          irq_enable;
   logic [15:0]         centre_x;
   logic [15:0]         centre_y;
   logic [4:0]          shift_ang;
   logic [4:0]          shift_xy;
-  logic [1:0]          irq_clear_request;
+  logic [2:0]          irq_clear_request;
   logic                window_request;
   logic                window_write;
   logic [1:0]          window_select;
@@ -315,6 +315,8 @@ module zelkova_rae (
     .proc_frame      (proc_frame),
     .hold            (engine_hold),
     .publish         (publish),
+    .stream_waiting  (last_beat_waiting),
+    .status_waiting  (status_waiting),
     .irq_clear       (irq_clear),
     .irq_enable      (irq_enable),
     .centre_x        (centre_x),
