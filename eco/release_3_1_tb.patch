diff --git a/design.json b/design.json
index 5f2c1ce..e9e2864 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,7 @@
       "+test=races +seed=16 +hold_lead=1",
       "+test=resets +seed=17",
       "+test=resets +ctl_delay_ns=0.6 +seed=18",
-      "+test=status +ctl_delay_ns=0.6 +seed=19",
+      "+test=lock +ctl_delay_ns=0.6 +seed=22",
       "+test=irq_waiting +seed=20"
     ],
     "timescale": "1ns/1ps"
diff --git a/tb/zelkova_rae_tb.sv b/tb/zelkova_rae_tb.sv
index 64cc65c..dbdf02b 100644
--- a/tb/zelkova_rae_tb.sv
+++ b/tb/zelkova_rae_tb.sv
@@ -15,11 +15,12 @@ module zelkova_rae_tb;
   localparam logic [11:0] ADDR_RESULT_LO   = 12'h020;
   localparam logic [11:0] ADDR_RESULT_HI   = 12'h024;
   localparam logic [11:0] ADDR_ERR_COUNT   = 12'h028;
+  localparam logic [11:0] ADDR_LOCK        = 12'h034;
   localparam logic [11:0] ADDR_REF_ANG     = 12'h400;
   localparam logic [11:0] ADDR_REF_XY      = 12'h800;
   localparam logic [11:0] ADDR_PROFILE     = 12'hC00;
 
-  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0102;
+  localparam logic [31:0] ID_VALUE     = 32'h5A4B_0103;
   localparam logic [31:0] CENTRE_RESET = 32'h4000_4000;
 
   localparam logic [31:0] STATUS_BUSY       = 32'h01;
@@ -1361,12 +1362,14 @@ module zelkova_rae_tb;
   logic [31:0] shadow_shift;
   logic [31:0] shadow_reference [512];
   bit          shadow_reference_known [512];
+  bit          shadow_lock;
 
   function automatic void shadow_control_reset();
     shadow_ctrl = 32'h1;
     shadow_irq_enable = 32'h0;
     shadow_centre = CENTRE_RESET;
     shadow_shift = 32'h0;
+    shadow_lock = 0;
   endfunction
 
   function automatic logic [31:0] strobe_mask(input logic [3:0] strobes);
@@ -1391,11 +1394,16 @@ module zelkova_rae_tb;
 
   function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes);
     int index;
+    // while LOCK.SETUP is set, CENTRE, SHIFT and the reference windows keep their contents
+    if (shadow_lock && ({address[11:2], 2'b00} == ADDR_CENTRE || {address[11:2], 2'b00} == ADDR_SHIFT
+                        || reference_index({address[11:2], 2'b00}) >= 0))
+      return;
     case ({address[11:2], 2'b00})
       ADDR_CTRL:       shadow_ctrl = merge(shadow_ctrl, data, strobes, 32'h3);
       ADDR_IRQ_ENABLE: shadow_irq_enable = merge(shadow_irq_enable, data, strobes, 32'h7);
       ADDR_CENTRE:     shadow_centre = merge(shadow_centre, data, strobes, 32'hFFFF_FFFF);
       ADDR_SHIFT:      shadow_shift = merge(shadow_shift, data, strobes, 32'h1F1F);
+      ADDR_LOCK:       shadow_lock = shadow_lock | (strobes[0] & data[0]);
       default: begin
         index = reference_index({address[11:2], 2'b00});
         if (index >= 0 && strobes == 4'hF) begin
@@ -1418,6 +1426,7 @@ module zelkova_rae_tb;
       ADDR_IRQ_ENABLE:  value = shadow_irq_enable;
       ADDR_CENTRE:      value = shadow_centre;
       ADDR_SHIFT:       value = shadow_shift;
+      ADDR_LOCK:        value = {31'h0, shadow_lock};
       ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_FRAME_COUNT, ADDR_RESULT_LO, ADDR_RESULT_HI, ADDR_ERR_COUNT:
         return 0;
       default: begin
@@ -3563,6 +3572,494 @@ module zelkova_rae_tb;
     expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
   endtask
 
+  // LOCK.SETUP (release 3.1)
+  // The lock is set by a write of 1 with byte 0 strobed and cleared only by the control reset.
+  // While it is set, CENTRE and SHIFT take writes with OKAY and keep their values, and the
+  // reference windows answer writes with SLVERR. The shadow copies follow it, so every read that
+  // the master checks holds the registers and the reference memory to the lock.
+  task automatic expect_lock(input bit expected, input string label);
+    expect_reg(ADDR_LOCK, {31'h0, expected}, 32'hFFFF_FFFF, label);
+    check(shadow_lock == expected, $sformatf("%s: the bench expects LOCK.SETUP %b", label, shadow_lock));
+  endtask
+
+  // writes to LOCK that must leave the bit as it is: zeros, bit 0 clear, and byte 0 not strobed
+  task automatic lock_writes_that_keep(input string label);
+    logic [3:0] strobes [5];
+    strobes = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
+    write_reg(ADDR_LOCK, 32'h0);
+    expect_lock(shadow_lock, {label, ": after a write of 0"});
+    write_reg(ADDR_LOCK, 32'hFFFF_FFFE);
+    expect_lock(shadow_lock, {label, ": after a write with bit 0 clear"});
+    foreach (strobes[i]) begin
+      write_reg(ADDR_LOCK, 32'hFFFF_FFFF, strobes[i]);
+      expect_lock(shadow_lock, $sformatf("%s: after a write of ones with strobes 0x%0h", label, strobes[i]));
+    end
+  endtask
+
+  // addresses next to LOCK and its aliases in other address bits, read 0 and ignore writes
+  logic [11:0] lock_neighbours [9] = '{12'h02C, 12'h030, 12'h038, 12'h03C, 12'h074, 12'h0B4, 12'h134, 12'h234, 12'h3F4};
+
+  // every refused write kind while the lock is set. The windows are open, so that only the lock
+  // refuses the reference writes, and the whole reference memory is read back after them.
+  task automatic lock_refusals(input string label);
+    logic [31:0] centre;
+    logic [31:0] shift;
+    logic [31:0] data;
+    logic [3:0]  strobes [5];
+    int          index;
+    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hF};
+    centre = shadow_centre;
+    shift = shadow_shift;
+    check(shadow_lock, {label, ": the lock is set"});
+    foreach (strobes[i]) begin
+      expect_response(1, ADDR_CENTRE, ~centre, strobes[i], RESP_OKAY, $sformatf("%s: CENTRE written with strobes 0x%0h", label, strobes[i]));
+      expect_reg(ADDR_CENTRE, centre, 32'hFFFF_FFFF, $sformatf("%s: CENTRE after a write with strobes 0x%0h", label, strobes[i]));
+      expect_response(1, ADDR_SHIFT, ~shift, strobes[i], RESP_OKAY, $sformatf("%s: SHIFT written with strobes 0x%0h", label, strobes[i]));
+      expect_reg(ADDR_SHIFT, shift, 32'hFFFF_FFFF, $sformatf("%s: SHIFT after a write with strobes 0x%0h", label, strobes[i]));
+    end
+    expect_reg(ADDR_STATUS, STATUS_READY, STATUS_READY | STATUS_BUSY | STATUS_CORE_RESET, {label, ": the windows are open"});
+    for (int i = 0; i < 16; i++) begin
+      index = i < 4 ? (i == 0 ? 0 : i == 1 ? 255 : i == 2 ? 256 : 511) : $urandom_range(511);
+      check(shadow_reference_known[index], $sformatf("%s: reference word %0d is known", label, index));
+      expect_response(1, reference_address(index), ~shadow_reference[index], 4'hF, RESP_SLVERR, $sformatf("%s: reference word %0d written", label, index));
+    end
+    expect_response(1, ADDR_PROFILE + 12'(4 * $urandom_range(255)), $urandom(), 4'hF, RESP_SLVERR, {label, ": PROFILE written"});
+    expect_reg(ADDR_STATUS, STATUS_READY, STATUS_READY | STATUS_BUSY | STATUS_CORE_RESET, {label, ": the windows are still open"});
+    for (int i = 0; i < 512; i++)
+      read_reg(reference_address(i), data);
+  endtask
+
+  // every register and window reads as it would without the lock
+  task automatic lock_reads(input int slot, input string label);
+    logic [31:0] data;
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {label, ": ID"});
+    expect_reg(ADDR_STATUS, STATUS_READY, STATUS_READY | STATUS_BUSY | STATUS_CORE_RESET | STATUS_MEANS | STATUS_RESULT, {label, ": STATUS"});
+    read_reg(ADDR_CTRL, data);
+    read_reg(ADDR_IRQ_ENABLE, data);
+    read_reg(ADDR_CENTRE, data);
+    read_reg(ADDR_SHIFT, data);
+    expect_lock(1, label);
+    check_core_registers(label);
+    foreach (lock_neighbours[i])
+      expect_reg(lock_neighbours[i], 32'h0, 32'hFFFF_FFFF, {label, ": next to LOCK"});
+    for (int i = 0; i < 512; i++)
+      read_reg(reference_address(i), data);
+    check_profile(slot, label);
+  endtask
+
+  // two writes back to back on the pins. The second is offered from the cycle in which the first's
+  // address is taken, so the slave accepts it in the first cycle in which it can. The first
+  // response is left untaken for hold cycles after it appears.
+  task automatic write_pair(input logic [11:0] first_address, input logic [31:0] first_data, input logic [11:0] second_address,
+                            input logic [31:0] second_data, input int hold, output logic [1:0] first_response,
+                            output logic [1:0] second_response, output int unsigned gap, output int unsigned taken_edge);
+    int unsigned aw_before;
+    int unsigned b_before;
+    int unsigned first_edge;
+    int unsigned seen_edge;
+    axi_acquire();
+    ctl_align();
+    aw_before = axi_aw_count;
+    b_before = axi_b_count;
+    first_response = RESP_NONE;
+    second_response = RESP_NONE;
+    gap = 0;
+    taken_edge = 0;
+    first_edge = 0;
+    seen_edge = 0;
+    s_axil_awaddr = first_address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = first_data;
+    s_axil_wstrb = 4'hF;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = hold == 0;
+    for (int cycle = 0; cycle < 64 && axi_b_count < b_before + 2; cycle++) begin
+      ctl_step();
+      if (first_edge == 0 && axi_aw_count == aw_before + 1) begin
+        first_edge = axi_last_aw_edge;
+        s_axil_awaddr = second_address;
+        s_axil_wdata = second_data;
+      end
+      if (gap == 0 && axi_aw_count == aw_before + 2) begin
+        gap = axi_last_aw_edge - first_edge;
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+      end
+      if (taken_edge == 0 && axi_b_count == b_before + 1) begin
+        first_response = axi_last_bresp;
+        taken_edge = ctl_edge;
+      end
+      if (axi_b_count == b_before + 2)
+        second_response = axi_last_bresp;
+      if (seen_edge == 0 && first_edge != 0 && (axi_response_seen || taken_edge != 0))
+        seen_edge = ctl_edge;
+      s_axil_bready = hold == 0 || taken_edge != 0 || (seen_edge != 0 && ctl_edge >= seen_edge + hold);
+    end
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    s_axil_bready = 1'b0;
+    axi_lock = 0;
+    -> request_event;
+    check(first_response !== RESP_NONE && second_response !== RESP_NONE,
+          $sformatf("writes to 0x%03h and 0x%03h back to back both complete", first_address, second_address));
+    if (first_response === RESP_OKAY)
+      shadow_write(first_address, first_data, 4'hF);
+    if (second_response === RESP_OKAY)
+      shadow_write(second_address, second_data, 4'hF);
+  endtask
+
+  // accesses that the lock must leave alone, until told to stop. A reset may cut any of them.
+  bit          lock_traffic_stop = 0;
+  int unsigned lock_traffic_cut = 0;
+
+  task automatic lock_traffic(input string label);
+    logic [31:0] data;
+    logic [1:0]  response;
+    int unsigned resets_before;
+    int          kind;
+    int          index;
+    while (!lock_traffic_stop) begin
+      kind = $urandom_range(5);
+      index = $urandom_range(511);
+      resets_before = ctl_reset_count;
+      case (kind)
+        0: axi_write(ADDR_CENTRE, $urandom(), 4'($urandom_range(15)), response);
+        1: axi_write(ADDR_SHIFT, $urandom(), 4'($urandom_range(15)), response);
+        2: axi_write(reference_address(index), $urandom(), 4'hF, response);
+        3: axi_read(ADDR_LOCK, data, response);
+        4: axi_read(reference_address(index), data, response);
+        default: axi_write(ADDR_LOCK, 32'h0, 4'hF, response);
+      endcase
+      if (response === RESP_NONE) begin
+        lock_traffic_cut++;
+        check(ctl_reset_count != resets_before, $sformatf("%s: access %0d of the traffic got no response without a control reset", label, kind));
+      end else if (kind == 2)
+        check(response === RESP_SLVERR, $sformatf("%s: a reference write with the lock set answered %s", label, response_name(response)));
+      else if (kind != 4)
+        check(response === RESP_OKAY, $sformatf("%s: access %0d of the traffic answered %s", label, kind, response_name(response)));
+    end
+  endtask
+
+  // the control reset while the lock is set and an access is outstanding, then a write in the
+  // first cycle after the reset ends, which must take effect
+  task automatic lock_ctl_reset_trial(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes, input string label);
+    int unsigned low_edge;
+    int unsigned release_edge;
+    int unsigned aw_before;
+    int unsigned b_before;
+    int unsigned cut_before;
+    check(shadow_lock, {label, ": the lock is set before the control reset"});
+    cut_before = lock_traffic_cut;
+    lock_traffic_stop = 0;
+    axi_ready_percent = 35;
+    fork
+      lock_traffic(label);
+      begin
+        core_wait($urandom_range(80, 10));
+        // responses are left untaken from the next cycle on, so that the reset cuts an access
+        axi_ready_percent = 0;
+        ctl_step();
+        while (!(axi_outstanding && axi_response_seen))
+          ctl_step();
+        ctl_step();
+        ctl_rst_n = 1'b0;
+        low_edge = ctl_edge;
+        lock_traffic_stop = 1;
+      end
+    join
+    axi_ready_percent = 100;
+    axi_acquire();
+    while (ctl_edge < low_edge + CTL_RESET_MINIMUM)
+      ctl_step();
+    ctl_rst_n = 1'b1;
+    shadow_control_reset();
+    release_edge = ctl_edge + 1;
+    aw_before = axi_aw_count;
+    b_before = axi_b_count;
+    s_axil_awaddr = address;
+    s_axil_awvalid = 1'b1;
+    s_axil_wdata = data;
+    s_axil_wstrb = strobes;
+    s_axil_wvalid = 1'b1;
+    s_axil_bready = 1'b1;
+    for (int cycle = 0; cycle < 8 && axi_aw_count == aw_before; cycle++)
+      ctl_step();
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+    for (int cycle = 0; cycle < 8 && axi_b_count == b_before; cycle++)
+      ctl_step();
+    s_axil_bready = 1'b0;
+    axi_lock = 0;
+    -> request_event;
+    check(lock_traffic_cut > cut_before, {label, ": the control reset cut an outstanding access"});
+    check(axi_aw_count != aw_before && (axi_last_aw_edge == release_edge + 2 || axi_last_aw_edge == release_edge + 3),
+          $sformatf("%s: first write accepted %0d control cycles after the pin rose", label, axi_last_aw_edge - release_edge));
+    check(axi_b_count != b_before && axi_last_bresp === RESP_OKAY,
+          $sformatf("%s: the write to 0x%03h in the first cycle after the reset answered %s", label, address, response_name(axi_last_bresp)));
+    if (axi_b_count != b_before && axi_last_bresp === RESP_OKAY)
+      shadow_write(address, data, strobes);
+    expect_reg(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, {label, ": CTRL after the reset"});
+    expect_reg(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {label, ": IRQ_ENABLE after the reset"});
+    expect_reg(ADDR_CENTRE, shadow_centre, 32'hFFFF_FFFF, {label, ": CENTRE after the reset and the first write"});
+    expect_reg(ADDR_SHIFT, shadow_shift, 32'hFFFF_FFFF, {label, ": SHIFT after the reset and the first write"});
+    expect_lock(shadow_lock, {label, ": LOCK after the reset and the first write"});
+  endtask
+
+  // the core reset at its minimum in the middle of the traffic, with the lock set
+  task automatic lock_core_reset_in_traffic(input string label);
+    lock_traffic_stop = 0;
+    axi_ready_percent = 35;
+    fork
+      lock_traffic(label);
+      begin
+        core_wait($urandom_range(60, 8));
+        core_reset(CORE_RESET_MINIMUM);
+        core_wait($urandom_range(40));
+        lock_traffic_stop = 1;
+      end
+    join
+    axi_ready_percent = 100;
+    wait_out_of_reset();
+    wait_ready();
+    expect_lock(1, {label, ": after the core reset"});
+    lock_refusals({label, ": after the core reset"});
+  endtask
+
+  // both resets at their minimum together from a random state, with the lock set
+  task automatic lock_random_resets(input int trials, input int slot);
+    int          state;
+    int          offset;
+    int          index;
+    logic [31:0] data;
+    string       label;
+    for (int t = 0; t < trials; t++) begin
+      state = $urandom_range(3);
+      offset = $urandom_range(7);
+      label = $sformatf("both resets %0d with the lock set (%s, control reset %0d cycles later)", t,
+                        state == 0 ? "idle" : state == 1 ? "streaming" : state == 2 ? "processing" : "window access", offset);
+      if (verbose)
+        $display("%0.2f ns: %s", now_ns(), label);
+      if (!shadow_lock)
+        write_reg(ADDR_LOCK, 32'h1);
+      if (state == 1 || state == 2) begin
+        release_engine();
+        announce(slot, label, 0);
+        queue_image(slot);
+        if (state == 1)
+          wait_beats(beats_total + $urandom_range(3000, 50));
+        else begin
+          wait_frames(frames_total + 1);
+          core_wait($urandom_range(5000, 1));
+        end
+      end else if (state == 3) begin
+        fork
+          begin
+            logic [31:0] value;
+            logic [1:0]  response;
+            axi_read(reference_address($urandom_range(511)), value, response);
+          end
+          core_wait($urandom_range(12));
+        join_any
+      end
+      both_reset(offset);
+      wait_out_of_reset();
+      while (axi_lock)
+        core_step();
+      stream_flush = 1;
+      -> stream_event;
+      core_wait(2);
+      queue_junk(40, 25);
+      wait_stream_empty(2000);
+      expect_lock(0, label);
+      check_control_defaults(label);
+      check_core_registers(label);
+      write_reg(ADDR_CENTRE, $urandom());
+      read_reg(ADDR_CENTRE, data);
+      write_reg(ADDR_SHIFT, $urandom());
+      read_reg(ADDR_SHIFT, data);
+      wait_ready();
+      index = $urandom_range(511);
+      write_reg(reference_address(index), $urandom());
+      read_reg(reference_address(index), data);
+    end
+  endtask
+
+  task automatic run_lock();
+    int          slot;
+    int          index;
+    int unsigned gap;
+    int unsigned plain_gap;
+    int unsigned taken_edge;
+    logic [31:0] data;
+    logic [31:0] value;
+    logic [1:0]  first_response;
+    logic [1:0]  second_response;
+    slot = case_slot("edge_offc");
+    check(case_centre[slot] !== CENTRE_RESET && case_shift[slot] !== 32'h0, "edge_offc has its own CENTRE and SHIFT");
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
+    expect_lock(0, "LOCK after reset");
+    calibrate_accept_latency();
+    wait_ready();
+
+    // clear: writes that keep it clear, and writes of ones around it
+    lock_writes_that_keep("LOCK clear");
+    foreach (lock_neighbours[i]) begin
+      write_reg(lock_neighbours[i], 32'hFFFF_FFFF);
+      expect_lock(0, $sformatf("LOCK after a write of ones to 0x%03h", lock_neighbours[i]));
+    end
+    write_reg(ADDR_REF_ANG + 12'h034, 32'hFFFF_FFFF);
+    expect_lock(0, "LOCK after a write of ones to the reference word at 0x434");
+    value = $urandom();
+    write_reg(ADDR_CENTRE, value);
+    expect_reg(ADDR_CENTRE, value, 32'hFFFF_FFFF, "CENTRE written with the lock clear");
+
+    // the first cycle in which the slave can take a write after another
+    write_pair(ADDR_CTRL, 32'h1, ADDR_CENTRE, ~value, 0, first_response, second_response, plain_gap, taken_edge);
+    check(first_response === RESP_OKAY && second_response === RESP_OKAY, "CTRL and CENTRE back to back answered OKAY");
+    expect_reg(ADDR_CENTRE, ~value, 32'hFFFF_FFFF, "CENTRE written right after CTRL");
+
+    // LOCK written while a window write is outstanding, with the window's response held
+    index = $urandom_range(511);
+    value = $urandom();
+    write_pair(reference_address(index), value, ADDR_LOCK, 32'h1, 3, first_response, second_response, gap, taken_edge);
+    check(first_response === RESP_OKAY, $sformatf("a window write ahead of LOCK answered %s", response_name(first_response)));
+    check(second_response === RESP_OKAY, $sformatf("LOCK behind a window write answered %s", response_name(second_response)));
+    check(axi_last_aw_edge > taken_edge, $sformatf("LOCK accepted at control edge %0d, the window write's response taken at %0d", axi_last_aw_edge, taken_edge));
+    expect_lock(1, "LOCK behind a window write");
+    expect_reg(reference_address(index), value, 32'hFFFF_FFFF, "the window write ahead of LOCK");
+    expect_response(1, reference_address(index), ~value, 4'hF, RESP_SLVERR, "a window write after LOCK");
+    expect_reg(reference_address(index), value, 32'hFFFF_FFFF, "the word after a refused write");
+
+    // set during the core reset, where LOCK answers as a control register
+    ctl_reset(CTL_RESET_MINIMUM);
+    wait_out_of_reset();
+    expect_lock(0, "LOCK after the control reset");
+    core_step();
+    rst_n = 1'b0;
+    fork
+      core_wait(CORE_RESET_MINIMUM);
+      begin
+        core_wait(CORE_RESET_MINIMUM);
+        expect_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS in the core reset");
+        expect_response(1, ADDR_LOCK, 32'h0, 4'hF, RESP_OKAY, "LOCK written with 0 in the core reset");
+        expect_lock(0, "LOCK in the core reset");
+        expect_response(1, ADDR_LOCK, 32'h1, 4'h1, RESP_OKAY, "LOCK written with 1 in the core reset");
+        expect_lock(1, "LOCK set in the core reset");
+        expect_response(1, ADDR_CENTRE, ~shadow_centre, 4'hF, RESP_OKAY, "CENTRE written in the core reset");
+        expect_reg(ADDR_CENTRE, CENTRE_RESET, 32'hFFFF_FFFF, "CENTRE in the core reset with the lock set");
+        expect_reg(ADDR_STATUS, STATUS_CORE_RESET, STATUS_CORE_RESET, "STATUS at the end of the core reset");
+      end
+    join
+    rst_n = 1'b1;
+    wait_out_of_reset();
+    wait_ready();
+    expect_lock(1, "LOCK set in the core reset, after it");
+    expect_response(1, reference_address(index), ~value, 4'hF, RESP_SLVERR, "a window write with READY after the core reset");
+    expect_reg(reference_address(index), value, 32'hFFFF_FFFF, "the word after the core reset");
+
+    // LOCK just before a window write, and then CENTRE and SHIFT, each in the first cycle it can be
+    ctl_reset(CTL_RESET_MINIMUM);
+    wait_out_of_reset();
+    wait_ready();
+    write_pair(ADDR_LOCK, 32'h1, reference_address(index), ~value, 0, first_response, second_response, gap, taken_edge);
+    check(first_response === RESP_OKAY && second_response === RESP_SLVERR,
+          $sformatf("LOCK and a window write back to back answered %s and %s", response_name(first_response), response_name(second_response)));
+    check(gap == plain_gap, $sformatf("the window write was accepted %0d cycles after LOCK, against %0d", gap, plain_gap));
+    expect_reg(reference_address(index), value, 32'hFFFF_FFFF, "the word after a window write right after LOCK");
+    ctl_reset(CTL_RESET_MINIMUM);
+    wait_out_of_reset();
+    write_pair(ADDR_LOCK, 32'h1, ADDR_CENTRE, ~shadow_centre, 0, first_response, second_response, gap, taken_edge);
+    check(first_response === RESP_OKAY && second_response === RESP_OKAY,
+          $sformatf("LOCK and CENTRE back to back answered %s and %s", response_name(first_response), response_name(second_response)));
+    check(gap == plain_gap, $sformatf("CENTRE was accepted %0d cycles after LOCK, against %0d", gap, plain_gap));
+    expect_reg(ADDR_CENTRE, CENTRE_RESET, 32'hFFFF_FFFF, "CENTRE written right after LOCK");
+    ctl_reset(CTL_RESET_MINIMUM);
+    wait_out_of_reset();
+    write_pair(ADDR_LOCK, 32'h1, ADDR_SHIFT, 32'hFFFF_FFFF, 0, first_response, second_response, gap, taken_edge);
+    check(first_response === RESP_OKAY && second_response === RESP_OKAY,
+          $sformatf("LOCK and SHIFT back to back answered %s and %s", response_name(first_response), response_name(second_response)));
+    check(gap == plain_gap, $sformatf("SHIFT was accepted %0d cycles after LOCK, against %0d", gap, plain_gap));
+    expect_reg(ADDR_SHIFT, 32'h0, 32'hFFFF_FFFF, "SHIFT written right after LOCK");
+    ctl_reset(CTL_RESET_MINIMUM);
+    wait_out_of_reset();
+    check_control_defaults("after the control resets");
+    expect_lock(0, "LOCK after the control resets");
+
+    // the set-up of edge_offc locked, byte 0 alone with address bits 1:0 set
+    wait_ready();
+    load_reference(slot);
+    configure(slot);
+    write_reg(ADDR_LOCK | 12'h3, 32'h0000_0001, 4'h1);
+    expect_lock(1, "LOCK set with byte 0 alone");
+    lock_writes_that_keep("LOCK set");
+    lock_refusals("set-up locked");
+    write_reg(ADDR_IRQ_ENABLE, IRQ_DONE);
+
+    // a frame with the locked set-up, and writes to it while the frame runs
+    release_engine();
+    stream_frame(slot, "edge_offc with the set-up locked");
+    wait_frames(frames_total + 1);
+    expect_response(1, ADDR_CENTRE, CENTRE_RESET, 4'hF, RESP_OKAY, "CENTRE written while a locked frame runs");
+    expect_response(1, ADDR_SHIFT, 32'h0000_1F1F, 4'hF, RESP_OKAY, "SHIFT written while a locked frame runs");
+    expect_response(1, reference_address(0), ~shadow_reference[0], 4'hF, RESP_SLVERR, "reference written while a locked frame runs");
+    hold_engine();
+    wait_next_record(2 * LATENCY_LIMIT);
+    core_wait(8);
+    check(irq === 1'b1, "irq with DONE enabled while the lock is set");
+    wait_ready();
+    lock_reads(slot, "reads with the lock set");
+    clear_interrupts(IRQ_DONE);
+    core_wait(8);
+    check(irq === 1'b0, "irq after a clear of DONE with the lock set");
+    check_core_registers("after the clear with the lock set");
+    write_reg(ADDR_IRQ_ENABLE, 32'h0);
+
+    // the core reset keeps the lock, the registers and the refusals
+    core_step();
+    rst_n = 1'b0;
+    fork
+      core_wait(CORE_RESET_MINIMUM);
+      begin
+        core_wait(CORE_RESET_MINIMUM);
+        expect_lock(1, "LOCK in a core reset with the lock set");
+        expect_response(1, ADDR_LOCK, 32'h0, 4'hF, RESP_OKAY, "LOCK written with 0 in the core reset");
+        expect_response(1, ADDR_CENTRE, ~shadow_centre, 4'hF, RESP_OKAY, "CENTRE written in the core reset");
+        expect_response(1, ADDR_SHIFT, ~shadow_shift, 4'hF, RESP_OKAY, "SHIFT written in the core reset");
+        expect_response(1, reference_address(5), ~shadow_reference[5], 4'hF, RESP_SLVERR, "reference written in the core reset");
+        expect_response(0, reference_address(5), 32'h0, 4'hF, RESP_SLVERR, "reference read in the core reset");
+        read_reg(ADDR_CENTRE, data);
+        read_reg(ADDR_SHIFT, data);
+        expect_lock(1, "LOCK at the end of the core reset");
+      end
+    join
+    rst_n = 1'b1;
+    wait_out_of_reset();
+    wait_ready();
+    expect_lock(1, "LOCK after a core reset");
+    lock_core_reset_in_traffic("the core reset in mid-traffic");
+
+    // a frame with the set-up held through the core resets, cut across by the control reset
+    release_engine();
+    stream_frame(slot, "edge_offc across a control reset with the lock set");
+    wait_frames(frames_total + 1);
+    core_wait(2000);
+    lock_ctl_reset_trial(ADDR_CENTRE, 32'h3A00_4100, 4'hF, "the control reset in a locked frame");
+    wait_next_record(2 * LATENCY_LIMIT);
+    wait_ready();
+    check_core_registers("after a frame across the control reset");
+    index = $urandom_range(511);
+    write_reg(reference_address(index), $urandom());
+    read_reg(reference_address(index), data);
+    write_reg(ADDR_LOCK, 32'h1);
+    lock_ctl_reset_trial(ADDR_SHIFT, 32'h0000_0102, 4'h3, "the control reset in mid-traffic, SHIFT first");
+    write_reg(ADDR_LOCK, 32'h1);
+    lock_ctl_reset_trial(ADDR_LOCK, 32'h0000_0001, 4'h1, "the control reset in mid-traffic, LOCK first");
+    wait_ready();
+    lock_refusals("locked in the first cycle after the control reset");
+
+    lock_random_resets(6, slot);
+    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID at the end");
+  endtask
 
   bit test_started = 0;
   bit test_done = 0;
@@ -3581,6 +4078,10 @@ module zelkova_rae_tb;
     check($realtime - start_time > 0.0, "the simulator keeps picoseconds");
     check(ctl_delay_ns >= 0.0 && ctl_delay_ns <= 0.6, "ctl_clk follows clk by 0 to 0.6 ns");
     power_on();
+    if (test_name == "lock") begin
+      test_started = 1;
+      wait (test_done);
+    end else
     if (test_name inside {"workload", "poses", "stream", "backpressure", "axi", "races", "resets", "status", "irq_waiting"}) begin
       test_started = 1;
       wait (test_done);
@@ -3671,6 +4172,15 @@ module zelkova_rae_tb;
     end
   end
 
+  initial begin : lock_test
+    wait (test_started);
+    seed_process(20);
+    if (test_name == "lock") begin
+      run_lock();
+      test_done = 1;
+    end
+  end
+
   initial begin : watchdog
     longint limit_cycles;
     read_timing();
