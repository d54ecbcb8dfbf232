--- a/tb/sutri_tb.sv
+++ b/tb/sutri_tb.sv
@@ -412,6 +412,90 @@
       fail("write response from before the configuration reset was sent");
   end
 
+  // Handshakes against the reset pins
+
+  // The sweeps move each reset pin between the edges of its clock, and the
+  // pin is sampled at the rising edges. The link is taken at the falling
+  // edge of clk before each of them, because under Verilator a monitor can
+  // see the master lower a valid at the edge of its own handshake. A valid
+  // raised after that falling edge cannot meet a ready at the next edge,
+  // since a ready follows a valid seen one edge earlier. A handshake at the
+  // second edge after the first that sees the pin low falls in the reset.
+  bit sweep_check_on = 0;
+  logic [1:0] core_pin_seen = 2'b11;
+  logic [1:0] cfg_pin_seen = 2'b11;
+  logic fan_offer_before;
+  logic fan_taken_before;
+  logic write_taken_before;
+  logic read_taken_before;
+  logic bvalid_before;
+  logic rvalid_before;
+  longint core_edge = 0;
+  longint core_fall_edge = -1;
+  longint core_rise_edge = -1;
+  longint fan_offered_edge = -1;
+  longint fan_handshake_edge = -1;
+  longint cfg_edge = 0;
+  longint cfg_fall_edge = -1;
+  longint write_offered_edge = -1;
+  longint write_handshake_edge = -1;
+  bit write_answer_due = 0;
+  bit read_answer_due = 0;
+  int sweep_critical = 0;
+  int sweep_lost = 0;
+  int sweep_held = 0;
+
+  always @(negedge clk) begin
+    fan_offer_before = fan_valid;
+    fan_taken_before = fan_valid & fan_ready;
+    write_taken_before = s_axi_awvalid & s_axi_awready & s_axi_wvalid & s_axi_wready;
+    read_taken_before = s_axi_arvalid & s_axi_arready;
+    bvalid_before = s_axi_bvalid;
+    rvalid_before = s_axi_rvalid;
+  end
+
+  always @(posedge clk) begin
+    if (sweep_check_on) begin
+      core_edge++;
+      if (rst_n === 1'b0 && core_pin_seen[0] === 1'b1)
+        core_fall_edge = core_edge;
+      if (rst_n === 1'b1 && core_pin_seen[0] === 1'b0)
+        core_rise_edge = core_edge;
+      if (fan_offer_before === 1'b1 && fan_offered_edge < 0)
+        fan_offered_edge = core_edge;
+      if (fan_taken_before === 1'b1) begin
+        fan_handshake_edge = core_edge;
+        if (core_pin_seen[1] === 1'b0)
+          fail($sformatf("fan taken at clk edge %0d of a core reset, with the core in reset",
+                         core_edge - core_fall_edge + 1));
+      end
+    end
+    core_pin_seen = {core_pin_seen[0], rst_n};
+  end
+
+  always @(posedge cfg_clk) begin
+    if (sweep_check_on) begin
+      cfg_edge++;
+      if (cfg_rst_n === 1'b0 && cfg_pin_seen[0] === 1'b1)
+        cfg_fall_edge = cfg_edge;
+      if (write_answer_due && bvalid_before !== 1'b1)
+        fail("AXI write taken without bvalid in the next cycle");
+      if (read_answer_due && rvalid_before !== 1'b1)
+        fail("AXI read taken without rvalid in the next cycle");
+      write_answer_due = write_taken_before === 1'b1;
+      read_answer_due = read_taken_before === 1'b1;
+      if (write_answer_due)
+        write_handshake_edge = cfg_edge;
+      if (write_answer_due && cfg_pin_seen[1] === 1'b0)
+        fail($sformatf("AXI write taken at cfg_clk edge %0d of a configuration reset, with the registers in reset",
+                       cfg_edge - cfg_fall_edge + 1));
+      if (read_answer_due && cfg_pin_seen[1] === 1'b0)
+        fail($sformatf("AXI read taken at cfg_clk edge %0d of a configuration reset, with the registers in reset",
+                       cfg_edge - cfg_fall_edge + 1));
+    end
+    cfg_pin_seen = {cfg_pin_seen[0], cfg_rst_n};
+  end
+
   // Compositor bus, three cycles through both resets
 
   logic [543:0] cmp_history [$];
@@ -1646,6 +1730,92 @@
     u_pix.force_low = 0;
     drain();
     check_counters();
+    core_reset_sweep();
+  endtask
+
+  // Fan offered around a core reset
+
+  // rst_n falls at an odd sixteenth of the clk period after an edge, and the
+  // fan is pushed offset clk periods after the pin, so the driver raises
+  // fan_valid at the next edge. A fan taken up to the second edge that sees
+  // the pin low is lost with the reset. Any later fan must wait for
+  // fan_ready after the banks clear, and be counted.
+  task automatic fan_through_core_reset(input int phase, input int offset);
+    real period = 2.0 * half_period;
+    real pin_delay = 4.0 * period + (2 * phase + 1) * period / 16.0;
+    string name = $sformatf("rst_n at %0d/16 of clk, fan offset %0d", 2 * phase + 1, offset);
+    fan_list fans;
+    bit [127:0] word;
+    bit lost;
+    int waited = 0;
+    int tile_x = random.range(0, 63);
+    int tile_y = random.range(0, 63);
+    longint left = 1024 * tile_x + 128 * random.range(0, 7);
+    longint top = 1024 * tile_y + 64 * random.range(0, 15);
+
+    fans.push_back(make_fan(left + 2, top + 2, left + 125, top + 9, left + 7, top + 61, 0));
+    close_path(fans, tile_x, tile_y, 0, random.range(0, 3), next_tag);
+    next_tag++;
+    word = fans[0].word();
+    fan_offered_edge = -1;
+    fan_handshake_edge = -1;
+
+    @(posedge clk);
+    fork
+      begin
+        #(pin_delay);
+        rst_n <= 0;
+        #(6.0 * period);
+        rst_n <= 1;
+      end
+      begin
+        #(pin_delay + offset * period);
+        u_fan.push(word);
+      end
+    join
+    while (!core_ready_seen)
+      @(posedge clk);
+
+    lost = fan_handshake_edge >= 0 && fan_handshake_edge <= core_fall_edge + 1;
+    if (!lost) begin
+      while ((u_fan.backlog() > 0 || fan_valid) && waited < 8) begin
+        @(posedge clk);
+        waited++;
+      end
+      if (u_fan.backlog() > 0 || fan_valid)
+        fail($sformatf("fan held through a core reset (%s) not taken when fan_ready rose", name));
+      else if (fan_handshake_edge < core_rise_edge + 2)
+        fail($sformatf("fan held through a core reset (%s) taken before the reset ended", name));
+    end
+    if (fan_offered_edge == core_fall_edge + 2)
+      sweep_critical++;
+    if (lost)
+      sweep_lost++;
+    else
+      sweep_held++;
+    wait_cycles(4);
+    reg_expect(REG_FAN_COUNT, lost ? 0 : 1, $sformatf("FAN_COUNT after a core reset (%s)", name));
+  endtask
+
+  // every phase of rst_n against clk, the fan from three cycles before the
+  // pin to four after it
+  task automatic core_reset_sweep();
+    u_fan.gap_percent = 0;
+    sweep_critical = 0;
+    sweep_lost = 0;
+    sweep_held = 0;
+    sweep_check_on = 1;
+    for (int phase = 0; phase < 8; phase++)
+      for (int offset = -3; offset <= 4; offset++)
+        fan_through_core_reset(phase, offset);
+    sweep_check_on = 0;
+    if (sweep_critical < 8)
+      fail($sformatf("fan first offered between edges 2 and 3 of a core reset in %0d of 8 phases",
+                     sweep_critical));
+    $display("fans offered around a core reset: %0d lost with it, %0d taken after it",
+             sweep_lost, sweep_held);
+    drain();
+    check_counters();
   endtask
 
   task automatic send_block_path(input int slot);
@@ -1749,6 +1919,91 @@
       send_random_path(i);
     drain();
     check_counters();
+    cfg_reset_sweep();
+  endtask
+
+  // AXI requests offered around a configuration reset
+
+  // cfg_rst_n falls at an odd sixteenth of the clk period after a cfg_clk
+  // edge, and a write and a read are raised offset cfg_clk periods after
+  // the pin. A request taken up to the second edge that sees the pin low is
+  // answered before the reset acts, and a write taken then is cleared by
+  // it. Any later request must wait for the end of the reset.
+  task automatic axi_through_cfg_reset(input int phase, input int offset);
+    real cfg_period = 4.0 * half_period;
+    real pin_delay = 4.0 * cfg_period + (2 * phase + 1) * half_period / 8.0;
+    string name = $sformatf("cfg_rst_n at %0d/16 of clk after cfg_clk, valid offset %0d",
+                            2 * phase + 1, offset);
+    int slot = random.range(0, 3);
+    logic [11:0] address = REG_SLOT + 12'(32 * slot + 8);
+    logic [31:0] value = random.next();
+    logic [31:0] data;
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+    write_handshake_edge = -1;
+
+    @(posedge cfg_clk);
+    fork
+      begin
+        #(pin_delay);
+        cfg_rst_n <= 0;
+        for (int s = 0; s < 4; s++) begin
+          sutri_paint blank = new();
+          board.commit_issued(s, blank);
+          staging[s] = blank;
+        end
+        #(5.0 * cfg_period);
+        cfg_rst_n <= 1;
+        for (int s = 0; s < 4; s++)
+          board.commit_done(s);
+      end
+      begin
+        #(pin_delay + offset * cfg_period);
+        // the next edge is the first to see the valids
+        write_offered_edge = cfg_edge + 1;
+        fork
+          u_axi.write(address, value, 4'hF, write_response);
+          u_axi.read(REG_ID, data, read_response);
+        join
+      end
+    join
+    if (write_response !== OKAY || read_response !== OKAY || data !== ID_VALUE)
+      fail($sformatf("write and read held through a configuration reset (%s) answered %b and %b, read %08h",
+                     name, write_response, read_response, data));
+    if (write_offered_edge == cfg_fall_edge + 1)
+      sweep_critical++;
+
+    // read back after the reset
+    if (write_handshake_edge > cfg_fall_edge + 1) begin
+      staging[slot].color1 = value;
+      sweep_held++;
+    end else begin
+      sweep_lost++;
+    end
+    reg_expect(address, staging[slot].color1, $sformatf("staging slot %0d word 2 (%s)", slot, name));
+  endtask
+
+  // every phase of cfg_rst_n against cfg_clk, the valids from three cycles
+  // before the pin to four after it
+  task automatic cfg_reset_sweep();
+    int saved_timeout = u_axi.timeout;
+    u_axi.timeout = 40;
+    sweep_critical = 0;
+    sweep_lost = 0;
+    sweep_held = 0;
+    sweep_check_on = 1;
+    for (int phase = 0; phase < 16; phase++)
+      for (int offset = -3; offset <= 4; offset++)
+        axi_through_cfg_reset(phase, offset);
+    sweep_check_on = 0;
+    u_axi.timeout = saved_timeout;
+    if (sweep_critical < 16)
+      fail($sformatf("valids raised between edges 1 and 2 of a configuration reset in %0d of 16 phases",
+                     sweep_critical));
+    $display("writes offered around a configuration reset: %0d cleared by it, %0d taken after it",
+             sweep_lost, sweep_held);
+    for (int s = 0; s < 4; s++)
+      check_slot_registers(s);
   endtask
 
   // Paths with no block, and a path sent for several tiles
