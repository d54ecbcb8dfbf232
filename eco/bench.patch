diff -ruN a/model/sutri_model_pkg.sv b/model/sutri_model_pkg.sv
--- a/model/sutri_model_pkg.sv
+++ b/model/sutri_model_pkg.sv
@@ -206,6 +206,7 @@
     longint fan_count;
     longint block_count;
     longint beat_count;
+    longint fan_stall_count;
     int pass_count;
     int fan_blocks [$];
     sutri_pass passes [$];
@@ -223,6 +224,7 @@
       fan_count = 0;
       block_count = 0;
       beat_count = 0;
+      fan_stall_count = 0;
       pass_count = 0;
       fan_blocks.delete();
       passes.delete();
@@ -405,6 +407,12 @@
         passes.push_back(cover_pass(fan));
     endfunction
 
+    // one cycle of the fan link while the counters run
+    function void fan_link(bit valid, bit ready);
+      if (valid && !ready)
+        fan_stall_count++;
+    endfunction
+
     // number of samples whose count is not zero
     function int live_counts();
       int total = 0;
diff -ruN a/tb/sutri_tb.sv b/tb/sutri_tb.sv
--- a/tb/sutri_tb.sv
+++ b/tb/sutri_tb.sv
@@ -16,6 +16,7 @@
   localparam logic [11:0] REG_BEAT_COUNT = 12'h018;
   localparam logic [11:0] REG_STALL_COUNT = 12'h01C;
   localparam logic [11:0] REG_COMMIT = 12'h020;
+  localparam logic [11:0] REG_FAN_STALL_COUNT = 12'h024;
   localparam logic [11:0] REG_SLOT = 12'h100;
   localparam logic [11:0] REG_LIVE = 12'h200;
   localparam logic [31:0] ID_VALUE = 32'h5350_4655;
@@ -222,6 +223,20 @@
     end
   end
 
+  // The counters leave reset at the third edge after the pin is seen high,
+  // two synchronizer stages and then their own event register.
+  localparam int COUNTER_START_EDGE = 3;
+
+  // A read of FAN_STALL_COUNT returns the model's count of two edges before
+  // its handshake: one for the counter's event register and one because the
+  // read data is the count from before the handshake edge. The handshake is
+  // found from arready alone, at the second clk edge of its pulse, because
+  // under Verilator this block can see the master's arvalid already lowered
+  // at that edge.
+  longint fan_stall_history [2] = '{0, 0};
+  longint fan_stalls_read = -1;
+  int arready_edges = 0;
+
   // A core reset flushes the model at the first edge where the pin is seen
   // low. Fans and beats taken before the reset acts belong to the lost traffic.
   always @(posedge clk) begin
@@ -245,6 +260,8 @@
       core_low_edges = 0;
       core_high_edges++;
       core_quiet = 0;
+      if (core_high_edges >= COUNTER_START_EDGE)
+        model.fan_link(fan_valid, fan_ready);
       if (!core_ready_seen) begin
         if (pix_valid !== 1'b0)
           fail("pix_valid not 0 before clearing ended");
@@ -289,6 +306,12 @@
       if (pix_valid && !pix_ready)
         stalls++;
     end
+
+    arready_edges = s_axi_arready === 1'b1 ? arready_edges + 1 : 0;
+    if (arready_edges == 2 && s_axi_araddr == REG_FAN_STALL_COUNT)
+      fan_stalls_read = fan_stall_history[1];
+    fan_stall_history[1] = fan_stall_history[0];
+    fan_stall_history[0] = model.fan_stall_count;
   end
 
   // Configuration domain monitor
@@ -549,6 +572,7 @@
     reg_expect(REG_BLOCK_COUNT, 32'(model.block_count), "BLOCK_COUNT");
     reg_expect(REG_BEAT_COUNT, 32'(model.beat_count), "BEAT_COUNT");
     reg_expect(REG_STALL_COUNT, 32'(stalls), "STALL_COUNT");
+    reg_expect(REG_FAN_STALL_COUNT, 32'(model.fan_stall_count), "FAN_STALL_COUNT");
     reg_expect(REG_PASS_STARTED, 32'(model.pass_count), "PASS_STARTED");
     reg_expect(REG_PASS_DONE, 32'(model.pass_count), "PASS_DONE");
     if (beats_taken != model.beat_count)
@@ -558,8 +582,20 @@
       fail($sformatf("STATUS %08h: want idle and not clearing", status));
     if (board.tags.size() > 0 && (status[15:8] !== board.tags[$] || status[23:16] !== board.tags[$]))
       fail($sformatf("STATUS %08h: last_started and last_done should be %02h", status, board.tags[$]));
-    $display("counters: %0d fans, %0d blocks, %0d beats, %0d stall cycles, %0d passes",
-             model.fan_count, model.block_count, model.beat_count, stalls, model.pass_count);
+    $display("counters: %0d fans, %0d blocks, %0d beats, %0d stall cycles, %0d fan stall cycles, %0d passes",
+             model.fan_count, model.block_count, model.beat_count, stalls, model.fan_stall_count,
+             model.pass_count);
+  endtask
+
+  // FAN_STALL_COUNT while the fan link may be counting
+  task automatic check_fan_stalls(input string when);
+    logic [31:0] data;
+    fan_stalls_read = -1;
+    reg_read(REG_FAN_STALL_COUNT, data);
+    if (fan_stalls_read < 0)
+      fail($sformatf("FAN_STALL_COUNT read %s: no handshake seen", when));
+    else if (data !== 32'(fan_stalls_read))
+      fail($sformatf("FAN_STALL_COUNT %s reads %0d, want %0d", when, data, fan_stalls_read));
   endtask
 
   // The poller checks that PASS_DONE and last_done never run ahead of the
@@ -1010,9 +1046,12 @@
 
     reg_expect(REG_ID, ID_VALUE, "ID");
 
+    // COMMIT is write-only, yet a read of it answers OKAY with 0
+    reg_expect(REG_COMMIT, 0, "COMMIT");
+
     // read-only registers refuse writes and keep their values
     read_only = '{REG_ID, REG_STATUS, REG_PASS_STARTED, REG_PASS_DONE, REG_FAN_COUNT,
-                  REG_BLOCK_COUNT, REG_BEAT_COUNT, REG_STALL_COUNT};
+                  REG_BLOCK_COUNT, REG_BEAT_COUNT, REG_STALL_COUNT, REG_FAN_STALL_COUNT};
     foreach (read_only[i]) begin
       reg_read(read_only[i], original);
       reg_write(read_only[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
@@ -1026,7 +1065,7 @@
       end
 
     // addresses not listed
-    unlisted = '{12'h024, 12'h028, 12'h0FC, 12'h118, 12'h11C, 12'h13C, 12'h180, 12'h1FC,
+    unlisted = '{12'h028, 12'h0FC, 12'h118, 12'h11C, 12'h13C, 12'h180, 12'h1FC,
                  12'h218, 12'h27C, 12'h280, 12'h300, 12'h800, 12'hFFC};
     foreach (unlisted[i]) begin
       reg_read(unlisted[i], data, SLVERR);
@@ -1155,6 +1194,9 @@
 
   task automatic test_core_reset();
     logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0] response;
+    int cycles;
     logic [11:0] counters [$];
     for (int s = 0; s < 4; s++)
       program_slot(s, random_paint());
@@ -1178,7 +1220,7 @@
       send_random_path(3);
     wait_cycles(10);
     counters = '{REG_FAN_COUNT, REG_BLOCK_COUNT, REG_BEAT_COUNT, REG_STALL_COUNT,
-                 REG_PASS_STARTED, REG_PASS_DONE};
+                 REG_FAN_STALL_COUNT, REG_PASS_STARTED, REG_PASS_DONE};
     foreach (counters[i])
       reg_expect(counters[i], 0, "counter during core reset");
     program_slot(2, random_paint());
@@ -1246,6 +1288,55 @@
     u_pix.force_low = 0;
     drain();
     check_counters();
+
+    // With pix_ready low the fan queue fills, and a fan then waits on the
+    // link in every cycle.
+    u_pix.force_low = 1;
+    for (int i = 0; i < 60; i++)
+      send_block_path(i % 4);
+    wait_cycles(400);
+    if (fan_valid !== 1'b1 || fan_ready !== 1'b0)
+      fail("fan link not held back behind the stalled pixel link");
+    check_fan_stalls("with the fan link held back");
+    reg_write(REG_FAN_STALL_COUNT, random.next(), 4'hF, SLVERR);
+    wait_cycles(random.range(0, 9));
+    check_fan_stalls("after a refused write");
+    $display("fan link held back for %0d cycles", model.fan_stall_count);
+
+    // core reset alone, with a read offered as the reset ends
+    @(posedge clk);
+    rst_n <= 0;
+    wait_cycles(12);
+    reg_expect(REG_FAN_STALL_COUNT, 0, "FAN_STALL_COUNT during core reset");
+    // The pin rises on a falling edge, so the synchronizer and the monitor
+    // see it at the same rising edge in RTL and in gate-level runs alike.
+    @(negedge clk);
+    rst_n <= 1;
+    fan_stalls_read = -1;
+    u_axi.read_offer(REG_FAN_STALL_COUNT);
+    u_axi.read_finish(data, response, cycles);
+    if (response !== OKAY || data !== 0 || fan_stalls_read != 0)
+      fail($sformatf("FAN_STALL_COUNT read as the core reset ends gave %08h %b, want 0 OKAY",
+                     data, response));
+
+    // the count restarts while the banks clear, with the fan still waiting
+    wait_cycles(random.range(30, 80));
+    check_fan_stalls("while the banks clear");
+    if (core_ready_seen)
+      fail("FAN_STALL_COUNT read after the banks had cleared");
+    for (int s = 0; s < 4; s++)
+      check_slot_registers(s);
+    while (!core_ready_seen)
+      @(posedge clk);
+    for (int i = 0; i < 40; i++)
+      send_block_path(i % 4);
+    wait_cycles(300);
+    if (fan_valid !== 1'b1 || fan_ready !== 1'b0)
+      fail("fan link not held back after the core reset");
+    check_fan_stalls("with the fan link held back after the core reset");
+    u_pix.force_low = 0;
+    drain();
+    check_counters();
   endtask
 
   task automatic send_block_path(input int slot);
