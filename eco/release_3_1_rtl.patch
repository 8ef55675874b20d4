diff --git a/rtl/rae_regfile.sv b/rtl/rae_regfile.sv
index 11aa106..0594565 100644
--- a/rtl/rae_regfile.sv
+++ b/rtl/rae_regfile.sv
@@ -58,6 +58,7 @@ module rae_regfile (
   localparam logic [9:0] AddressResultLow = 10'h008;
   localparam logic [9:0] AddressResultHigh = 10'h009;
   localparam logic [9:0] AddressErrorCount = 10'h00A;
+  localparam logic [9:0] AddressLock = 10'h00D;
   localparam logic [23:0] Identifier = 24'h5A4B01;
 
   logic        write_ready;
@@ -80,6 +81,7 @@ module rae_regfile (
   logic        write_slot;
   logic [31:0] read_value;
   logic [7:0]  revision;
+  logic        setup_lock;
 
   assign s_axil_awready = write_ready;
   assign s_axil_wready = write_ready;
@@ -100,7 +102,8 @@ module rae_regfile (
   assign write_slot = write_fire & ~write_window & (~write_core | core_ready);
 
   // window refusals
-  assign write_refused = ~status_ready | (s_axil_awaddr[11:10] == 2'd3) | (s_axil_wstrb != 4'hF);
+  // the set-up lock refuses reference writes as a closed window does
+  assign write_refused = ~status_ready | setup_lock | (s_axil_awaddr[11:10] == 2'd3) | (s_axil_wstrb != 4'hF);
   assign read_refused = ~status_ready;
 
   // layout revision, from tie cells that a metal-only change can reconnect
@@ -123,6 +126,7 @@ module rae_regfile (
       AddressResultLow: read_value = result[31:0];
       AddressResultHigh: read_value = result[63:32];
       AddressErrorCount: read_value = error_count;
+      AddressLock: read_value = {31'd0, setup_lock};
       default: read_value = 32'd0;
     endcase
   end
@@ -247,7 +251,7 @@ module rae_regfile (
       if (write_word == AddressIrqEnable && s_axil_wstrb[0]) begin
         irq_enable <= s_axil_wdata[2:0];
       end
-      if (write_word == AddressCentre) begin
+      if (write_word == AddressCentre && !setup_lock) begin
         if (s_axil_wstrb[0]) begin
           centre_x[7:0] <= s_axil_wdata[7:0];
         end
@@ -261,7 +265,7 @@ module rae_regfile (
           centre_y[15:8] <= s_axil_wdata[31:24];
         end
       end
-      if (write_word == AddressShift) begin
+      if (write_word == AddressShift && !setup_lock) begin
         if (s_axil_wstrb[0]) begin
           shift_ang <= s_axil_wdata[4:0];
         end
@@ -272,4 +276,13 @@ module rae_regfile (
     end
   end
 
+  // set-up lock, set by a write of 1 and cleared only by the control reset
+  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
+    if (!ctl_rst_n) begin
+      setup_lock <= 1'b0;
+    end else if (write_slot && write_word == AddressLock && s_axil_wstrb[0] && s_axil_wdata[0]) begin
+      setup_lock <= 1'b1;
+    end
+  end
+
 endmodule
diff --git a/rtl/rae_revision.sv b/rtl/rae_revision.sv
index 2c5574b..abc5cd1 100644
--- a/rtl/rae_revision.sv
+++ b/rtl/rae_revision.sv
@@ -2,9 +2,9 @@ module rae_revision (
   output logic [7:0] revision
 );
 
-  // revision 0x02
-  sg13g2_tielo u_bit0 (
-    .L_LO (revision[0])
+  // revision 0x03
+  sg13g2_tiehi u_bit0 (
+    .L_HI (revision[0])
   );
 
   sg13g2_tiehi u_bit1 (
