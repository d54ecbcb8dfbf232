diff -ruN a/tb/sutri_tb.sv b/tb/sutri_tb.sv
--- a/tb/sutri_tb.sv
+++ b/tb/sutri_tb.sv
@@ -314,6 +314,85 @@
     fan_stall_history[0] = model.fan_stall_count;
   end
 
+  // AXI4-Lite handshakes and STATUS reads
+
+  // A ready pulse of the slave lasts one cfg_clk cycle, two clk edges, and
+  // its handshake is at the second. The master's own valid is not used,
+  // for the reason given above.
+  int read_ready_edges = 0;
+  int write_ready_edges = 0;
+  longint read_taken_cycle = -1;
+  longint commit_taken_cycle = -1;
+
+  // Once the banks have cleared, fan_ready is 0 exactly while the fan queue
+  // is full. A STATUS read returns bit 2 from before the edge that takes it,
+  // so the bit must be the complement of fan_ready seen at that edge. The
+  // core reset acts two to three edges after the pin falls, and a full
+  // queue may still show in between. One edge more is allowed, because a
+  // pin driven at a rising edge can reach the synchronizer and this block
+  // at different edges.
+  bit queue_known = 0;
+  bit queue_known_at_reset = 0;
+  int core_pin_low_edges = 0;
+  bit status_pending = 0;
+  logic status_full_want;
+  logic status_ready_at_take;
+  int status_reads_checked = 0;
+  int status_reads_full = 0;
+  int status_reads_filling = 0;
+  int status_reads_draining = 0;
+
+  always @(posedge clk) begin
+    // the read data arrives with rvalid at the edge that takes the read
+    if (status_pending) begin
+      status_pending = 0;
+      if (s_axi_rvalid === 1'b1) begin
+        status_reads_checked++;
+        if ({s_axi_rdata[31:24], s_axi_rdata[7:3]} !== '0)
+          fail($sformatf("STATUS %08h: bits 31:24 and 7:3 must read 0", s_axi_rdata));
+        if ($isunknown(s_axi_rdata[2]) || (status_full_want !== 1'bx && s_axi_rdata[2] !== status_full_want))
+          fail($sformatf("STATUS %08h read with fan_ready %b: queue full bit should be %b",
+                         s_axi_rdata, status_ready_at_take, status_full_want));
+        if (status_full_want === 1'b1)
+          status_reads_full++;
+        if (queue_known && status_ready_at_take === 1'b1 && fan_ready === 1'b0)
+          status_reads_filling++;
+        if (queue_known && status_ready_at_take === 1'b0 && fan_ready === 1'b1)
+          status_reads_draining++;
+      end
+    end
+
+    if (!rst_n) begin
+      core_pin_low_edges++;
+      if (core_pin_low_edges == 1)
+        queue_known_at_reset = queue_known;
+      queue_known = 0;
+    end else begin
+      core_pin_low_edges = 0;
+      if (fan_ready === 1'b1)
+        queue_known = 1;
+    end
+
+    read_ready_edges = s_axi_arready === 1'b1 ? read_ready_edges + 1 : 0;
+    write_ready_edges = s_axi_awready === 1'b1 ? write_ready_edges + 1 : 0;
+    if (read_ready_edges == 2) begin
+      read_taken_cycle = cycle;
+      if (s_axi_araddr == REG_STATUS) begin
+        status_pending = 1;
+        status_ready_at_take = fan_ready;
+        if (queue_known)
+          status_full_want = !fan_ready;
+        else if (core_pin_low_edges > 0 && core_pin_low_edges <= 4 && queue_known_at_reset &&
+                 fan_ready === 1'b0)
+          status_full_want = 1'bx;
+        else
+          status_full_want = 1'b0;
+      end
+    end
+    if (write_ready_edges == 2 && s_axi_awaddr == REG_COMMIT)
+      commit_taken_cycle = cycle;
+  end
+
   // Configuration domain monitor
 
   always @(posedge cfg_clk) begin
@@ -397,16 +476,27 @@
     return paint;
   endfunction
 
+  function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data,
+                                              logic [3:0] strobe);
+    for (int b = 0; b < 4; b++)
+      if (strobe[b])
+        old_value[8 * b +: 8] = data[8 * b +: 8];
+    return old_value;
+  endfunction
+
   task automatic stage_slot(input int slot, input sutri_paint paint);
     for (int index = 0; index < 6; index++)
       reg_write(REG_SLOT + 12'(32 * slot + 4 * index), slot_word(paint, index));
     staging[slot] = paint.copy();
   endtask
 
-  task automatic commit_slot(input int slot);
-    board.commit_issued(slot, staging[slot]);
-    reg_write(REG_COMMIT, {random.next()} & 32'hFFFF_FFFC | 32'(slot));
-    board.commit_done(slot);
+  // A COMMIT write without byte 0 copies nothing and is answered SLVERR.
+  task automatic commit_slot(input int slot, input logic [3:0] strobe = 4'hF);
+    if (strobe[0])
+      board.commit_issued(slot, staging[slot]);
+    reg_write(REG_COMMIT, {random.next()} & 32'hFFFF_FFFC | 32'(slot), strobe, strobe[0] ? OKAY : SLVERR);
+    if (strobe[0])
+      board.commit_done(slot);
   endtask
 
   task automatic program_slot(input int slot, input sutri_paint paint);
@@ -578,8 +668,8 @@
     if (beats_taken != model.beat_count)
       fail($sformatf("%0d beats taken, model sent %0d", beats_taken, model.beat_count));
     reg_read(REG_STATUS, status);
-    if (status[1:0] !== 2'b01)
-      fail($sformatf("STATUS %08h: want idle and not clearing", status));
+    if (status[2:0] !== 3'b001)
+      fail($sformatf("STATUS %08h: want idle, not clearing and the fan queue not full", status));
     if (board.tags.size() > 0 && (status[15:8] !== board.tags[$] || status[23:16] !== board.tags[$]))
       fail($sformatf("STATUS %08h: last_started and last_done should be %02h", status, board.tags[$]));
     $display("counters: %0d fans, %0d blocks, %0d beats, %0d stall cycles, %0d fan stall cycles, %0d passes",
@@ -1043,6 +1133,7 @@
     logic [1:0] read_response;
     logic [11:0] unlisted [$];
     logic [11:0] read_only [$];
+    logic [3:0] strobes [$];
 
     reg_expect(REG_ID, ID_VALUE, "ID");
 
@@ -1086,6 +1177,37 @@
     reg_expect(REG_SLOT + 12'h044, 32'h55BB_33DD, "COLOR0 after no strobe");
     staging[2].color0 = 32'h55BB_33DD;
 
+    // COMMIT without byte 0, around writes with the same strobes
+    for (int s = 0; s < 4; s++)
+      stage_slot(s, random_paint());
+    strobes = '{4'b0000, 4'b0010, 4'b0100, 4'b1000, 4'b1110, 4'b1010};
+    foreach (strobes[i]) begin
+      logic [31:0] value = random.next();
+      int slot = i % 4;
+      commit_slot(slot, strobes[i]);
+      reg_write(REG_SLOT + 12'(32 * slot + 8), value, strobes[i]);
+      staging[slot].color1 = merge_bytes(staging[slot].color1, value, strobes[i]);
+      reg_write(REG_STATUS, value, strobes[i], SLVERR);
+      commit_slot(slot, strobes[i]);
+    end
+    for (int s = 0; s < 4; s++)
+      check_slot_registers(s);
+    reg_expect(REG_COMMIT, 0, "COMMIT after refused writes");
+
+    // with byte 0 the copy is made whatever the other strobes
+    strobes = '{4'b0001, 4'b1001, 4'b0111, 4'b1111};
+    foreach (strobes[i]) begin
+      commit_slot(i, strobes[i]);
+      reg_write(REG_SLOT + 12'(32 * i + 8), random.next(), 4'b0000);
+      check_slot_registers(i);
+    end
+
+    // the unaligned addresses beside COMMIT copy nothing
+    stage_slot(0, random_paint());
+    for (int offset = 1; offset < 4; offset++)
+      reg_write(REG_COMMIT + 12'(offset), 32'h0, 4'hF, SLVERR);
+    check_slot_registers(0);
+
     // a read and a write to one address at once
     for (int attempt = 0; attempt < 3; attempt++) begin
       logic [31:0] old_value = staging[1].color1;
@@ -1167,6 +1289,152 @@
     for (int s = 0; s < 4; s++)
       check_slot_registers(s);
     check_counters();
+
+    commit_at_pass_start();
+    check_slot_registers(3);
+    check_counters();
+  endtask
+
+  // COMMIT on the edge where a pass starts
+
+  // A path of one fan, sent into an idle unit, starts its pass a fixed
+  // number of edges after the fan is taken. Each run takes the COMMIT of the
+  // path's slot at a chosen distance from the fan, and reads PASS_STARTED
+  // just after. The reads give that number: a read counts the pass when it
+  // started two or more edges before the read, because the counter trails
+  // the start by one edge and the read returns the value from before its own
+  // edge. A pass that starts at or before the COMMIT's edge must paint with
+  // the slot from before the COMMIT.
+  typedef struct {
+    bit okay;
+    longint commit_offset;
+    longint read_offset;
+    bit counted;
+    bit took_new;
+  } commit_record;
+
+  commit_record commit_runs [$];
+
+  task automatic commit_run(input int offset, input bit okay);
+    sutri_paint paint_a = make_paint(0, 32'hFF20_40E0);
+    sutri_paint paint_b = make_paint(0, 32'hFFE0_A010);
+    commit_record record;
+    fan_list fans;
+    bit [127:0] word;
+    logic [31:0] started;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    int parity = offset % 2;
+    int cfg_edges = (offset - 4 + parity) / 2;
+    int new_version = -1;
+    int tile_x = random.range(0, 63);
+    int tile_y = random.range(0, 63);
+    longint left = 1024 * tile_x + 128 * random.range(0, 7);
+    longint top = 1024 * tile_y + 64 * random.range(0, 15);
+
+    drain();
+    stage_slot(3, board.live(3).same(paint_a) ? paint_b : paint_a);
+    fans.push_back(make_fan(left + 2, top + 2, left + 125, top + 9, left + 7, top + 61, 0));
+    close_path(fans, tile_x, tile_y, 0, 3, next_tag);
+    next_tag++;
+    word = fans[0].word();
+    if (okay) begin
+      board.commit_issued(3, staging[3]);
+      new_version = board.epoch_issued[3];
+    end
+
+    // The fan is taken about 2 + parity edges after a cfg_clk edge and the
+    // COMMIT about 4 edges after the cfg_clk edge that starts it. Both are
+    // measured, because simulators order the master's first edge apart.
+    @(posedge cfg_clk);
+    repeat (1 + parity) @(negedge clk);
+    u_fan.push(word);
+    repeat (cfg_edges + 1) @(posedge cfg_clk);
+    fork
+      u_axi.write(REG_COMMIT, 32'd3, okay ? 4'b0001 : 4'b1110, write_response);
+      begin
+        @(posedge cfg_clk);
+        u_axi.read(REG_PASS_STARTED, started, read_response);
+      end
+    join
+    if (okay)
+      board.commit_done(3);
+    if (write_response !== (okay ? OKAY : SLVERR) || read_response !== OKAY)
+      fail($sformatf("COMMIT with strobe %b answered %b, and PASS_STARTED %b", okay ? 4'b0001 : 4'b1110,
+                     write_response, read_response));
+    record.okay = okay;
+    record.commit_offset = commit_taken_cycle - accept_cycle[$];
+    record.read_offset = read_taken_cycle - accept_cycle[$];
+    record.counted = started >= 32'(model.pass_count);
+    drain();
+    record.took_new = okay && board.epoch_floor[3] == new_version;
+    commit_runs.push_back(record);
+  endtask
+
+  // edges from the fan to its pass start, pinned by the reads, else -1
+  function automatic longint pass_start_offset();
+    longint latest = 1 << 30;
+    longint earliest = -1;
+    foreach (commit_runs[i]) begin
+      if (commit_runs[i].counted && commit_runs[i].read_offset - 2 < latest)
+        latest = commit_runs[i].read_offset - 2;
+      if (!commit_runs[i].counted && commit_runs[i].read_offset - 1 > earliest)
+        earliest = commit_runs[i].read_offset - 1;
+    end
+    return earliest == latest ? latest : -1;
+  endfunction
+
+  task automatic commit_at_pass_start();
+    longint start;
+    int shift;
+    bit okay_on_edge = 0;
+    bit okay_before_edge = 0;
+    bit refused_on_edge = 0;
+    u_pix.force_low = 0;
+    u_pix.ready_percent = 100;
+    u_fan.gap_percent = 0;
+    commit_runs.delete();
+
+    // COMMITs answered OKAY, later and later, until two reads in a row
+    // count the pass
+    for (int offset = 3; offset < 64; offset++) begin
+      commit_run(offset, 1);
+      shift = int'(commit_runs[$].commit_offset) - offset;
+      if (commit_runs.size() >= 2 && commit_runs[$].counted && commit_runs[$ - 1].counted)
+        break;
+    end
+    start = pass_start_offset();
+
+    // COMMITs answered SLVERR just before, on and after that edge
+    if (start >= 0)
+      for (longint offset = start - 1; offset <= start + 1; offset++)
+        commit_run(int'(offset) - shift, 0);
+    start = pass_start_offset();
+    if (start < 0) begin
+      fail("the PASS_STARTED reads do not pin the edge where a pass starts");
+      return;
+    end
+
+    foreach (commit_runs[i]) begin
+      commit_record record = commit_runs[i];
+      if (record.okay && record.took_new && record.commit_offset >= start)
+        fail($sformatf("COMMIT %0d edges after the end fan, whose pass starts at %0d: the pass painted with the slot from after the COMMIT",
+                       record.commit_offset, start));
+      if (record.okay && !record.took_new && record.commit_offset < start)
+        fail($sformatf("COMMIT %0d edges after the end fan, whose pass starts at %0d: the pass painted with the slot from before the COMMIT",
+                       record.commit_offset, start));
+      if (record.commit_offset == start) begin
+        okay_on_edge |= record.okay;
+        refused_on_edge |= !record.okay;
+      end
+      if (record.okay && record.commit_offset == start - 1)
+        okay_before_edge = 1;
+    end
+    if (!okay_on_edge || !okay_before_edge || !refused_on_edge)
+      fail($sformatf("COMMITs missed the pass start %0d edges after the fan: on it %0d OKAY, %0d SLVERR, one edge before %0d OKAY",
+                     start, okay_on_edge, refused_on_edge, okay_before_edge));
+    $display("COMMIT on the edge of a pass start, %0d edges after its fan: %0d runs", start,
+             commit_runs.size());
   endtask
 
   // Core reset in mid-traffic
@@ -1303,21 +1571,59 @@
     check_fan_stalls("after a refused write");
     $display("fan link held back for %0d cycles", model.fan_stall_count);
 
-    // core reset alone, with a read offered as the reset ends
-    @(posedge clk);
+    // STATUS with the fan queue full
+    reg_read(REG_STATUS, status);
+    if (status[2:0] !== 3'b100)
+      fail($sformatf("STATUS %08h with the fan queue full: want full, not idle and not clearing", status));
+
+    // The queue moves by a fan at a time while STATUS is read back to back,
+    // until reads have been taken on an edge where it fills and on one
+    // where it drains.
+    for (int i = 0; i < 30; i++)
+      send_block_path(i % 4);
+    u_pix.ready_percent = 8;
+    u_pix.force_low = 0;
+    for (int polls = 0; polls < 600 && (status_reads_filling == 0 || status_reads_draining == 0); polls++)
+      reg_read(REG_STATUS, status);
+    u_pix.force_low = 1;
+    u_pix.ready_percent = 60;
+    if (status_reads_filling == 0 || status_reads_draining == 0)
+      fail($sformatf("STATUS read on %0d edges where the fan queue filled and %0d where it drained",
+                     status_reads_filling, status_reads_draining));
+    $display("STATUS reads: %0d checked, %0d with the fan queue full, %0d as it filled, %0d as it drained",
+             status_reads_checked, status_reads_full, status_reads_filling, status_reads_draining);
+    wait_cycles(200);
+    if (fan_valid !== 1'b1 || fan_ready !== 1'b0)
+      fail("fan queue not full again behind the stalled pixel link");
+
+    // core reset alone with the queue full, a COMMIT refused during it,
+    // and a read and a COMMIT offered as it ends
+    @(negedge clk);
     rst_n <= 0;
     wait_cycles(12);
     reg_expect(REG_FAN_STALL_COUNT, 0, "FAN_STALL_COUNT during core reset");
+    reg_expect(REG_STATUS, 0, "STATUS during core reset");
+    stage_slot(1, random_paint());
+    commit_slot(1, 4'b1100);
+    check_slot_registers(1);
     // The pin rises on a falling edge, so the synchronizer and the monitor
     // see it at the same rising edge in RTL and in gate-level runs alike.
     @(negedge clk);
     rst_n <= 1;
     fan_stalls_read = -1;
-    u_axi.read_offer(REG_FAN_STALL_COUNT);
-    u_axi.read_finish(data, response, cycles);
+    fork
+      begin
+        u_axi.read_offer(REG_FAN_STALL_COUNT);
+        u_axi.read_finish(data, response, cycles);
+      end
+      commit_slot(1, 4'b0001);
+    join
     if (response !== OKAY || data !== 0 || fan_stalls_read != 0)
       fail($sformatf("FAN_STALL_COUNT read as the core reset ends gave %08h %b, want 0 OKAY",
                      data, response));
+    reg_read(REG_STATUS, status);
+    if (status[2:1] !== 2'b01)
+      fail($sformatf("STATUS %08h while the banks clear: want clearing and the fan queue not full", status));
 
     // the count restarts while the banks clear, with the fan still waiting
     wait_cycles(random.range(30, 80));
@@ -1334,6 +1640,9 @@
     if (fan_valid !== 1'b1 || fan_ready !== 1'b0)
       fail("fan link not held back after the core reset");
     check_fan_stalls("with the fan link held back after the core reset");
+    reg_read(REG_STATUS, status);
+    if (status[2] !== 1'b1)
+      fail($sformatf("STATUS %08h with the fan queue full after the core reset: want full", status));
     u_pix.force_low = 0;
     drain();
     check_counters();
@@ -1365,6 +1674,7 @@
 
   task automatic test_cfg_reset();
     logic [31:0] data;
+    logic [31:0] status;
     logic [1:0] response;
     int cycles;
     for (int s = 0; s < 4; s++)
@@ -1404,6 +1714,35 @@
     staging[0].color0 = 32'hC0FF_EE01;
     check_slot_registers(0);
 
+    // third pulse with the fan queue full, which it leaves full, and a
+    // STATUS read and a refused COMMIT offered as it ends
+    for (int s = 0; s < 4; s++)
+      program_slot(s, random_paint());
+    u_pix.force_low = 1;
+    for (int i = 0; i < 50; i++)
+      send_block_path(i % 4);
+    wait_cycles(400);
+    if (fan_valid !== 1'b1 || fan_ready !== 1'b0)
+      fail("fan link not held back behind the stalled pixel link");
+    reg_read(REG_STATUS, status);
+    if (status[2] !== 1'b1)
+      fail($sformatf("STATUS %08h with the fan queue full: want full", status));
+    cfg_reset_pulse(10);
+    repeat (2) @(posedge cfg_clk);
+    fork
+      reg_read(REG_STATUS, status);
+      commit_slot(1, 4'b1110);
+    join
+    if (status[2] !== 1'b1)
+      fail($sformatf("STATUS %08h after a configuration reset with the fan queue full: want full", status));
+    stage_slot(1, random_paint());
+    commit_slot(1, 4'b0000);
+    check_slot_registers(1);
+    commit_slot(1, 4'b0001);
+    check_slot_registers(1);
+    u_pix.force_low = 0;
+    drain();
+
     for (int s = 0; s < 4; s++)
       program_slot(s, random_paint());
     for (int i = 0; i < 4; i++)
