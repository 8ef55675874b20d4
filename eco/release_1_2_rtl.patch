diff --git a/design.json b/design.json
index 4c4a438..2bee266 100644
--- a/design.json
+++ b/design.json
@@ -17,6 +17,7 @@
     "rtl/rae_correlator.sv",
     "rtl/rae_sequencer.sv",
     "rtl/rae_ctl_bridge.sv",
+    "rtl/rae_revision.sv",
     "rtl/rae_regfile.sv",
     "rtl/zelkova_rae.sv"
   ],
diff --git a/rtl/rae_ctl_bridge.sv b/rtl/rae_ctl_bridge.sv
index 9e209d2..f584eb5 100644
--- a/rtl/rae_ctl_bridge.sv
+++ b/rtl/rae_ctl_bridge.sv
@@ -16,6 +16,7 @@ module rae_ctl_bridge (
   output logic        status_ready,
   output logic        status_means,
   output logic        status_result,
+  output logic        status_waiting,
   output logic        window_done,
   output logic [31:0] window_rdata,
   output logic        engine_hold,
@@ -25,6 +26,7 @@ module rae_ctl_bridge (
   input  logic        engine_ready,
   input  logic        means_valid,
   input  logic        result_valid,
+  input  logic        stream_waiting,
   output logic        mem_en,
   output logic        mem_we,
   output logic        mem_sel,
@@ -87,12 +89,14 @@ module rae_ctl_bridge (
       status_ready <= 1'b0;
       status_means <= 1'b0;
       status_result <= 1'b0;
+      status_waiting <= 1'b0;
     end else if (publish) begin
       core_ready <= 1'b1;
       status_busy <= engine_busy;
       status_ready <= engine_ready;
       status_means <= means_valid;
       status_result <= result_valid;
+      status_waiting <= stream_waiting;
     end
   end
 
diff --git a/rtl/rae_pixel_writer.sv b/rtl/rae_pixel_writer.sv
index bfeb4e9..2586872 100644
--- a/rtl/rae_pixel_writer.sv
+++ b/rtl/rae_pixel_writer.sv
@@ -15,7 +15,8 @@ module rae_pixel_writer (
   output logic        frame_start,
   output logic        frame_buf,
   output logic        frame_err,
-  output logic        stream_err
+  output logic        stream_err,
+  output logic        last_beat_waiting
 );
 
   logic       ready;
@@ -39,6 +40,9 @@ module rae_pixel_writer (
   // last-beat hold
   assign s_axis_tready = ready & ~(last_line & s_axis_tlast & ~engine_free);
 
+  // a frame's last beat refused
+  assign last_beat_waiting = s_axis_tvalid & ~s_axis_tready & s_axis_tlast & last_line;
+
   // beat decode
   assign accept = s_axis_tvalid & s_axis_tready;
   assign start = s_axis_tuser;
diff --git a/rtl/rae_regfile.sv b/rtl/rae_regfile.sv
index 51ad90c..56ffd26 100644
--- a/rtl/rae_regfile.sv
+++ b/rtl/rae_regfile.sv
@@ -38,6 +38,7 @@ module rae_regfile (
   input  logic        status_ready,
   input  logic        status_means,
   input  logic        status_result,
+  input  logic        status_waiting,
   input  logic [1:0]  irq_status,
   input  logic [31:0] frame_count,
   input  logic [63:0] result,
@@ -57,7 +58,7 @@ module rae_regfile (
   localparam logic [9:0] AddressResultLow = 10'h008;
   localparam logic [9:0] AddressResultHigh = 10'h009;
   localparam logic [9:0] AddressErrorCount = 10'h00A;
-  localparam logic [31:0] Identifier = 32'h5A4B0100;
+  localparam logic [23:0] Identifier = 24'h5A4B01;
 
   logic        write_ready;
   logic        read_ready;
@@ -78,6 +79,7 @@ module rae_regfile (
   logic        read_fire;
   logic        write_slot;
   logic [31:0] read_value;
+  logic [7:0]  revision;
 
   assign s_axil_awready = write_ready;
   assign s_axil_wready = write_ready;
@@ -101,13 +103,18 @@ module rae_regfile (
   assign write_refused = ~status_ready | (s_axil_awaddr[11:10] == 2'd3) | (s_axil_wstrb != 4'hF);
   assign read_refused = ~status_ready;
 
+  // layout revision, from tie cells that a metal-only change can reconnect
+  rae_revision u_revision (
+    .revision (revision)
+  );
+
   // register read
   always_comb begin
     read_value = 32'd0;
     case (read_word)
-      AddressId: read_value = Identifier;
+      AddressId: read_value = {Identifier, revision};
       AddressCtrl: read_value = {30'd0, profile_select, hold};
-      AddressStatus: read_value = {27'd0, status_result, status_means, ~core_ready, status_ready, status_busy};
+      AddressStatus: read_value = {26'd0, status_waiting, status_result, status_means, ~core_ready, status_ready, status_busy};
       AddressIrqStatus: read_value = {30'd0, irq_status};
       AddressIrqEnable: read_value = {30'd0, irq_enable};
       AddressCentre: read_value = {centre_y, centre_x};
diff --git a/rtl/rae_revision.sv b/rtl/rae_revision.sv
new file mode 100644
index 0000000..ebd10ea
--- /dev/null
+++ b/rtl/rae_revision.sv
@@ -0,0 +1,38 @@
+module rae_revision (
+  output logic [7:0] revision
+);
+
+  // revision 0x01
+  sg13g2_tiehi u_bit0 (
+    .L_HI (revision[0])
+  );
+
+  sg13g2_tielo u_bit1 (
+    .L_LO (revision[1])
+  );
+
+  sg13g2_tielo u_bit2 (
+    .L_LO (revision[2])
+  );
+
+  sg13g2_tielo u_bit3 (
+    .L_LO (revision[3])
+  );
+
+  sg13g2_tielo u_bit4 (
+    .L_LO (revision[4])
+  );
+
+  sg13g2_tielo u_bit5 (
+    .L_LO (revision[5])
+  );
+
+  sg13g2_tielo u_bit6 (
+    .L_LO (revision[6])
+  );
+
+  sg13g2_tielo u_bit7 (
+    .L_LO (revision[7])
+  );
+
+endmodule
diff --git a/rtl/zelkova_rae.sv b/rtl/zelkova_rae.sv
index a5d4c9a..c851a4f 100644
--- a/rtl/zelkova_rae.sv
+++ b/rtl/zelkova_rae.sv
@@ -144,6 +144,8 @@ module zelkova_rae (
   logic                status_ready;
   logic                status_means;
   logic                status_result;
+  logic                status_waiting;
+  logic                last_beat_waiting;
   logic                window_done;
   logic [31:0]         window_rdata;
 
@@ -180,7 +182,8 @@ module zelkova_rae (
     .frame_start   (frame_start),
     .frame_buf     (frame_buf),
     .frame_err     (frame_err),
-    .stream_err    (stream_err)
+    .stream_err    (stream_err),
+    .last_beat_waiting (last_beat_waiting)
   );
 
   rae_image_store u_store (
@@ -367,6 +370,7 @@ module zelkova_rae (
     .status_ready      (status_ready),
     .status_means      (status_means),
     .status_result     (status_result),
+    .status_waiting    (status_waiting),
     .window_done       (window_done),
     .window_rdata      (window_rdata),
     .engine_hold       (engine_hold),
@@ -376,6 +380,7 @@ module zelkova_rae (
     .engine_ready      (engine_ready),
     .means_valid       (means_valid),
     .result_valid      (res_valid),
+    .stream_waiting    (last_beat_waiting),
     .mem_en            (mem_en),
     .mem_we            (mem_we),
     .mem_sel           (mem_sel),
@@ -428,6 +433,7 @@ module zelkova_rae (
     .status_ready      (status_ready),
     .status_means      (status_means),
     .status_result     (status_result),
+    .status_waiting    (status_waiting),
     .irq_status        (irq_status),
     .frame_count       (frame_count),
     .result            (res_data),
