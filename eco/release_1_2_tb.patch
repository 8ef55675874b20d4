diff --git a/design.json b/design.json
index 2bee266..51ed89c 100644
--- a/design.json
+++ b/design.json
@@ -66,7 +66,8 @@
       "+test=races +ctl_delay_ns=0.6 +seed=15",
       "+test=races +seed=16 +hold_lead=1",
       "+test=resets +seed=17",
-      "+test=resets +ctl_delay_ns=0.6 +seed=18"
+      "+test=resets +ctl_delay_ns=0.6 +seed=18",
+      "+test=status +ctl_delay_ns=0.6 +seed=19"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/zelkova_rae_tb.sv b/tb/zelkova_rae_tb.sv
index 26ce033..6d89927 100644
--- a/tb/zelkova_rae_tb.sv
+++ b/tb/zelkova_rae_tb.sv
@@ -19,7 +19,7 @@ module zelkova_rae_tb;
   localparam logic [11:0] ADDR_REF_XY      = 12'h800;
   localparam logic [11:0] ADDR_PROFILE     = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0100;
+  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0101;
   localparam logic [31:0] CENTRE_RESET = 32'h4000_4000;
 
   localparam logic [31:0] STATUS_BUSY       = 32'h01;
@@ -27,6 +27,7 @@ module zelkova_rae_tb;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h04;
   localparam logic [31:0] STATUS_MEANS      = 32'h08;
   localparam logic [31:0] STATUS_RESULT     = 32'h10;
+  localparam logic [31:0] STATUS_WAITING    = 32'h20;
 
   localparam logic [31:0] IRQ_DONE   = 32'h1;
   localparam logic [31:0] IRQ_STREAM = 32'h2;
@@ -551,6 +552,10 @@ module zelkova_rae_tb;
   int unsigned irq_changes = 0;
   int unsigned tready_excused_until = 0;
 
+  // a frame's last beat refused, by clk edge, for STATUS.WAITING
+  bit          refused_at_edge [8];
+  int unsigned refusal_start_edge = 0;
+
   function automatic void core_state_reset();
     if (!core_in_reset && pending_slot.size() > 0)
       profile_slot = -1;
@@ -598,11 +603,19 @@ module zelkova_rae_tb;
     bit must_be_low;
     bit logic_in_reset;
     bit must_be_ready;
+    bit refused;
     int unsigned latency;
     int unsigned errors_before;
     must_be_low = !core_reset_history[2] && !core_reset_history[1];
     logic_in_reset = !core_reset_history[1];
     must_be_ready = core_reset_history[1] && core_reset_history[2];
+
+    // the refusal as the writer flags it in the cycle that ends at this edge
+    refused = !logic_in_reset && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && writer_frame_last(0, s_axis_tlast === 1'b1);
+    if (refused && !refused_at_edge[(core_edge - 1) % 8])
+      refusal_start_edge = core_edge;
+    refused_at_edge[core_edge % 8] = refused;
+
     if (core_edge >= 4) begin
       if (must_be_low) begin
         if (s_axis_tready !== 1'b0)
@@ -740,6 +753,22 @@ module zelkova_rae_tb;
     return address >= ADDR_REF_ANG;
   endfunction
 
+  // STATUS.WAITING is the refusal at the clk edge before the read's control edge. The copy is
+  // cleared by the core reset and taken again only with CORE_RESET's fall, so a read showing
+  // CORE_RESET shows no refusal.
+  bit          status_waiting_expected = 0;
+  int unsigned status_waiting_reads = 0;
+
+  function automatic void check_status_read(input logic [31:0] data);
+    logic expected;
+    expected = data[2] === 1'b1 ? 1'b0 : status_waiting_expected;
+    if (data[5] === 1'b1)
+      status_waiting_reads++;
+    check(data[31:6] === 26'h0, $sformatf("STATUS reads 0x%08h, with bits above WAITING set", data));
+    check(data[5] === expected, $sformatf("STATUS read at control edge %0d: WAITING %b with CORE_RESET %b, expected %b",
+                                          axi_accept_edge, data[5], data[2], expected));
+  endfunction
+
   always @(posedge ctl_clk) begin : ctl_monitor
     bit must_be_low;
     bit logic_in_reset;
@@ -814,6 +843,8 @@ module zelkova_rae_tb;
                 check(axi_last_wait <= limit, $sformatf("window read of 0x%03h answered %0d cycles after its address", axi_address, axi_last_wait));
               if (s_axil_rresp !== RESP_OKAY && s_axil_rresp !== RESP_SLVERR)
                 fail($sformatf("read response %b", s_axil_rresp));
+              if ({axi_address[11:2], 2'b00} == ADDR_STATUS && s_axil_rresp === RESP_OKAY)
+                check_status_read(s_axil_rdata);
             end else if (s_axil_rresp !== axi_held_response || s_axil_rdata !== axi_held_data)
               fail("s_axil_rdata or s_axil_rresp changed before the response was taken");
             if (s_axil_rready === 1'b1) begin
@@ -859,6 +890,8 @@ module zelkova_rae_tb;
           axi_response_seen = 0;
           axi_late_reported = 0;
           axi_ar_count++;
+          if ({s_axil_araddr[11:2], 2'b00} == ADDR_STATUS)
+            status_waiting_expected = refused_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8];
           axi_last_ar_edge = ctl_edge;
         end
       end
@@ -1723,7 +1756,7 @@ module zelkova_rae_tb;
       wait_frames(i + 1);
       frame_edge = last_frame_edge;
       hold_engine();
-      expect_reg(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_READY, {names[i], " in progress"});
+      expect_reg(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_READY | STATUS_WAITING, {names[i], " in progress"});
       if (i == 1) begin
         expect_response(1, reference_address(300), 32'h0BAD_F00D, 4'hF, RESP_SLVERR, "reference write with HOLD set while a frame runs");
         expect_response(0, reference_address(7), 32'h0, 4'hF, RESP_SLVERR, "reference read with HOLD set while a frame runs");
@@ -1954,7 +1987,7 @@ module zelkova_rae_tb;
     // both buffers full and the record waiting
     core_wait(200);
     check(irq === 1'b1, "irq high while the record waits");
-    expect_reg(ADDR_STATUS, STATUS_RESULT, STATUS_RESULT, "record waiting");
+    expect_reg(ADDR_STATUS, STATUS_RESULT | STATUS_WAITING, STATUS_RESULT | STATUS_WAITING, "record waiting and a last beat refused");
     stream_frame(random1, "wl_rand1 behind a stalled last beat");
     beats_before = beats_total;
     core_wait(3000);
@@ -2005,6 +2038,15 @@ module zelkova_rae_tb;
     check(placed, $sformatf("write to 0x%03h accepted at control edge %0d, planned %0d", address, axi_last_aw_edge, target));
   endtask
 
+  task automatic read_at(input logic [11:0] address, input int unsigned target, output logic [31:0] data, output bit placed);
+    ctl_align();
+    while (ctl_edge + 1 + axi_accept_latency < target)
+      ctl_step();
+    read_reg(address, data);
+    placed = axi_last_ar_edge == target;
+    check(placed, $sformatf("read of 0x%03h accepted at control edge %0d, planned %0d", address, axi_last_ar_edge, target));
+  endtask
+
   task automatic write_and_read_together(input logic [11:0] address, input logic [31:0] data);
     int unsigned aw_before;
     int unsigned ar_before;
@@ -2229,7 +2271,7 @@ module zelkova_rae_tb;
     index = $urandom_range(511);
     write_reg(reference_address(index), $urandom());
     release_engine();
-    expect_reg(ADDR_STATUS, 32'h0, STATUS_READY, "windows closed after the release");
+    expect_reg(ADDR_STATUS, 32'h0, STATUS_READY | STATUS_WAITING, "windows closed after the release");
     expect_response(1, reference_address(index), 32'hDEAD_BEEF, 4'hF, RESP_SLVERR, "reference write while released");
     expect_response(0, reference_address(index), 32'h0, 4'hF, RESP_SLVERR, "reference read while released");
     expect_response(0, ADDR_PROFILE + 12'h10, 32'h0, 4'hF, RESP_SLVERR, "PROFILE read while released");
@@ -2241,7 +2283,7 @@ module zelkova_rae_tb;
     core_step();
     rst_n = 1'b0;
     core_wait(12);
-    expect_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_READY | STATUS_BUSY | STATUS_RESULT, "STATUS during the core reset");
+    expect_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET | STATUS_READY | STATUS_BUSY | STATUS_RESULT | STATUS_WAITING, "STATUS during the core reset");
     expect_response(0, ADDR_IRQ_STATUS, 0, 4'hF, RESP_SLVERR, "core reset");
     expect_response(1, ADDR_IRQ_STATUS, 32'h3, 4'hF, RESP_SLVERR, "core reset");
     expect_response(0, ADDR_FRAME_COUNT, 0, 4'hF, RESP_SLVERR, "core reset");
@@ -2286,11 +2328,11 @@ module zelkova_rae_tb;
     set_ready(0);
     stream_frame(slot, "edge_r0 for the interrupt checks");
     wait_frames(1);
-    expect_reg(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_READY, "STATUS while the frame runs");
+    expect_reg(ADDR_STATUS, STATUS_BUSY, STATUS_BUSY | STATUS_READY | STATUS_WAITING, "STATUS while the frame runs");
     hold_engine();
     wait_records(1);
     core_wait(20);
-    expect_reg(ADDR_STATUS, STATUS_RESULT, STATUS_RESULT, "STATUS while the record waits");
+    expect_reg(ADDR_STATUS, STATUS_RESULT, STATUS_RESULT | STATUS_WAITING, "STATUS while the record waits");
     check(irq === 1'b0, "irq low while IRQ_ENABLE is clear");
     set_ready(100);
     wait_taken(1);
@@ -2456,6 +2498,206 @@ module zelkova_rae_tb;
     wait_records(frames_total);
     wait_taken(frames_total);
     check_core_registers("after the races");
+    waiting_meetings();
+  endtask
+
+  // STATUS.WAITING against the frame's last beat, the core reset, the record ahead and CTRL.HOLD.
+  // A read at control edge k shows the refusal at clk edge 2k - 2, so a change at clk edge e
+  // shows from control edge (e + 3) / 2 on.
+  task automatic waiting_rise_and_reset(input int slot, input int trial);
+    int unsigned beat_edge;
+    int unsigned first_set;
+    int unsigned target;
+    int unsigned pin_edge;
+    int unsigned reset_edge;
+    int unsigned targets [3];
+    logic [31:0] status;
+    bit          placed;
+    string       label;
+    label = $sformatf("WAITING trial %0d against the core reset", trial);
+    queue_image(slot, 0, FRAME_BEATS - 1);
+    wait_stream_empty();
+
+    // the last beat refused from an odd clk edge in trials 0 and 1, an even one in 2 and 3
+    ctl_align();
+    beat_edge = core_edge + 24;
+    if (beat_edge % 2 != (trial < 2 ? 1 : 0))
+      beat_edge++;
+    first_set = (beat_edge + 3) / 2;
+    target = first_set - 1 + trial % 2;
+    stream_not_before = beat_edge;
+    push_beat({1'b0, 1'b1, case_image[slot][FRAME_BEATS - 1]});
+    read_at(ADDR_STATUS, target, status, placed);
+    check(refusal_start_edge == beat_edge, $sformatf("%s: last beat refused from clk edge %0d, planned %0d", label, refusal_start_edge, beat_edge));
+    check(status[5] === (target >= first_set ? 1'b1 : 1'b0),
+          $sformatf("%s: refused from clk edge %0d, STATUS at control edge %0d shows WAITING %b", label, beat_edge, target, status[5]));
+
+    // the pin is first sampled low at pin_edge and the reset acts from the next clk edge
+    ctl_align();
+    pin_edge = core_edge + 20 + trial % 2;
+    reset_edge = pin_edge + 1;
+    target = (reset_edge + 1) / 2 + trial / 2;
+    targets = '{target - 3, target, target + 3};
+    fork
+      begin
+        while (core_edge + 1 < pin_edge)
+          core_step();
+        rst_n = 1'b0;
+        core_wait(CORE_RESET_MINIMUM + 12);
+        rst_n = 1'b1;
+      end
+      for (int i = 0; i < 3; i++) begin
+        int unsigned edge_index;
+        bit          ok;
+        read_at(ADDR_STATUS, targets[i], status, placed);
+        edge_index = core_edge_of_ctl(targets[i]);
+        if (edge_index < reset_edge)
+          ok = status[2] === 1'b0 && status[5] === 1'b1;
+        else if (edge_index > reset_edge)
+          ok = status[2] === 1'b1 && status[5] === 1'b0;
+        else
+          ok = (status[2] === 1'b0 && status[5] === 1'b1) || (status[2] === 1'b1 && status[5] === 1'b0);
+        check(ok, $sformatf("%s: reset from clk edge %0d, STATUS at control edge %0d (clk edge %0d) reads 0x%08h",
+                            label, reset_edge, targets[i], edge_index, status));
+      end
+    join
+
+    // the idle writer takes the refused beat and drops it
+    wait_out_of_reset();
+    wait_stream_empty();
+    expect_reg(ADDR_STATUS, 32'h0, STATUS_WAITING, {label, ": after the reset"});
+  endtask
+
+  // the record ahead taken at a planned clk edge lets the engine take the frame. Trial 0 measures
+  // the cycles from the take to the frame's start, and trials 1 to 4 place the read on either
+  // side of the fall with the start at an odd or an even clk edge.
+  task automatic waiting_accept(input int slot, input int trial, inout int unsigned delay);
+    int unsigned beats_before;
+    int unsigned frames_before;
+    int unsigned take_edge;
+    int unsigned accept_edge;
+    int unsigned first_clear;
+    int unsigned target;
+    logic [31:0] status;
+    bit          placed;
+    string       label;
+    label = $sformatf("WAITING trial %0d against the frame's start", trial);
+    beats_before = beats_total;
+    stream_frame(slot, label);
+    wait_beats(beats_before + FRAME_BEATS - 1);
+    wait_records(frames_total);
+    core_wait(20);
+    check(record_showing && refused_at_edge[core_edge % 8], {label, ": the last beat waits behind the record"});
+    frames_before = frames_total;
+    ctl_align();
+    take_edge = core_edge + 30;
+    if ((take_edge + delay) % 2 != trial % 2)
+      take_edge++;
+    accept_edge = take_edge + delay;
+    first_clear = (accept_edge + 3) / 2;
+    target = first_clear - 1 + (trial / 2) % 2;
+    fork
+      begin
+        while (core_edge + 1 < take_edge)
+          core_step();
+        set_ready(100);
+        core_step();
+        set_ready(0);
+      end
+      read_at(ADDR_STATUS, target, status, placed);
+    join
+    wait_frames(frames_before + 1);
+    check(last_take_edge == take_edge, $sformatf("%s: record taken at clk edge %0d, planned %0d", label, last_take_edge, take_edge));
+    if (trial == 0)
+      delay = last_frame_edge - last_take_edge;
+    else
+      check(last_frame_edge == accept_edge, $sformatf("%s: frame started at clk edge %0d, planned %0d", label, last_frame_edge, accept_edge));
+    first_clear = (last_frame_edge + 3) / 2;
+    if (verbose)
+      $display("%s: record taken at %0d, frame started at %0d, STATUS read at control edge %0d shows WAITING %b",
+               label, last_take_edge, last_frame_edge, target, status[5]);
+    check(status[5] === (target < first_clear ? 1'b1 : 1'b0),
+          $sformatf("%s: frame started at clk edge %0d, STATUS at control edge %0d shows WAITING %b", label, last_frame_edge, target, status[5]));
+  endtask
+
+  // HOLD cleared at a planned control edge with the last beat waiting, and STATUS read back to
+  // back until the frame starts. Each trial moves the reads one control edge later.
+  task automatic waiting_release(input int slot, input int trial);
+    int unsigned beats_before;
+    int unsigned frames_before;
+    int unsigned release_edge;
+    int unsigned first_clear;
+    int unsigned read_edges [$];
+    logic        read_bits [$];
+    logic [31:0] status;
+    int          after;
+    bit          placed;
+    string       label;
+    label = $sformatf("WAITING trial %0d against the release", trial);
+    hold_engine();
+    beats_before = beats_total;
+    stream_frame(slot, label);
+    wait_beats(beats_before + FRAME_BEATS - 1);
+    set_ready(100);
+    wait_taken(frames_total);
+    wait_ready();
+    expect_reg(ADDR_STATUS, STATUS_READY | STATUS_WAITING, STATUS_BUSY | STATUS_READY | STATUS_MEANS | STATUS_WAITING,
+               {label, ": held with the last beat refused"});
+    frames_before = frames_total;
+    ctl_align();
+    release_edge = ctl_edge + 4;
+    write_at(ADDR_CTRL, shadow_ctrl & ~32'h1, release_edge, placed);
+    repeat (trial)
+      ctl_step();
+    after = 0;
+    while (after < 2 && read_edges.size() < 200) begin
+      read_status(status);
+      read_edges.push_back(axi_last_ar_edge);
+      read_bits.push_back(status[5]);
+      if (frames_total != frames_before)
+        after++;
+    end
+    check(frames_total == frames_before + 1, {label, ": the frame starts after the release"});
+    check(last_frame_edge - core_edge_of_ctl(release_edge) <= MEANS_CYCLES + 16,
+          $sformatf("%s: frame started %0d cycles after the release", label, last_frame_edge - core_edge_of_ctl(release_edge)));
+    first_clear = (last_frame_edge + 3) / 2;
+    if (verbose)
+      $display("%s: released at control edge %0d, frame started at %0d, reads from control edge %0d to %0d",
+               label, release_edge, last_frame_edge, read_edges[0], read_edges[$]);
+    check(read_edges[0] < first_clear && read_edges[$] >= first_clear, {label, ": the reads span the frame's start"});
+    foreach (read_edges[i])
+      check(read_bits[i] === (read_edges[i] < first_clear ? 1'b1 : 1'b0),
+            $sformatf("%s: frame started at clk edge %0d, STATUS at control edge %0d shows WAITING %b", label, last_frame_edge, read_edges[i], read_bits[i]));
+  endtask
+
+  task automatic waiting_meetings();
+    int          slot;
+    int unsigned delay;
+    int unsigned reads_before;
+    slot = case_slot("edge_r0");
+    reads_before = status_waiting_reads;
+    hold_engine();
+    wait_ready();
+    load_reference(slot);
+    configure(slot);
+    for (int trial = 0; trial < 4; trial++)
+      waiting_rise_and_reset(slot, trial);
+
+    // each next frame waits behind the record of the one before
+    release_engine();
+    set_ready(0);
+    stream_frame(slot, "edge_r0 ahead of the WAITING trials");
+    wait_frames(frames_total + 1);
+    delay = 0;
+    for (int trial = 0; trial < 5; trial++)
+      waiting_accept(slot, trial, delay);
+    for (int trial = 0; trial < 3; trial++)
+      waiting_release(slot, trial);
+    set_ready(100);
+    wait_records(frames_total);
+    wait_taken(frames_total);
+    check(status_waiting_reads > reads_before, "some STATUS read shows WAITING");
+    check_core_registers("after the WAITING trials");
   endtask
 
   // resets
@@ -2526,7 +2768,7 @@ module zelkova_rae_tb;
     do
       read_status(status);
     while ((status & STATUS_CORE_RESET) != 0 && core_edge - start < 64);
-    check((status & (STATUS_CORE_RESET | STATUS_MEANS)) == 0, $sformatf("%s: first STATUS out of the core reset reads 0x%08h", label, status));
+    check((status & (STATUS_CORE_RESET | STATUS_MEANS | STATUS_WAITING)) == 0, $sformatf("%s: first STATUS out of the core reset reads 0x%08h", label, status));
     if (!shadow_ctrl[0])
       wait_status(STATUS_MEANS, STATUS_MEANS, MEANS_CYCLES + 64, {label, ": means summed again"});
   endtask
@@ -2811,7 +3053,7 @@ module zelkova_rae_tb;
     end
     wait_until_edge(frame_edge + latency - 150);
     ctl_reset_and_access("control reset across the record", 200, ADDR_STATUS, STATUS_READY | STATUS_RESULT,
-                         STATUS_BUSY | STATUS_READY | STATUS_CORE_RESET | STATUS_RESULT);
+                         STATUS_BUSY | STATUS_READY | STATUS_CORE_RESET | STATUS_RESULT | STATUS_WAITING);
     check_core_registers("after a control reset across the record");
     check(records_total == records_before + 1, "the record is presented during the control reset");
     check(record_latencies[$] + 1 >= latency && record_latencies[$] <= latency + 1,
@@ -2874,6 +3116,17 @@ module zelkova_rae_tb;
     wait_next_record(2 * LATENCY_LIMIT);
   endtask
 
+  // identifier and STATUS alone, short enough to repeat for every mutant of the new bits
+  task automatic run_status();
+    logic [31:0] data;
+    read_reg(ADDR_ID, data);
+    check(data[7:0] === ID_VALUE[7:0], $sformatf("ID revision byte 0x%02h, expected 0x%02h", data[7:0], ID_VALUE[7:0]));
+    expect_reg(ADDR_STATUS, STATUS_READY, 32'hFFFF_FFFF, "STATUS after reset");
+    calibrate_accept_latency();
+    waiting_meetings();
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
+  endtask
+
 
   bit test_started = 0;
   bit test_done = 0;
@@ -2892,7 +3145,7 @@ module zelkova_rae_tb;
     check($realtime - start_time > 0.0, "the simulator keeps picoseconds");
     check(ctl_delay_ns >= 0.0 && ctl_delay_ns <= 0.6, "ctl_clk follows clk by 0 to 0.6 ns");
     power_on();
-    if (test_name inside {"workload", "poses", "stream", "backpressure", "axi", "races", "resets"}) begin
+    if (test_name inside {"workload", "poses", "stream", "backpressure", "axi", "races", "resets", "status"}) begin
       test_started = 1;
       wait (test_done);
     end else
@@ -2964,6 +3217,15 @@ module zelkova_rae_tb;
     end
   end
 
+  initial begin : status_test
+    wait (test_started);
+    seed_process(18);
+    if (test_name == "status") begin
+      run_status();
+      test_done = 1;
+    end
+  end
+
   initial begin : watchdog
     longint limit_cycles;
     read_timing();
