diff -ruN a/tb/sutri_tb.sv b/tb/sutri_tb.sv
--- a/tb/sutri_tb.sv
+++ b/tb/sutri_tb.sv
@@ -1874,6 +1874,388 @@
     check_counters();
   endtask
 
+  // Row accesses of the count macros
+
+  // Thin fans on the samples of one bank in the block whose top-left corner
+  // is (left, top). A row sliver stays within 2/16 pixel of its sample row
+  // and a column sliver within 2/16 pixel of its sample column, where no
+  // other bank has a sample, and both stay inside the block.
+  function automatic sutri_fan row_sliver(longint left, longint top, int bank, int row,
+                                          int first, int last, bit sign = 0);
+    longint y = top + 16 * row + SAMPLE_Y[bank];
+    longint x0 = left + 16 * first + SAMPLE_X[bank];
+    longint x1 = left + 16 * last + SAMPLE_X[bank];
+    return make_fan(x0 - 1, y - 2, x1 + 1, y, x0 - 1, y + 1, sign);
+  endfunction
+
+  function automatic sutri_fan column_sliver(longint left, longint top, int bank, int column,
+                                             int first, int last, bit sign = 0);
+    longint x = left + 16 * column + SAMPLE_X[bank];
+    longint y0 = top + 16 * first + SAMPLE_Y[bank];
+    longint y1 = top + 16 * last + SAMPLE_Y[bank];
+    return make_fan(x - 2, y0 - 1, x + 1, y0 - 1, x, y1 + 1, sign);
+  endfunction
+
+  // upper-left or lower-right half of a block
+  function automatic sutri_fan block_half(longint left, longint top, bit lower, bit sign = 0);
+    if (lower)
+      return make_fan(left + 127, top + 63, left + 127, top, left, top + 63, sign);
+    return make_fan(left, top, left + 127, top, left, top + 63, sign);
+  endfunction
+
+  function automatic longint block_left(int tile_x, int block);
+    return 1024 * longint'(tile_x) + 128 * (block % 8);
+  endfunction
+
+  function automatic longint block_top(int tile_y, int block);
+    return 1024 * longint'(tile_y) + 64 * (block / 8);
+  endfunction
+
+  // lanes of one block that a fan covers in each bank, from a model of its own
+  function automatic void fan_lanes(input sutri_fan fan, input int tile_x, input int tile_y,
+                                    input int block, output bit [31:0] lanes [4]);
+    sutri_model alone = new();
+    fan.tile_x = 6'(tile_x);
+    fan.tile_y = 6'(tile_y);
+    void'(alone.stencil(fan));
+    for (int bank = 0; bank < bank_count; bank++)
+      for (int lane = 0; lane < lane_count; lane++)
+        lanes[bank][lane] = alone.counts[bank][block][lane] != 0;
+  endfunction
+
+  function automatic bit [3:0] lane_rows(bit [31:0] lanes);
+    bit [3:0] rows;
+    for (int row = 0; row < row_count; row++)
+      rows[row] = lanes[8 * row +: 8] != 0;
+    return rows;
+  endfunction
+
+  // A fan that misses its case fails the run, which would otherwise pass
+  // without the case. With alone set, no other bank may have a sample inside.
+  function automatic void expect_lanes(sutri_fan fan, int tile_x, int tile_y, int block, int bank,
+                                       bit [31:0] want, bit alone, string name);
+    bit [31:0] lanes [4];
+    fan_lanes(fan, tile_x, tile_y, block, lanes);
+    if (lanes[bank] != want)
+      fail($sformatf("%s covers lanes %08h of bank %0d in block %0d, want %08h",
+                     name, lanes[bank], bank, block, want));
+    for (int other = 0; other < bank_count; other++)
+      if (alone && other != bank && lanes[other] != 0)
+        fail($sformatf("%s also covers lanes %08h of bank %0d", name, lanes[other], other));
+  endfunction
+
+  function automatic bit [31:0] row_lanes(int row, int first, int last);
+    bit [31:0] lanes = 0;
+    for (int column = first; column <= last; column++)
+      lanes[8 * row + column] = 1;
+    return lanes;
+  endfunction
+
+  // Every paint is opaque, so that a pixel's data gives its number of samples.
+  task automatic rows_paints();
+    program_slot(0, make_paint(0, 32'hFF30_90E0));
+    program_slot(1, make_paint(1, 32'hFF00_40FF, 32'hFFFF_C000, 32'sd30000, -32'sd20000, 32'sd65536 * 60));
+    program_slot(2, make_paint(0, 32'hFFFF_FFFF));
+    program_slot(3, make_paint(1, 32'hFFE0_1080, 32'hFF10_F020, -32'sd25000, 32'sd40000, 32'sd65536 * 90));
+  endtask
+
+  // The specification's example of row accesses: X uses rows 0 and 1, Y row
+  // 2 and Z rows 0 and 2 of one bank. The two fans on the next word go
+  // first, so that every row of the forward register holds another word.
+  task automatic row_example(input int bank, input bit even_odd);
+    int tile_x = random.range(0, 63);
+    int tile_y = random.range(0, 63);
+    int block = 8 * random.range(0, 15) + random.range(0, 6);
+    longint left = block_left(tile_x, block);
+    longint top = block_top(tile_y, block);
+    longint x4 = left + 64 + SAMPLE_X[bank];
+    longint x5 = left + 80 + SAMPLE_X[bank];
+    longint y0 = top + SAMPLE_Y[bank];
+    longint y2 = top + 32 + SAMPLE_Y[bank];
+    bit [31:0] upper [4];
+    bit [31:0] lower [4];
+    fan_list fans;
+    fans.push_back(block_half(left + 128, top, 0));
+    fans.push_back(block_half(left + 128, top, 1));
+    fans.push_back(column_sliver(left, top, bank, 5, 0, 1));
+    fans.push_back(row_sliver(left, top, bank, 2, 4, 4));
+    // thin wedge from above lane 5's sample to below lane 20's
+    fans.push_back(make_fan(x5 + 1, y0 - 2, x4, y2 + 5, x4 - 4, y2 + 3, 0));
+
+    fan_lanes(fans[0], tile_x, tile_y, block + 1, upper);
+    fan_lanes(fans[1], tile_x, tile_y, block + 1, lower);
+    for (int b = 0; b < bank_count; b++)
+      if (lane_rows(upper[b] | lower[b]) != 4'hF)
+        fail($sformatf("the fans on block %0d leave rows %b of bank %0d unwritten", block + 1,
+                       ~lane_rows(upper[b] | lower[b]), b));
+    expect_lanes(fans[2], tile_x, tile_y, block, bank, 32'h0000_2020, 1, "X");
+    expect_lanes(fans[3], tile_x, tile_y, block, bank, 32'h0010_0000, 1, "Y");
+    expect_lanes(fans[4], tile_x, tile_y, block, bank, 32'h0010_0020, 0, "Z");
+    send_path(fans, tile_x, tile_y, even_odd, bank, next_tag);
+    next_tag++;
+  endtask
+
+  // cover block behind a block that uses one row of one bank
+  task automatic cover_after_skip(input int bank, input int row);
+    int tile_x = random.range(0, 63);
+    int tile_y = random.range(0, 63);
+    int block = 8 * random.range(0, 15) + random.range(0, 6);
+    longint left = block_left(tile_x, block);
+    longint top = block_top(tile_y, block);
+    int first = random.range(0, 7);
+    int last = random.range(first, 7);
+    fan_list fans;
+    fans.push_back(block_half(left, top, 0));
+    fans.push_back(block_half(left + 128, top, 0));
+    fans.push_back(block_half(left + 128, top, 1));
+    fans.push_back(row_sliver(left, top, bank, row, first, last, random.chance(30)));
+    expect_lanes(fans[3], tile_x, tile_y, block, bank, row_lanes(row, first, last), 1,
+                 "the block before the cover pass");
+    send_path(fans, tile_x, tile_y, random.chance(50), random.range(0, 3), next_tag);
+    next_tag++;
+  endtask
+
+  // One-block fans on three words, mostly on the word of the fan before.
+  // The end fan is a row sliver on the first block of the box.
+  function automatic fan_list row_traffic(int tile_x, int tile_y, int count);
+    int base = 8 * random.range(0, 14) + random.range(0, 6);
+    int words [3] = '{base, base + 1, base + 8};
+    int block = base;
+    int first;
+    fan_list fans;
+    for (int i = 0; i < count; i++) begin
+      longint left;
+      longint top;
+      int bank = random.range(0, 3);
+      bit sign = random.chance(25);
+      if (!random.chance(70))
+        block = words[random.range(0, 2)];
+      left = block_left(tile_x, block);
+      top = block_top(tile_y, block);
+      first = random.range(0, 7);
+      case (random.range(0, 9))
+        0, 1, 2, 3:
+          fans.push_back(row_sliver(left, top, bank, random.range(0, 3), first,
+                                    random.range(first, 7), sign));
+        4, 5: begin
+          first = random.range(0, 3);
+          fans.push_back(column_sliver(left, top, bank, random.range(0, 7), first,
+                                       random.range(first, 3), sign));
+        end
+        6:
+          fans.push_back(row_sliver(left, top, bank, random.range(0, 3), first, first, sign));
+        7:
+          fans.push_back(block_half(left, top, random.chance(50), sign));
+        default:
+          fans.push_back(fan_in_blocks(tile_x, tile_y, block % 8, block / 8, 1));
+      endcase
+    end
+    first = random.range(0, 7);
+    fans.push_back(row_sliver(block_left(tile_x, base), block_top(tile_y, base), random.range(0, 3),
+                              random.range(0, 3), first, random.range(first, 7)));
+    return fans;
+  endfunction
+
+  task automatic send_row_traffic(input int count);
+    int tile_x = random.range(0, 63);
+    int tile_y = random.range(0, 63);
+    send_path(row_traffic(tile_x, tile_y, count), tile_x, tile_y, random.chance(50),
+              random.range(0, 3), next_tag);
+    next_tag++;
+  endtask
+
+  // first and last lane of every row of one bank, each alone in its row
+  task automatic row_ends(input int bank);
+    int tile_x = random.range(0, 63);
+    int tile_y = random.range(0, 63);
+    int block = 8 * random.range(0, 15) + random.range(0, 6);
+    longint left = block_left(tile_x, block);
+    longint top = block_top(tile_y, block);
+    fan_list fans;
+    for (int row = 0; row < 4; row++)
+      for (int column = 0; column < 8; column += 7) begin
+        fans.push_back(row_sliver(left, top, bank, row, column, column));
+        expect_lanes(fans[$], tile_x, tile_y, block, bank, row_lanes(row, column, column), 1,
+                     $sformatf("the sample of row %0d column %0d", row, column));
+      end
+    for (int column = 0; column < 8; column += 7) begin
+      fans.push_back(column_sliver(left + 128, top, bank, column, 0, 3));
+      expect_lanes(fans[$], tile_x, tile_y, block + 1, bank, 32'h0101_0101 << column, 1,
+                   $sformatf("column %0d", column));
+    end
+    send_path(fans, tile_x, tile_y, random.chance(50), bank, next_tag);
+    next_tag++;
+  endtask
+
+  task automatic test_rows();
+    fan_list fans;
+    bit [31:0] lanes [4];
+    int tile_x;
+    int tile_y;
+    longint left;
+    longint top;
+    longint beats_before;
+    longint wedge_x [4][3] = '{'{120, 120, 640}, '{904, 904, 384}, '{120, 120, 640}, '{904, 904, 384}};
+    longint wedge_y [4][3] = '{'{0, 320, 320}, '{0, 320, 320}, '{1024, 704, 704}, '{1024, 704, 704}};
+
+    rows_paints();
+    u_pix.ready_percent = 100;
+    u_fan.gap_percent = 0;
+
+    // skipped rows on one word, and cover blocks behind them
+    for (int bank = 0; bank < 4; bank++)
+      for (int even_odd = 0; even_odd < 2; even_odd++) begin
+        row_example(bank, even_odd[0]);
+        drain();
+      end
+    for (int bank = 0; bank < 4; bank++) begin
+      cover_after_skip(bank, random.range(0, 3));
+      drain();
+    end
+
+    // mixed row traffic
+    for (int i = 0; i < 4; i++)
+      send_row_traffic(40);
+    drain();
+
+    // first and last lanes
+    for (int bank = 0; bank < 4; bank++)
+      row_ends(bank);
+
+    // wedges of finding G2 (Sutri-PFU design review)
+    for (int wedge = 0; wedge < 4; wedge++) begin
+      tile_x = random.range(0, 62);
+      tile_y = random.range(0, 62);
+      left = 1024 * tile_x;
+      top = 1024 * tile_y;
+      fans.delete();
+      fans.push_back(make_fan(left + wedge_x[wedge][0], top + wedge_y[wedge][0],
+                              left + wedge_x[wedge][1], top + wedge_y[wedge][1],
+                              left + wedge_x[wedge][2], top + wedge_y[wedge][2], 0));
+      if (wedge == 0) begin
+        fan_lanes(fans[0], tile_x, tile_y, 0, lanes);
+        if (lanes[1][7:0] !== 8'h80)
+          fail($sformatf("the wedge covers lanes %02h of row 0 in bank 1, want lane 7 alone",
+                         lanes[1][7:0]));
+      end
+      send_path(fans, tile_x, tile_y, 0, wedge, next_tag);
+      next_tag++;
+    end
+    drain();
+
+    // fan of finding G3, alone and ahead of thin fans on its empty blocks
+    for (int round = 0; round < 2; round++) begin
+      tile_x = random.range(0, 62);
+      tile_y = random.range(0, 63);
+      left = 1024 * tile_x;
+      top = 1024 * tile_y;
+      fans.delete();
+      fans.push_back(make_fan(left, top + 512, left + 1024, top, left + 1024, top + 512, round[0]));
+      for (int block = 0; block < 7; block++) begin
+        fan_lanes(fans[0], tile_x, tile_y, block, lanes);
+        if ({lanes[0], lanes[1], lanes[2], lanes[3]} != 0)
+          fail($sformatf("the fan of finding G3 covers samples of block %0d", block));
+      end
+      if (round == 1)
+        for (int block = 0; block < 7; block++)
+          fans.push_back(row_sliver(left + 128 * block, top, block % 4, block % 4, 0, block));
+      send_path(fans, tile_x, tile_y, round[0], 2, next_tag);
+      next_tag++;
+      drain();
+    end
+    check_counters();
+
+    // core reset in mid-traffic
+    // The paths sent during the reset wait on the link, and the first fan
+    // must be taken in the first cycle of fan_ready.
+    u_pix.ready_percent = 60;
+    send_row_traffic(30);
+    tile_x = random.range(0, 63);
+    tile_y = random.range(0, 63);
+    full_tile(tile_x, tile_y, 1024 * tile_x + 5, 1024 * tile_y + 3, 1024 * tile_x + 1019,
+              1024 * tile_y + 1021, 1, 0);
+    send_row_traffic(30);
+    beats_before = beats_taken;
+    while (beats_taken < beats_before + 40)
+      @(posedge clk);
+    @(posedge clk);
+    rst_n <= 0;
+    wait_cycles(4);
+    for (int i = 0; i < 2; i++)
+      send_row_traffic(30);
+    wait_cycles(8);
+    @(posedge clk);
+    rst_n <= 1;
+    while (!core_ready_seen)
+      @(posedge clk);
+    wait_cycles(1);
+    if (!first_ready_offered || fans_taken == 0)
+      fail("no fan was taken in the first cycle with fan_ready up after the core reset");
+    drain();
+    check_counters();
+
+    // configuration reset in mid-traffic
+    // The reset leaves every paint at 0, so the slots are written again
+    // before more traffic.
+    send_row_traffic(30);
+    full_tile(tile_x, tile_y, 1024 * tile_x + 5, 1024 * tile_y + 3, 1024 * tile_x + 1019,
+              1024 * tile_y + 1021, 3, 1);
+    send_row_traffic(30);
+    beats_before = beats_taken;
+    while (beats_taken < beats_before + 40)
+      @(posedge clk);
+    cfg_reset_pulse(10);
+    repeat (3) @(posedge cfg_clk);
+    reg_write(REG_SLOT + 12'h004, 32'hFF5A_3C96);
+    staging[0].color0 = 32'hFF5A_3C96;
+    check_slot_registers(0);
+    drain();
+    rows_paints();
+    for (int i = 0; i < 2; i++)
+      send_row_traffic(30);
+    drain();
+    check_counters();
+
+    // tile clear
+    // A fan without an end leaves 1 in every count of the banks before the
+    // core reset. The path sent during the reset adds one to every sample
+    // of a tile and takes it away again, so only its thin fans may show.
+    tile_x = random.range(1, 61);
+    tile_y = random.range(1, 61);
+    left = 1024 * tile_x;
+    top = 1024 * tile_y;
+    u_pix.ready_percent = 100;
+    fans.delete();
+    fans.push_back(make_fan(left - 16, top - 16, left + 2100, top - 16, left - 16, top + 2100, 0));
+    close_path(fans, tile_x, tile_y, 0, 0, next_tag);
+    fans[0].last = 0;
+    u_fan.push(fans[0].word());
+    wait_fans_taken();
+    wait_cycles(128 * 32 / sutri_pkg::BANK_LANES + 60);
+    @(posedge clk);
+    rst_n <= 0;
+    wait_cycles(4);
+    fans.delete();
+    for (int bank = 0; bank < 4; bank++)
+      fans.push_back(row_sliver(left + 896, top + 960, bank, 3 - bank, 7 - 2 * bank, 7));
+    fans.push_back(make_fan(left - 16, top - 16, left + 2100, top - 16, left - 16, top + 2100, 0));
+    fans.push_back(make_fan(left - 16, top - 16, left + 2100, top - 16, left - 16, top + 2100, 1));
+    for (int bank = 0; bank < 4; bank++)
+      fans.push_back(row_sliver(left, top, bank, bank, 0, 2 * bank));
+    send_path(fans, tile_x, tile_y, 0, 2, next_tag);
+    next_tag++;
+    wait_cycles(8);
+    @(posedge clk);
+    rst_n <= 1;
+    while (!core_ready_seen)
+      @(posedge clk);
+    wait_cycles(1);
+    if (!first_ready_offered || fans_taken == 0)
+      fail("no fan was taken in the first cycle with fan_ready up after the clear");
+    drain();
+    check_counters();
+  endtask
+
   // Start-up and test selection
 
   initial begin
@@ -1913,6 +2295,7 @@
       "cfg_reset": test_cfg_reset();
       "empty_path": test_empty_path();
       "gradient": test_gradient();
+      "rows": test_rows();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     $display("test %s finished at cycle %0d", test_name, cycle);
