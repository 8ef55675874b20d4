diff --git a/design.json b/design.json
index 51ed89c..5f2c1ce 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=races +seed=16 +hold_lead=1",
       "+test=resets +seed=17",
       "+test=resets +ctl_delay_ns=0.6 +seed=18",
-      "+test=status +ctl_delay_ns=0.6 +seed=19"
+      "+test=status +ctl_delay_ns=0.6 +seed=19",
+      "+test=irq_waiting +seed=20"
     ],
     "timescale": "1ns/1ps"
   },
diff --git a/tb/zelkova_rae_tb.sv b/tb/zelkova_rae_tb.sv
index 6d89927..64cc65c 100644
--- a/tb/zelkova_rae_tb.sv
+++ b/tb/zelkova_rae_tb.sv
@@ -19,7 +19,7 @@ module zelkova_rae_tb;
   localparam logic [11:0] ADDR_REF_XY      = 12'h800;
   localparam logic [11:0] ADDR_PROFILE     = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0101;
+  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0102;
   localparam logic [31:0] CENTRE_RESET = 32'h4000_4000;
 
   localparam logic [31:0] STATUS_BUSY       = 32'h01;
@@ -29,8 +29,9 @@ module zelkova_rae_tb;
   localparam logic [31:0] STATUS_RESULT     = 32'h10;
   localparam logic [31:0] STATUS_WAITING    = 32'h20;
 
-  localparam logic [31:0] IRQ_DONE   = 32'h1;
-  localparam logic [31:0] IRQ_STREAM = 32'h2;
+  localparam logic [31:0] IRQ_DONE    = 32'h1;
+  localparam logic [31:0] IRQ_STREAM  = 32'h2;
+  localparam logic [31:0] IRQ_WAITING = 32'h4;
 
   localparam logic [1:0] RESP_OKAY   = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -556,10 +557,29 @@ module zelkova_rae_tb;
   bit          refused_at_edge [8];
   int unsigned refusal_start_edge = 0;
 
+  // IRQ_STATUS.WAITING and irq as the bench expects them, by clk edge
+  bit          waiting_bit = 0;
+  bit          waiting_rise_pending = 0;
+  bit          waiting_bit_at_edge [8];
+  int unsigned waiting_clear_edge = 0;
+  int unsigned core_live_edges = 0;
+  bit          core_ready_model = 0;
+  bit          core_ready_at_edge [8];
+  logic [2:0]  irq_enable_model = 3'b000;
+  logic [2:0]  irq_enable_next = 3'b000;
+  int unsigned irq_enable_edge = 0;
+  bit          irq_expected = 0;
+  bit          irq_expected_exact = 0;
+  bit          irq_expected_valid = 0;
+  bit          control_settled = 0;
+
   function automatic void core_state_reset();
     if (!core_in_reset && pending_slot.size() > 0)
       profile_slot = -1;
     core_in_reset = 1;
+    waiting_bit = 0;
+    waiting_rise_pending = 0;
+    core_ready_model = 0;
     writer_reset(0);
     expect_record.delete();
     expect_mask.delete();
@@ -604,6 +624,7 @@ module zelkova_rae_tb;
     bit logic_in_reset;
     bit must_be_ready;
     bit refused;
+    bit held_in_reset;
     int unsigned latency;
     int unsigned errors_before;
     must_be_low = !core_reset_history[2] && !core_reset_history[1];
@@ -612,10 +633,45 @@ module zelkova_rae_tb;
 
     // the refusal as the writer flags it in the cycle that ends at this edge
     refused = !logic_in_reset && s_axis_tvalid === 1'b1 && s_axis_tready !== 1'b1 && writer_frame_last(0, s_axis_tlast === 1'b1);
-    if (refused && !refused_at_edge[(core_edge - 1) % 8])
+    if (refused && !refused_at_edge[(core_edge - 1) % 8]) begin
       refusal_start_edge = core_edge;
+      waiting_rise_pending = 1;
+    end
     refused_at_edge[core_edge % 8] = refused;
 
+    // irq in every cycle in which IRQ_STATUS.WAITING alone can raise it
+    if (irq_enable_edge != 0 && core_edge >= irq_enable_edge) begin
+      irq_enable_model = irq_enable_next;
+      irq_enable_edge = 0;
+    end
+    if (core_edge >= 4 && irq_expected_valid) begin
+      if (irq_expected_exact && irq !== irq_expected)
+        fail($sformatf("irq %b at clk edge %0d, expected %b from IRQ_STATUS.WAITING and IRQ_ENABLE 0x%0h", irq, core_edge - 1, irq_expected, irq_enable_model));
+      else if (irq_expected && irq !== 1'b1)
+        fail($sformatf("irq %b at clk edge %0d with IRQ_STATUS.WAITING set and enabled", irq, core_edge - 1));
+    end
+
+    // flops cleared by the core reset hold their reset value from the edge after the pin is first sampled low
+    held_in_reset = logic_in_reset || !core_reset_history[0];
+    irq_expected = !held_in_reset && waiting_bit && irq_enable_model[2];
+    irq_expected_exact = irq_enable_model[1:0] == 2'b00;
+    irq_expected_valid = control_settled && ctl_rst_n === 1'b1;
+
+    // the core publishes at even edges from the second edge after its reset ends
+    if (held_in_reset) begin
+      core_live_edges = 0;
+      waiting_bit = 0;
+      waiting_rise_pending = 0;
+      core_ready_model = 0;
+    end else begin
+      if (core_live_edges >= 2 && core_edge % 2 == 0) begin
+        waiting_bit = waiting_rise_pending || (waiting_bit && waiting_clear_edge != core_edge);
+        waiting_rise_pending = 0;
+        core_ready_model = 1;
+      end
+      core_live_edges++;
+    end
+
     if (core_edge >= 4) begin
       if (must_be_low) begin
         if (s_axis_tready !== 1'b0)
@@ -723,6 +779,8 @@ module zelkova_rae_tb;
       core_state_reset();
     else
       core_in_reset = 0;
+    waiting_bit_at_edge[core_edge % 8] = waiting_bit;
+    core_ready_at_edge[core_edge % 8] = core_ready_model;
     core_reset_history = {core_reset_history[6:0], rst_n};
   end
 
@@ -769,6 +827,18 @@ module zelkova_rae_tb;
                                           axi_accept_edge, data[5], data[2], expected));
   endfunction
 
+  // IRQ_STATUS.WAITING as set or cleared at the clk edge before the read's control edge
+  bit          irq_waiting_expected = 0;
+  int unsigned irq_waiting_reads = 0;
+
+  function automatic void check_irq_status_read(input logic [31:0] data);
+    if (data[2] === 1'b1)
+      irq_waiting_reads++;
+    check(data[31:3] === 29'h0, $sformatf("IRQ_STATUS reads 0x%08h, with bits above WAITING set", data));
+    check(data[2] === irq_waiting_expected, $sformatf("IRQ_STATUS read at control edge %0d: WAITING %b, expected %b",
+                                                      axi_accept_edge, data[2], irq_waiting_expected));
+  endfunction
+
   always @(posedge ctl_clk) begin : ctl_monitor
     bit must_be_low;
     bit logic_in_reset;
@@ -845,6 +915,8 @@ module zelkova_rae_tb;
                 fail($sformatf("read response %b", s_axil_rresp));
               if ({axi_address[11:2], 2'b00} == ADDR_STATUS && s_axil_rresp === RESP_OKAY)
                 check_status_read(s_axil_rdata);
+              if ({axi_address[11:2], 2'b00} == ADDR_IRQ_STATUS && s_axil_rresp === RESP_OKAY)
+                check_irq_status_read(s_axil_rdata);
             end else if (s_axil_rresp !== axi_held_response || s_axil_rdata !== axi_held_data)
               fail("s_axil_rdata or s_axil_rresp changed before the response was taken");
             if (s_axil_rready === 1'b1) begin
@@ -879,6 +951,15 @@ module zelkova_rae_tb;
           axi_late_reported = 0;
           axi_aw_count++;
           axi_last_aw_edge = ctl_edge;
+
+          // IRQ_ENABLE takes effect at the next clk edge, and a W1C clears at it if the core is ready
+          if ({s_axil_awaddr[11:2], 2'b00} == ADDR_IRQ_ENABLE && s_axil_wstrb[0] === 1'b1) begin
+            irq_enable_next = s_axil_wdata[2:0];
+            irq_enable_edge = core_edge_of_ctl(ctl_edge) + 1;
+          end
+          if ({s_axil_awaddr[11:2], 2'b00} == ADDR_IRQ_STATUS && s_axil_wstrb[0] === 1'b1 && s_axil_wdata[2] === 1'b1
+              && core_ready_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8])
+            waiting_clear_edge = core_edge_of_ctl(ctl_edge) + 1;
         end
         if (ar_transfer) begin
           if (axi_outstanding)
@@ -892,6 +973,8 @@ module zelkova_rae_tb;
           axi_ar_count++;
           if ({s_axil_araddr[11:2], 2'b00} == ADDR_STATUS)
             status_waiting_expected = refused_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8];
+          if ({s_axil_araddr[11:2], 2'b00} == ADDR_IRQ_STATUS)
+            irq_waiting_expected = waiting_bit_at_edge[(core_edge_of_ctl(ctl_edge) - 1) % 8];
           axi_last_ar_edge = ctl_edge;
         end
       end
@@ -900,11 +983,14 @@ module zelkova_rae_tb;
       if (!ctl_in_reset)
         ctl_reset_count++;
       ctl_in_reset = 1;
+      irq_enable_model = 3'b000;
+      irq_enable_edge = 0;
       axi_outstanding = 0;
       axi_response_seen = 0;
     end else
       ctl_in_reset = 0;
     ctl_reset_history = {ctl_reset_history[6:0], ctl_rst_n};
+    control_settled = ctl_reset_history[3:0] == 4'hF;
   end
 
   // stream driver
@@ -1307,7 +1393,7 @@ module zelkova_rae_tb;
     int index;
     case ({address[11:2], 2'b00})
       ADDR_CTRL:       shadow_ctrl = merge(shadow_ctrl, data, strobes, 32'h3);
-      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, data, strobes, 32'h3);
+      ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, data, strobes, 32'h7);
       ADDR_CENTRE:     shadow_centre = merge(shadow_centre, data, strobes, 32'hFFFF_FFFF);
       ADDR_SHIFT:      shadow_shift = merge(shadow_shift, data, strobes, 32'h1F1F);
       default: begin
@@ -1463,7 +1549,8 @@ module zelkova_rae_tb;
     expect_reg(ADDR_RESULT_LO, model_last_record[31:0], 32'hFFFF_FFFF, label);
     expect_reg(ADDR_RESULT_HI, model_last_record[63:32], 32'hFFFF_FFFF, label);
     expect_reg(ADDR_ERR_COUNT, writer_errors[0], 32'hFFFF_FFFF, label);
-    expect_reg(ADDR_IRQ_STATUS, {30'h0, model_stream_flag, model_done_flag}, 32'hFFFF_FFFF, label);
+    // WAITING is held to the bench's cycle model by the control monitor on every read
+    expect_reg(ADDR_IRQ_STATUS, {30'h0, model_stream_flag, model_done_flag}, ~IRQ_WAITING, label);
   endtask
 
   task automatic clear_interrupts(input logic [31:0] bits);
@@ -1853,7 +1940,7 @@ module zelkova_rae_tb;
     clear_interrupts(IRQ_DONE | IRQ_STREAM);
     core_wait(8);
     check(irq === 1'b0, {label, ": irq stays high after the clear"});
-    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, " after the clear"});
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, ~IRQ_WAITING, {label, " after the clear"});
   endtask
 
   // edge_r0 and rand0 fill the two buffers, between core resets
@@ -2796,6 +2883,8 @@ module zelkova_rae_tb;
     if (bypass) begin
       core_state_reset();
       shadow_control_reset();
+      irq_enable_model = 3'b000;
+      irq_enable_edge = 0;
     end
     core_wait(8);
     expect_reg(ADDR_CENTRE, bypass ? CENTRE_RESET : centre, 32'hFFFF_FFFF, label);
@@ -3116,6 +3205,353 @@ module zelkova_rae_tb;
     wait_next_record(2 * LATENCY_LIMIT);
   endtask
 
+  // IRQ_STATUS.WAITING
+  // The writer is left on line 127 with the engine held, and the frame's last beat is driven
+  // straight onto the port, which the stream driver leaves alone while its queue is empty.
+  // A refusal that starts at clk edge e sets the bit at the first even edge at or after e, and a
+  // read at control edge k shows the bit as it was after clk edge 2k - 2.
+  logic [31:0] last_pixels;
+
+  task automatic drive_last_beat(input bit valid, input int unsigned edge_index);
+    while (core_edge + 1 < edge_index)
+      core_step();
+    s_axis_tdata = last_pixels;
+    s_axis_tlast = valid;
+    s_axis_tvalid = valid;
+  endtask
+
+  task automatic refuse_last_beat(input int unsigned first_edge, input int unsigned cycles);
+    drive_last_beat(1, first_edge);
+    drive_last_beat(0, first_edge + cycles);
+  endtask
+
+  function automatic int unsigned waiting_set_edge(input int unsigned first_edge);
+    return first_edge + first_edge % 2;
+  endfunction
+
+  // the bit is left set, with the flag low, by a two-cycle refusal
+  task automatic set_waiting(input string label);
+    ctl_align();
+    refuse_last_beat(core_edge + 4, 2);
+    core_wait(8);
+    check(irq === irq_enable_model[2], $sformatf("%s: irq %b after a refusal with IRQ_ENABLE 0x%0h", label, irq, irq_enable_model));
+  endtask
+
+  task automatic clear_waiting(input string label);
+    write_reg(ADDR_IRQ_STATUS, IRQ_WAITING);
+    core_wait(4);
+    check(irq === 1'b0, {label, ": irq low after the clear"});
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": after the clear"});
+  endtask
+
+  // 4095 beats of a frame, so that the next beat with s_axis_tlast is its last
+  task automatic fill_to_last_beat(input int slot);
+    if (!(writer_in_frame[0] && writer_line[0] == 127 && writer_beat[0] == 31)) begin
+      queue_image(slot, 0, FRAME_BEATS - 1);
+      wait_stream_empty();
+    end
+    check(writer_in_frame[0] && writer_line[0] == 127 && writer_beat[0] == 31, "the writer waits for the frame's last beat");
+    last_pixels = case_image[slot][FRAME_BEATS - 1];
+  endtask
+
+  // a refusal of a few cycles from an odd or an even edge, and a read on either side of the set
+  task automatic waiting_set_trial(input int trial, input int unsigned cycles, input bit odd);
+    int unsigned first_edge;
+    int unsigned set_edge;
+    int unsigned target;
+    int unsigned changes_before;
+    logic [31:0] value;
+    bit          placed;
+    string       label;
+    label = $sformatf("WAITING set trial %0d (%0d cycles from an %s edge)", trial, cycles, odd ? "odd" : "even");
+    ctl_align();
+    first_edge = core_edge + 24;
+    if (first_edge % 2 != odd)
+      first_edge++;
+    set_edge = waiting_set_edge(first_edge);
+    target = set_edge / 2 + trial % 2;
+    changes_before = irq_changes;
+    fork
+      refuse_last_beat(first_edge, cycles);
+      read_at(ADDR_IRQ_STATUS, target, value, placed);
+    join
+    core_wait(4);
+    check(refusal_start_edge == first_edge, $sformatf("%s: refused from clk edge %0d, planned %0d", label, refusal_start_edge, first_edge));
+    check(value[2] === (target > set_edge / 2 ? 1'b1 : 1'b0),
+          $sformatf("%s: set at clk edge %0d, IRQ_STATUS at control edge %0d shows WAITING %b", label, set_edge, target, value[2]));
+    check(irq_changes == changes_before + 1 && irq === 1'b1 && irq_rise_edge == set_edge + 2,
+          $sformatf("%s: irq rose at clk edge %0d, expected %0d", label, irq_rise_edge - 1, set_edge + 1));
+    clear_waiting(label);
+  endtask
+
+  // one W1C while the same frame still waits, then a gap of one cycle and the next wait
+  task automatic waiting_clear_trial(input int trial);
+    int unsigned first_edge;
+    int unsigned target;
+    int unsigned gap_edge;
+    int unsigned set_edge;
+    bit          placed;
+    string       label;
+    label = $sformatf("WAITING clear trial %0d", trial);
+    ctl_align();
+    first_edge = core_edge + 8;
+    drive_last_beat(1, first_edge);
+    core_wait(8);
+    check(irq === 1'b1, {label, ": irq high while the last beat waits"});
+    ctl_align();
+    target = ctl_edge + 4;
+    write_at(ADDR_IRQ_STATUS, IRQ_WAITING, target, placed);
+    core_wait(4);
+    check(irq === 1'b0 && irq_fall_edge == core_edge_of_ctl(target) + 3,
+          $sformatf("%s: irq fell at clk edge %0d after a clear at clk edge %0d", label, irq_fall_edge - 1, core_edge_of_ctl(target) + 1));
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": cleared while the last beat waits"});
+    expect_reg(ADDR_STATUS, STATUS_WAITING, STATUS_WAITING, {label, ": STATUS after the clear"});
+    write_reg(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_STREAM);
+    core_wait(40);
+    check(irq === 1'b0, {label, ": the same wait does not set the bit again"});
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": the same wait"});
+
+    // the beat withdrawn for one cycle ending at an odd edge in trial 0, an even one in trial 1
+    ctl_align();
+    gap_edge = core_edge + 6;
+    if (gap_edge % 2 != (trial == 0 ? 1 : 0))
+      gap_edge++;
+    set_edge = waiting_set_edge(gap_edge + 1);
+    drive_last_beat(0, gap_edge);
+    drive_last_beat(1, gap_edge + 1);
+    core_wait(8);
+    check(refusal_start_edge == gap_edge + 1 && irq === 1'b1 && irq_rise_edge == set_edge + 2,
+          $sformatf("%s: irq rose at clk edge %0d after a new wait from edge %0d, expected %0d", label, irq_rise_edge - 1, refusal_start_edge, set_edge + 1));
+    drive_last_beat(0, core_edge + 1);
+    write_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 4'hE);
+    expect_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 32'hFFFF_FFFF, {label, ": a clear without byte 0 strobed"});
+    clear_waiting(label);
+  endtask
+
+  // a W1C against a new wait: offset is the set edge less the clear edge
+  task automatic waiting_clear_race(input int offset, input bit odd);
+    int unsigned target;
+    int unsigned clear_edge;
+    int unsigned set_edge;
+    int unsigned first_edge;
+    int unsigned changes_before;
+    logic [31:0] value;
+    bit          expected;
+    bit          placed;
+    string       label;
+    label = $sformatf("WAITING clear race %0d from an %s edge", offset, odd ? "odd" : "even");
+    set_waiting(label);
+    ctl_align();
+    target = ctl_edge + 12;
+    clear_edge = core_edge_of_ctl(target) + 1;
+    set_edge = clear_edge + offset;
+    first_edge = odd ? set_edge - 1 : set_edge;
+    changes_before = irq_changes;
+    fork
+      write_at(ADDR_IRQ_STATUS, IRQ_WAITING, target, placed);
+      refuse_last_beat(first_edge, 3);
+    join
+    core_wait(8);
+    expected = offset >= 0;
+    read_reg(ADDR_IRQ_STATUS, value);
+    check(refusal_start_edge == first_edge, $sformatf("%s: refused from clk edge %0d, planned %0d", label, refusal_start_edge, first_edge));
+    check(value[2] === expected, $sformatf("%s: IRQ_STATUS.WAITING %b, expected %b", label, value[2], expected));
+    check(irq === expected, $sformatf("%s: irq %b", label, irq));
+    if (offset == 0)
+      check(irq_changes == changes_before, {label, ": irq stays high throughout"});
+    else if (offset > 0)
+      check(irq_changes == changes_before + 2 && irq_fall_edge == clear_edge + 2 && irq_rise_edge == set_edge + 2,
+            $sformatf("%s: irq fell at clk edge %0d and rose at %0d, expected %0d and %0d", label, irq_fall_edge - 1, irq_rise_edge - 1, clear_edge + 1, set_edge + 1));
+    else
+      check(irq_changes == changes_before + 1 && irq_fall_edge == clear_edge + 2,
+            $sformatf("%s: irq fell at clk edge %0d, expected %0d", label, irq_fall_edge - 1, clear_edge + 1));
+    if (expected)
+      clear_waiting(label);
+  endtask
+
+  // the core reset with the bit set, and a last beat that waits from before the reset, from its
+  // first cycle in effect, or from the first cycle after it
+  task automatic waiting_core_reset(input int trial, input int slot);
+    int unsigned pin_edge;
+    int unsigned high_edge;
+    int unsigned first_edge;
+    int unsigned beats_before;
+    string       label;
+    label = $sformatf("WAITING core reset trial %0d", trial);
+    fill_to_last_beat(slot);
+    set_waiting(label);
+    if (trial == 0)
+      drive_last_beat(1, core_edge + 2);
+    core_wait(4);
+    beats_before = beats_total;
+
+    // the pin is first sampled low at pin_edge and high at high_edge; the logic runs again from high_edge + 2
+    core_step();
+    pin_edge = core_edge + 1;
+    high_edge = pin_edge + CORE_RESET_MINIMUM;
+    rst_n = 1'b0;
+    first_edge = trial == 1 ? pin_edge + 2 : high_edge + 2;
+    if (trial == 1)
+      drive_last_beat(1, first_edge);
+    while (core_edge + 1 < high_edge)
+      core_step();
+    rst_n = 1'b1;
+    if (trial == 2)
+      drive_last_beat(1, first_edge);
+    while (beats_total == beats_before && core_edge < high_edge + 16)
+      core_step();
+    drive_last_beat(0, core_edge + 1);
+    check(beats_total == beats_before + 1 && last_beat_edge == high_edge + 3,
+          $sformatf("%s: the beat was taken at clk edge %0d, expected %0d", label, last_beat_edge, high_edge + 3));
+    core_wait(8);
+    check(irq === 1'b0 && irq_fall_edge == pin_edge + 2, $sformatf("%s: irq fell at clk edge %0d with the reset from %0d", label, irq_fall_edge - 1, pin_edge + 1));
+    expect_reg(ADDR_STATUS, 32'h0, STATUS_WAITING | STATUS_CORE_RESET, {label, ": STATUS after the reset"});
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {label, ": IRQ_STATUS after the reset"});
+    check_core_registers(label);
+  endtask
+
+  // the control reset with the bit set and the last beat waiting, then a refusal of one cycle
+  // while the control reset is in effect
+  task automatic waiting_control_reset(input int slot);
+    int unsigned reset_edge;
+    int unsigned low_edge;
+    int unsigned first_edge;
+    int unsigned target;
+    bit          placed;
+    string       label;
+    label = "WAITING against the control reset";
+    fill_to_last_beat(slot);
+    drive_last_beat(1, core_edge + 2);
+    core_wait(8);
+    check(irq === 1'b1, {label, ": irq high before the reset"});
+
+    // the pin is first sampled low at control edge reset_edge - 1 and the reset acts from reset_edge
+    axi_acquire();
+    ctl_step();
+    reset_edge = ctl_edge + 2;
+    ctl_rst_n = 1'b0;
+    repeat (CTL_RESET_MINIMUM)
+      ctl_step();
+    ctl_rst_n = 1'b1;
+    shadow_control_reset();
+    axi_lock = 0;
+    -> request_event;
+    wait_out_of_reset();
+    check(irq === 1'b0 && irq_fall_edge == core_edge_of_ctl(reset_edge) + 2,
+          $sformatf("%s: irq fell at clk edge %0d, expected %0d", label, irq_fall_edge - 1, core_edge_of_ctl(reset_edge) + 1));
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ": IRQ_ENABLE after the reset"});
+    expect_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 32'hFFFF_FFFF, {label, ": IRQ_STATUS keeps the bit"});
+    expect_reg(ADDR_STATUS, STATUS_READY | STATUS_WAITING, 32'hFFFF_FFFF, {label, ": STATUS with the beat still waiting"});
+    ctl_align();
+    target = ctl_edge + 4;
+    write_at(ADDR_IRQ_ENABLE, IRQ_WAITING, target, placed);
+    core_wait(4);
+    check(irq === 1'b1 && irq_rise_edge == core_edge_of_ctl(target) + 2,
+          $sformatf("%s: irq rose at clk edge %0d, expected %0d", label, irq_rise_edge - 1, core_edge_of_ctl(target) + 1));
+    drive_last_beat(0, core_edge + 1);
+    clear_waiting(label);
+
+    // a refusal of one cycle ending at an odd edge, with the control logic in reset
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+    axi_acquire();
+    ctl_step();
+    low_edge = ctl_edge;
+    ctl_rst_n = 1'b0;
+    repeat (4)
+      ctl_step();
+    first_edge = core_edge + 2;
+    if (first_edge % 2 == 0)
+      first_edge++;
+    refuse_last_beat(first_edge, 1);
+    while (ctl_edge < low_edge + CTL_RESET_MINIMUM)
+      ctl_step();
+    ctl_rst_n = 1'b1;
+    shadow_control_reset();
+    axi_lock = 0;
+    -> request_event;
+    wait_out_of_reset();
+    check(refusal_start_edge == first_edge, $sformatf("%s: refused from clk edge %0d, planned %0d", label, refusal_start_edge, first_edge));
+    expect_reg(ADDR_IRQ_STATUS, IRQ_WAITING, 32'hFFFF_FFFF, {label, ": set by a refusal during the reset"});
+    check(irq === 1'b0, {label, ": irq low with IRQ_ENABLE cleared"});
+    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING);
+    core_wait(4);
+    check(irq === 1'b1, {label, ": irq high once enabled"});
+    clear_waiting(label);
+  endtask
+
+  // IRQ_ENABLE bit 2 written while the bit is set
+  task automatic waiting_enable();
+    int unsigned target;
+    bit          placed;
+    string       label;
+    label = "IRQ_ENABLE against a set WAITING";
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+    set_waiting(label);
+    core_wait(20);
+    check(irq === 1'b0, {label, ": irq low while the bit is not enabled"});
+    write_reg(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_STREAM);
+    core_wait(12);
+    check(irq === 1'b0, {label, ": irq low with DONE and STREAM enabled"});
+    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING, 4'hE);
+    core_wait(12);
+    check(irq === 1'b0, {label, ": an enable without byte 0 strobed"});
+    ctl_align();
+    target = ctl_edge + 4;
+    write_at(ADDR_IRQ_ENABLE, IRQ_WAITING, target, placed);
+    core_wait(4);
+    check(irq === 1'b1 && irq_rise_edge == core_edge_of_ctl(target) + 2,
+          $sformatf("%s: irq rose at clk edge %0d, expected %0d", label, irq_rise_edge - 1, core_edge_of_ctl(target) + 1));
+    ctl_align();
+    target = ctl_edge + 4;
+    write_at(ADDR_IRQ_ENABLE, 32'h0, target, placed);
+    core_wait(4);
+    check(irq === 1'b0 && irq_fall_edge == core_edge_of_ctl(target) + 2,
+          $sformatf("%s: irq fell at clk edge %0d, expected %0d", label, irq_fall_edge - 1, core_edge_of_ctl(target) + 1));
+    write_reg(ADDR_IRQ_ENABLE, 32'h7);
+    core_wait(4);
+    check(irq === 1'b1, {label, ": irq high with every bit enabled"});
+    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING);
+    clear_waiting(label);
+  endtask
+
+  task automatic run_irq_waiting();
+    int          slot;
+    int          trial;
+    slot = case_slot("edge_r0");
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    expect_reg(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after reset");
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after reset");
+    calibrate_accept_latency();
+
+    // IRQ_ENABLE holds bits 2:0
+    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h7, 32'hFFFF_FFFF, "IRQ_ENABLE written with ones");
+    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFF8);
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE written with ones above bit 2");
+    write_reg(ADDR_IRQ_ENABLE, IRQ_WAITING);
+    expect_reg(ADDR_IRQ_ENABLE, IRQ_WAITING, 32'hFFFF_FFFF, "IRQ_ENABLE with WAITING alone");
+
+    fill_to_last_beat(slot);
+    trial = 0;
+    for (int cycles = 1; cycles <= 3; cycles++)
+      for (int odd = 1; odd >= 0; odd--)
+        for (int side = 0; side < 2; side++) begin
+          waiting_set_trial(trial, cycles, odd);
+          trial++;
+        end
+    waiting_clear_trial(0);
+    waiting_clear_trial(1);
+    for (int offset = -2; offset <= 2; offset += 2)
+      for (int odd = 1; odd >= 0; odd--)
+        waiting_clear_race(offset, odd);
+    waiting_enable();
+    waiting_control_reset(slot);
+    for (int reset_trial = 0; reset_trial < 3; reset_trial++)
+      waiting_core_reset(reset_trial, slot);
+    check(irq_waiting_reads > 0, "some IRQ_STATUS read shows WAITING");
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
+  endtask
+
   // identifier and STATUS alone, short enough to repeat for every mutant of the new bits
   task automatic run_status();
     logic [31:0] data;
@@ -3145,7 +3581,7 @@ module zelkova_rae_tb;
     check($realtime - start_time > 0.0, "the simulator keeps picoseconds");
     check(ctl_delay_ns >= 0.0 && ctl_delay_ns <= 0.6, "ctl_clk follows clk by 0 to 0.6 ns");
     power_on();
-    if (test_name inside {"workload", "poses", "stream", "backpressure", "axi", "races", "resets", "status"}) begin
+    if (test_name inside {"workload", "poses", "stream", "backpressure", "axi", "races", "resets", "status", "irq_waiting"}) begin
       test_started = 1;
       wait (test_done);
     end else
@@ -3226,6 +3662,15 @@ module zelkova_rae_tb;
     end
   end
 
+  initial begin : irq_waiting_test
+    wait (test_started);
+    seed_process(19);
+    if (test_name == "irq_waiting") begin
+      run_irq_waiting();
+      test_done = 1;
+    end
+  end
+
   initial begin : watchdog
     longint limit_cycles;
     read_timing();
