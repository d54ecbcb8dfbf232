// Row accesses of the gated register files: every rclk and wclk pulse of the
// bank and fan queue macros, cycle by cycle, against the row rule
`timescale 1ns / 1ps

module access_tb;
  import sutri_model_pkg::*;

  `include "pfu_ports.svh"

  sutri_pfu dut (.*);

  localparam int LANES = sutri_pkg::BANK_LANES;
  localparam int ROWS = LANES / 8;
  localparam int HALVES = 4 / ROWS;
  localparam int CLEAR_WORDS = 128;
  localparam longint CYCLE_LIMIT = 120000;

  // Bank probes
  logic        bank_reset_n [4];
  logic [1:0]  bank_id [4];
  logic        bank_bc_valid [4];
  logic        bank_bc_cover [4];
  logic [6:0]  bank_bc_block [4];
  logic [17:0] bank_bc_a [4][3];
  logic [17:0] bank_bc_b [4][3];
  logic [36:0] bank_bc_e [4][3];
  logic        bank_clearing [4];
  logic        read_clock [4][4];
  logic        write_clock [4][4];
  logic        read_enable [4][4];
  logic        write_enable [4][4];
  logic        forward_clock [4][ROWS];

  `define MACRO_PROBES(n, m) \
    assign read_clock[n][m] = dut.u_bank``n.g_macro[m].u_sram.u_macro.rclk; \
    assign write_clock[n][m] = dut.u_bank``n.g_macro[m].u_sram.u_macro.wclk; \
    assign read_enable[n][m] = dut.u_bank``n.g_macro[m].u_sram.u_macro.ren_in; \
    assign write_enable[n][m] = dut.u_bank``n.g_macro[m].u_sram.u_macro.wen_in;

  // The forward register's row clocks show its loads, one row at a time.
  `define BANK_PROBES(n) \
    assign bank_reset_n[n] = dut.u_bank``n.rst_n; \
    assign bank_id[n] = dut.u_bank``n.bank_id; \
    assign bank_bc_valid[n] = dut.u_bank``n.bc_valid; \
    assign bank_bc_cover[n] = dut.u_bank``n.bc_cover; \
    assign bank_bc_block[n] = dut.u_bank``n.bc_block; \
    assign bank_bc_a[n] = '{dut.u_bank``n.bc_a0, dut.u_bank``n.bc_a1, dut.u_bank``n.bc_a2}; \
    assign bank_bc_b[n] = '{dut.u_bank``n.bc_b0, dut.u_bank``n.bc_b1, dut.u_bank``n.bc_b2}; \
    assign bank_bc_e[n] = '{dut.u_bank``n.bc_e0, dut.u_bank``n.bc_e1, dut.u_bank``n.bc_e2}; \
    assign bank_clearing[n] = dut.u_bank``n.cov_clearing; \
    `MACRO_PROBES(n, 0) \
    `MACRO_PROBES(n, 1) \
    `MACRO_PROBES(n, 2) \
    `MACRO_PROBES(n, 3) \
    assign forward_clock[n][0] = dut.u_bank``n.g_forward[0].forward_clk; \
    assign forward_clock[n][1] = dut.u_bank``n.g_forward[1].forward_clk; \
    if (ROWS == 4) begin : g_upper_forward``n \
      assign forward_clock[n][ROWS - 2] = dut.u_bank``n.g_forward[2].forward_clk; \
      assign forward_clock[n][ROWS - 1] = dut.u_bank``n.g_forward[3].forward_clk; \
    end

  `BANK_PROBES(0)
  `BANK_PROBES(1)
  `BANK_PROBES(2)
  `BANK_PROBES(3)

  // Fan queue probes, low and high macro
  logic queue_reset_n;
  logic queue_entry_ready;
  logic queue_read_clock [2];
  logic queue_write_clock [2];
  logic queue_read_enable [2];
  logic queue_write_enable [2];

  assign queue_reset_n = dut.u_fan_queue.rst_n;
  assign queue_entry_ready = dut.u_fan_queue.entry_ready;
  assign queue_read_clock = '{dut.u_fan_queue.u_low.u_macro.rclk, dut.u_fan_queue.u_high.u_macro.rclk};
  assign queue_write_clock = '{dut.u_fan_queue.u_low.u_macro.wclk, dut.u_fan_queue.u_high.u_macro.wclk};
  assign queue_read_enable = '{dut.u_fan_queue.u_low.u_macro.ren_in, dut.u_fan_queue.u_high.u_macro.ren_in};
  assign queue_write_enable = '{dut.u_fan_queue.u_low.u_macro.wen_in, dut.u_fan_queue.u_high.u_macro.wen_in};

  // Pulse counters
  // Each counts the rising edges of one gated clock since the last falling
  // edge of clk, which are the pulses of the clk edge in between.
  int read_pulses [4][4];
  int write_pulses [4][4];
  int forward_pulses [4][ROWS];
  int queue_read_pulses [2];
  int queue_write_pulses [2];
  int unknown_pulses = 0;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_count
    for (genvar m = 0; m < 4; m++) begin : g_macro_count
      always @(posedge read_clock[bank][m]) begin
        if (read_clock[bank][m] === 1'b1) read_pulses[bank][m]++;
        else unknown_pulses++;
      end
      always @(posedge write_clock[bank][m]) begin
        if (write_clock[bank][m] === 1'b1) write_pulses[bank][m]++;
        else unknown_pulses++;
      end
    end
    for (genvar r = 0; r < ROWS; r++) begin : g_forward_count
      always @(posedge forward_clock[bank][r]) begin
        if (forward_clock[bank][r] === 1'b1) forward_pulses[bank][r]++;
        else unknown_pulses++;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_queue_count
    always @(posedge queue_read_clock[half]) begin
      if (queue_read_clock[half] === 1'b1) queue_read_pulses[half]++;
      else unknown_pulses++;
    end
    always @(posedge queue_write_clock[half]) begin
      if (queue_write_clock[half] === 1'b1) queue_write_pulses[half]++;
      else unknown_pulses++;
    end
  end

  // Run state
  int errors = 0;
  longint cycle = 0;
  bit burst = 0;
  bit monitor_on = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  // Reference of the lane tests
  // Lane 8 * row + column of bank k has its sample at
  // (16 * column + SAMPLE_X[k], 16 * row + SAMPLE_Y[k]) from the block origin.
  function automatic bit [31:0] covered_lanes(int bank);
    bit [31:0] lanes = '0;
    int id = int'(bank_id[bank]);
    for (int lane = 0; lane < 32; lane++) begin
      bit covered = 1;
      for (int k = 0; k < 3; k++) begin
        longint value = longint'($signed(bank_bc_e[bank][k])) +
                        longint'($signed(bank_bc_a[bank][k])) * longint'(16 * (lane % 8) + SAMPLE_X[id]) +
                        longint'($signed(bank_bc_b[bank][k])) * longint'(16 * (lane / 8) + SAMPLE_Y[id]);
        if (value < 0) covered = 0;
      end
      lanes[lane] = covered;
    end
    return lanes;
  endfunction

  // Fans taken, with the reference model's covered lanes of each block
  class fan_record;
    int        blocks [$];
    bit [31:0] lanes [4][128];
    bit        burst;
  endclass

  sutri_model reference = new();
  fan_record  waiting_fans [4][$];
  int         next_block [4];
  longint     fans_checked = 0;
  longint     blocks_checked = 0;

  // blocks of the fan's box in walk order, none for a fan of zero area
  function automatic void fan_box(bit [127:0] word, ref int blocks [$]);
    longint x [3];
    longint y [3];
    longint area;
    longint x_min;
    longint x_max;
    longint y_min;
    longint y_max;
    longint px_min;
    longint px_max;
    longint py_min;
    longint py_max;
    for (int v = 0; v < 3; v++) begin
      x[v] = longint'(word[32 * v +: 16]) - 1024 * longint'(word[114:109]);
      y[v] = longint'(word[32 * v + 16 +: 16]) - 1024 * longint'(word[120:115]);
    end
    area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
    if (area == 0) return;
    x_min = x[0];
    x_max = x[0];
    y_min = y[0];
    y_max = y[0];
    for (int v = 1; v < 3; v++) begin
      if (x[v] < x_min) x_min = x[v];
      if (x[v] > x_max) x_max = x[v];
      if (y[v] < y_min) y_min = y[v];
      if (y[v] > y_max) y_max = y[v];
    end
    px_min = x_min >>> 4;
    px_max = x_max >>> 4;
    py_min = y_min >>> 4;
    py_max = y_max >>> 4;
    if (px_max < 0 || py_max < 0 || px_min > 63 || py_min > 63) return;
    if (px_min < 0) px_min = 0;
    if (py_min < 0) py_min = 0;
    if (px_max > 63) px_max = 63;
    if (py_max > 63) py_max = 63;
    for (longint by = py_min / 4; by <= py_max / 4; by++)
      for (longint bx = px_min / 8; bx <= px_max / 8; bx++)
        blocks.push_back(int'(8 * by + bx));
  endfunction

  function automatic void fan_taken(bit [127:0] word);
    sutri_fan  fan = new();
    fan_record record = new();
    int        walked;
    fan.decode(word);
    walked = reference.stencil(fan);
    fan_box(word, record.blocks);
    if (walked != record.blocks.size())
      fail($sformatf("the model walks %0d blocks of fan %032h, its box holds %0d", walked, word,
                     record.blocks.size()));
    foreach (record.blocks[i]) begin
      for (int bank = 0; bank < 4; bank++) begin
        for (int lane = 0; lane < 32; lane++) begin
          record.lanes[bank][record.blocks[i]][lane] = reference.counts[bank][record.blocks[i]][lane] != 0;
          reference.counts[bank][record.blocks[i]][lane] = 0;
        end
      end
    end
    record.burst = burst;
    if (record.blocks.size() > 0)
      for (int bank = 0; bank < 4; bank++)
        waiting_fans[bank].push_back(record);
  endfunction

  function automatic void flush_fans(int bank);
    waiting_fans[bank].delete();
    next_block[bank] = 0;
  endfunction

  // A stencil block must be the next block of the oldest fan, with the
  // model's lanes at this bank's sample. Returns whether it is a burst block.
  function automatic bit match_block(int bank, int block, bit [31:0] lanes);
    fan_record record;
    int id = int'(bank_id[bank]);
    if (waiting_fans[bank].size() == 0) begin
      fail($sformatf("bank %0d: stencil block %0d with no fan left to walk", bank, block));
      return 0;
    end
    record = waiting_fans[bank][0];
    if (block != record.blocks[next_block[bank]])
      fail($sformatf("bank %0d: stencil block %0d, the fan's next block is %0d", bank, block,
                     record.blocks[next_block[bank]]));
    else if (lanes != record.lanes[id][block])
      fail($sformatf("bank %0d: block %0d covers lanes %08h from the broadcast, the model %08h",
                     bank, block, lanes, record.lanes[id][block]));
    if (bank == 0) blocks_checked++;
    next_block[bank]++;
    if (next_block[bank] == record.blocks.size()) begin
      void'(waiting_fans[bank].pop_front());
      next_block[bank] = 0;
      if (bank == 0) fans_checked++;
    end
    return record.burst;
  endfunction

  // Bank pipeline reference
  typedef struct packed {
    logic        valid;
    logic        is_cover;
    logic        clear;
    logic        burst;
    logic [6:0]  word;
    logic        upper;
    logic [3:0]  rows;
    logic [31:0] lanes;
  } slot_t;

  localparam slot_t EMPTY = '0;

  slot_t    s1 [4];
  slot_t    s2 [4];
  slot_t    s3 [4];
  slot_t    ahead [4][2];
  bit       bank_known [4];
  bit       clear_active [4];
  int       clear_index [4];
  int       clears_done [4];
  bit       final_clear_write [4];
  logic     clearing_before [4];

  // expected pulses at the next rising edge
  bit       bank_checked [4];
  bit       bank_in_reset [4];
  bit [3:0] want_read [4];
  bit [3:0] want_write [4];
  bit [3:0] want_forward [4];

  // totals
  longint reads_expected = 0;
  longint reads_seen = 0;
  longint writes_expected = 0;
  longint writes_seen = 0;
  longint reset_pulses = 0;
  longint forwarded_rows = 0;
  longint stencil_rows [2] = '{0, 0};
  longint stencil_rows_used [2] = '{0, 0};
  longint forward_from_stencil = 0;
  longint forward_into_cover = 0;
  longint forward_from_cover = 0;
  longint skipped_between = 0;
  longint stencil_unused = 0;
  longint dropped_blocks = 0;
  bit     lone_lane [4][32];

  function automatic bit [3:0] half_rows(bit upper);
    if (HALVES == 1) return 4'b1111;
    return upper ? 4'b1100 : 4'b0011;
  endfunction

  function automatic bit [3:0] covered_rows(bit [31:0] lanes);
    bit [3:0] rows;
    for (int r = 0; r < 4; r++) rows[r] = |lanes[8 * r +: 8];
    return rows;
  endfunction

  // A row of S1 is forwarded when S2 writes that macro at the same word.
  function automatic bit [3:0] forwarded(int bank);
    if (!s1[bank].valid || !s2[bank].valid || s1[bank].word != s2[bank].word) return '0;
    return s1[bank].rows & s2[bank].rows;
  endfunction

  function automatic int count_ones(bit [3:0] value);
    return int'(value[0]) + int'(value[1]) + int'(value[2]) + int'(value[3]);
  endfunction

  function automatic void block_statistics(int bank, bit [3:0] forward);
    slot_t block = s1[bank];
    if (!block.is_cover) begin
      stencil_rows[block.burst] += ROWS;
      stencil_rows_used[block.burst] += count_ones(block.rows);
      if (block.rows == '0) stencil_unused++;
      for (int r = 0; r < 4; r++) begin
        bit [7:0] row_lanes = block.lanes[8 * r +: 8];
        if (block.rows[r] && $countones(row_lanes) == 1)
          for (int col = 0; col < 8; col++)
            if (row_lanes[col]) lone_lane[int'(bank_id[bank])][8 * r + col] = 1;
      end
    end
    forwarded_rows += count_ones(forward);
    if (forward != '0) begin
      if (block.is_cover && !s2[bank].is_cover && !s2[bank].clear) forward_into_cover++;
      if (!block.is_cover && s2[bank].is_cover) forward_from_cover++;
      if (!block.is_cover && !s2[bank].is_cover && !s2[bank].clear) forward_from_stencil++;
    end
    // a row last written two cycles ago, skipped by the block in between
    if (HALVES == 1 && s2[bank].valid && s3[bank].valid && s2[bank].word == block.word &&
        s3[bank].word == block.word && (block.rows & ~s2[bank].rows & s3[bank].rows) != '0)
      skipped_between++;
  endfunction

  function automatic void step_bank(int bank);
    logic  reset_n = bank_reset_n[bank];
    bit [3:0] forward;
    slot_t entry;

    if (reset_n !== 1'b1) begin
      bank_known[bank] = reset_n === 1'b0;
      bank_checked[bank] = bank_known[bank];
      bank_in_reset[bank] = 1;
      want_read[bank] = '1;
      want_write[bank] = '1;
      want_forward[bank] = '1;
      s1[bank] = EMPTY;
      s2[bank] = EMPTY;
      s3[bank] = EMPTY;
      ahead[bank] = '{EMPTY, EMPTY};
      clear_active[bank] = 1;
      clear_index[bank] = 0;
      final_clear_write[bank] = 0;
      flush_fans(bank);
      return;
    end

    // pulses at the end of this cycle
    forward = forwarded(bank);
    bank_checked[bank] = bank_known[bank];
    bank_in_reset[bank] = 0;
    want_read[bank] = s1[bank].valid ? s1[bank].rows & ~forward : '0;
    want_write[bank] = s2[bank].valid ? s2[bank].rows : '0;
    want_forward[bank] = '0;
    for (int r = 0; r < ROWS; r++)
      want_forward[bank][r] = want_write[bank][r] | (HALVES == 2 && want_write[bank][(r + ROWS) % 4]);
    final_clear_write[bank] = s2[bank].clear && s2[bank].word == 7'(CLEAR_WORDS - 1);
    if (HALVES == 2 && forward != '0)
      fail($sformatf("bank %0d: the reference forwards rows %b at 16 lanes", bank, forward));
    if (s1[bank].valid) block_statistics(bank, forward);

    // Every word is cleared once after a core reset, one a cycle, and the
    // first clear write is taken at the second edge after the reset ends.
    s3[bank] = s2[bank];
    if (s1[bank].valid) begin
      s2[bank] = s1[bank];
      if (clear_active[bank]) fail($sformatf("bank %0d: a block in S1 while the bank clears", bank));
    end else if (clear_active[bank]) begin
      s2[bank] = EMPTY;
      s2[bank].valid = 1;
      s2[bank].clear = 1;
      s2[bank].word = 7'(clear_index[bank]);
      s2[bank].rows = 4'b1111;
      clear_index[bank]++;
      if (clear_index[bank] == CLEAR_WORDS) begin
        clear_active[bank] = 0;
        clears_done[bank]++;
      end
    end else begin
      s2[bank] = EMPTY;
    end
    s1[bank] = ahead[bank][0];
    ahead[bank][0] = ahead[bank][1];
    ahead[bank][1] = EMPTY;

    // broadcast of this cycle: S0 next cycle, S1 the cycle after
    if (bank_bc_valid[bank] === 1'b1) begin
      if ($isunknown({bank_bc_cover[bank], bank_bc_block[bank], bank_bc_a[bank][0], bank_bc_a[bank][1],
                      bank_bc_a[bank][2], bank_bc_b[bank][0], bank_bc_b[bank][1], bank_bc_b[bank][2],
                      bank_bc_e[bank][0], bank_bc_e[bank][1], bank_bc_e[bank][2]}))
        fail($sformatf("bank %0d: broadcast with unknown bits", bank));
      entry = EMPTY;
      entry.valid = 1;
      entry.is_cover = bank_bc_cover[bank];
      entry.word = bank_bc_block[bank];
      entry.lanes = covered_lanes(bank);
      if (!entry.is_cover) entry.burst = match_block(bank, int'(entry.word), entry.lanes);
      if (clear_active[bank]) begin
        dropped_blocks++;
        fail($sformatf("bank %0d: broadcast of block %0d while the bank clears", bank, entry.word));
      end else begin
        for (int h = 0; h < HALVES; h++) begin
          entry.upper = h == 1;
          entry.rows = half_rows(entry.upper) & (entry.is_cover ? 4'b1111 : covered_rows(entry.lanes));
          if (ahead[bank][h].valid)
            fail($sformatf("bank %0d: broadcast of block %0d before the bank took the last one", bank,
                           entry.word));
          ahead[bank][h] = entry;
        end
      end
    end else if (bank_bc_valid[bank] !== 1'b0) begin
      fail($sformatf("bank %0d: bc_valid is %b", bank, bank_bc_valid[bank]));
    end
  endfunction

  // cov_clearing falls at the edge of the last clear write
  function automatic void check_clearing(int bank);
    if (!bank_known[bank] || bank_reset_n[bank] !== 1'b1) return;
    if (clearing_before[bank] === 1'b1 && bank_clearing[bank] === 1'b0 && !final_clear_write[bank])
      fail($sformatf("bank %0d: cov_clearing fell before the last clear write", bank));
    if (clearing_before[bank] === 1'b1 && bank_clearing[bank] === 1'b1 && final_clear_write[bank])
      fail($sformatf("bank %0d: cov_clearing still 1 after the last clear write", bank));
  endfunction

  // Fan queue reference
  // Both macros are written on a push, the cycle after a fan is taken, and
  // read on a pop, when a word is held and the output is free or taken.
  bit  queue_known = 0;
  bit  queue_checked = 0;
  bit  queue_in_reset = 0;
  int  queue_stored = 0;
  bit  queue_output_valid = 0;
  bit  queue_input_valid = 0;
  bit  queue_want_read = 0;
  bit  queue_want_write = 0;
  longint queue_reads = 0;
  longint queue_writes = 0;
  longint queue_lost = 0;
  longint fans_pushed = 0;

  function automatic void step_queue();
    bit pop;
    if (queue_reset_n !== 1'b1) begin
      // words written and not yet read are lost in a core reset
      if (queue_known && !queue_in_reset) queue_lost += 2 * queue_stored;
      queue_known = queue_reset_n === 1'b0;
      queue_checked = queue_known;
      queue_in_reset = 1;
      queue_want_read = 1;
      queue_want_write = 1;
      queue_stored = 0;
      queue_output_valid = 0;
      queue_input_valid = 0;
      for (int bank = 0; bank < 4; bank++) flush_fans(bank);
      return;
    end
    if ($isunknown(queue_entry_ready)) fail("fan queue entry_ready unknown");
    pop = queue_stored > 0 && (!queue_output_valid || queue_entry_ready === 1'b1);
    queue_checked = queue_known;
    queue_in_reset = 0;
    queue_want_read = pop;
    queue_want_write = queue_input_valid;
    queue_stored += int'(queue_input_valid) - int'(pop);
    queue_output_valid = pop || (queue_output_valid && queue_entry_ready !== 1'b1);
    queue_input_valid = fan_valid === 1'b1 && fan_ready === 1'b1;
    if (queue_input_valid) begin
      fans_pushed++;
      fan_taken(fan_data);
    end
  endfunction

  // Pulse checks
  // Pulses of the last rising edge against the expectation formed in the
  // cycle before it. Enables are compared outside reset only, because the
  // first cycle of a reset still carries the enables of the cycle before.
  function automatic void check_bank_pulses(int bank);
    for (int m = 0; m < 4; m++) begin
      int want_r = int'(want_read[bank][m]);
      int want_w = int'(want_write[bank][m]);
      if (read_pulses[bank][m] != want_r)
        fail($sformatf("bank %0d macro %0d: %0d rclk pulses, want %0d%s", bank, m, read_pulses[bank][m],
                       want_r, bank_in_reset[bank] ? " (reset)" : ""));
      if (write_pulses[bank][m] != want_w)
        fail($sformatf("bank %0d macro %0d: %0d wclk pulses, want %0d%s", bank, m, write_pulses[bank][m],
                       want_w, bank_in_reset[bank] ? " (reset)" : ""));
      if (bank_in_reset[bank]) begin
        reset_pulses += read_pulses[bank][m] + write_pulses[bank][m];
      end else begin
        reads_expected += want_r;
        writes_expected += want_w;
        reads_seen += read_pulses[bank][m];
        writes_seen += write_pulses[bank][m];
      end
    end
    for (int r = 0; r < ROWS; r++)
      if (forward_pulses[bank][r] != int'(want_forward[bank][r]))
        fail($sformatf("bank %0d forward row %0d: %0d clock pulses, want %0d", bank, r, forward_pulses[bank][r],
                       want_forward[bank][r]));
  endfunction

  function automatic void check_bank_enables(int bank);
    for (int m = 0; m < 4; m++) begin
      if (read_enable[bank][m] !== want_read[bank][m])
        fail($sformatf("bank %0d macro %0d: ren_in %b, want %b", bank, m, read_enable[bank][m],
                       want_read[bank][m]));
      if (write_enable[bank][m] !== want_write[bank][m])
        fail($sformatf("bank %0d macro %0d: wen_in %b, want %b", bank, m, write_enable[bank][m],
                       want_write[bank][m]));
    end
  endfunction

  function automatic void check_queue_pulses();
    for (int half = 0; half < 2; half++) begin
      if (queue_read_pulses[half] != int'(queue_want_read))
        fail($sformatf("fan queue macro %0d: %0d rclk pulses, want %0d", half, queue_read_pulses[half],
                       queue_want_read));
      if (queue_write_pulses[half] != int'(queue_want_write))
        fail($sformatf("fan queue macro %0d: %0d wclk pulses, want %0d", half, queue_write_pulses[half],
                       queue_want_write));
      if (!queue_in_reset) begin
        queue_reads += queue_read_pulses[half];
        queue_writes += queue_write_pulses[half];
      end
    end
  endfunction

  function automatic void check_queue_enables();
    for (int half = 0; half < 2; half++)
      if (queue_read_enable[half] !== queue_want_read || queue_write_enable[half] !== queue_want_write)
        fail($sformatf("fan queue macro %0d: ren_in %b wen_in %b, want %b %b", half, queue_read_enable[half],
                       queue_write_enable[half], queue_want_read, queue_want_write));
  endfunction

  function automatic void clear_pulses();
    for (int bank = 0; bank < 4; bank++) begin
      for (int m = 0; m < 4; m++) begin
        read_pulses[bank][m] = 0;
        write_pulses[bank][m] = 0;
      end
      for (int r = 0; r < ROWS; r++) forward_pulses[bank][r] = 0;
    end
    queue_read_pulses = '{0, 0};
    queue_write_pulses = '{0, 0};
  endfunction

  // Monitor
  bit all_checked = 0;

  // Inputs change just after a rising edge, so at the falling edge every
  // value of the cycle is settled.
  always @(negedge clk) begin
    if (monitor_on) begin
      if (unknown_pulses > 0 && all_checked)
        fail($sformatf("%0d gated clock edges to or from an unknown value", unknown_pulses));
      unknown_pulses = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (bank_checked[bank]) check_bank_pulses(bank);
        check_clearing(bank);
      end
      if (queue_checked) check_queue_pulses();
      clear_pulses();

      for (int bank = 0; bank < 4; bank++) begin
        clearing_before[bank] = bank_clearing[bank];
        step_bank(bank);
        if (bank_checked[bank] && !bank_in_reset[bank]) check_bank_enables(bank);
      end
      step_queue();
      if (queue_checked && !queue_in_reset) check_queue_enables();
      all_checked = queue_checked && bank_checked[0] && bank_checked[1] && bank_checked[2] && bank_checked[3];
    end
    cycle++;
    if (cycle == CYCLE_LIMIT) begin
      $error("ACCESS FAIL: still running after %0d cycles", cycle);
      $finish;
    end
  end

  // Fan link driver
  bit [127:0] pending [$];
  int gap_percent = 0;
  int stall_percent = 0;

  always @(posedge clk) begin
    bit taken;
    taken = fan_valid === 1'b1 && fan_ready === 1'b1;
    if (taken) void'(pending.pop_front());
    if (fan_valid && !taken) begin
      fan_valid <= 1'b1;
    end else if (pending.size() > 0 && $urandom_range(0, 99) >= gap_percent) begin
      fan_valid <= 1'b1;
      fan_data <= pending[0];
    end else begin
      fan_valid <= 1'b0;
      fan_data <= {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    pix_ready <= $urandom_range(0, 99) >= stall_percent;
  end

  // Stimulus
  typedef longint point_t [2];

  function automatic bit [15:0] coordinate(longint value);
    if (value < 0) return 16'h0000;
    if (value > 65535) return 16'hFFFF;
    return 16'(value);
  endfunction

  // A triangle in 1/16 pixel from the tile origin
  function automatic bit [127:0] triangle(int tile_x, int tile_y, point_t p0, point_t p1, point_t p2,
                                          bit sign = 0, bit last = 0, bit even_odd = 0);
    bit [127:0] word = '0;
    point_t corners [3] = '{p0, p1, p2};
    for (int v = 0; v < 3; v++) begin
      word[32 * v +: 16] = coordinate(1024 * longint'(tile_x) + corners[v][0]);
      word[32 * v + 16 +: 16] = coordinate(1024 * longint'(tile_y) + corners[v][1]);
    end
    word[96] = sign;
    word[97] = last;
    word[98] = even_odd;
    word[100:99] = 2'($urandom());
    word[108:101] = 8'($urandom());
    word[114:109] = 6'(tile_x);
    word[120:115] = 6'(tile_y);
    return word;
  endfunction

  function automatic point_t sample_point(int bank, int bx, int by, int lane);
    return '{128 * bx + 16 * (lane % 8) + SAMPLE_X[bank], 64 * by + 16 * (lane / 8) + SAMPLE_Y[bank]};
  endfunction

  // A thin triangle whose centre line runs from p to q, which must lie on
  // the line through p with direction step. The base stands one step
  // before p with half-width side, and the apex lies tip beyond q, so both
  // points lie strictly inside.
  function automatic bit [127:0] sliver(int tile_x, int tile_y, point_t p, point_t q, point_t step,
                                        point_t side, point_t tip, bit last = 0);
    point_t base = '{p[0] - step[0], p[1] - step[1]};
    return triangle(tile_x, tile_y, '{base[0] + side[0], base[1] + side[1]},
                    '{base[0] - side[0], base[1] - side[1]}, '{q[0] + tip[0], q[1] + tip[1]},
                    $urandom_range(0, 1), last);
  endfunction

  function automatic bit [127:0] lane_fan(int tile_x, int tile_y, int bank, int bx, int by, int lane,
                                          bit last = 0);
    point_t p = sample_point(bank, bx, by, lane);
    return sliver(tile_x, tile_y, p, p, '{0, 2}, '{1, 0}, '{0, 1}, last);
  endfunction

  // The model checks each directed fan: one block, and exactly the lanes
  // meant at the bank's sample.
  sutri_model scratch = new();

  function automatic void expect_lanes(bit [127:0] word, int bank, int block, bit [31:0] want, string name);
    sutri_fan fan = new();
    int walked;
    bit [31:0] lanes = '0;
    fan.decode(word);
    walked = scratch.stencil(fan);
    for (int lane = 0; lane < 32; lane++) lanes[lane] = scratch.counts[bank][block][lane] != 0;
    scratch.reset();
    if (walked != 1 || lanes != want)
      fail($sformatf("stimulus %s: %0d blocks and lanes %08h in bank %0d, meant 1 block and %08h", name,
                     walked, lanes, bank, want));
  endfunction

  task automatic wait_idle();
    int quiet = 0;
    int waited = 0;
    while (quiet < 64) begin
      @(negedge clk);
      waited++;
      if (pending.size() == 0 && fan_valid !== 1'b1 && bank_bc_valid[0] !== 1'b1 && pix_valid !== 1'b1 &&
          queue_stored == 0 && !queue_output_valid && !queue_input_valid)
        quiet++;
      else
        quiet = 0;
      if (waited == 40000) begin
        $error("ACCESS FAIL: the unit is not idle after 40000 cycles, %0d fans waiting", pending.size());
        $finish;
      end
    end
  endtask

  task automatic wait_fan_ready();
    int waited = 0;
    while (fan_ready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited == 1000) begin
        $error("ACCESS FAIL: fan_ready not 1 within 1000 cycles");
        $finish;
      end
    end
  endtask

  // Blocks X, Y and Z on one word in consecutive cycles, X on two rows, Y
  // on the row below them, Z on X's first row and Y's row, then a cover
  // block right after Z and a stencil block right after the cover block.
  // Bank 0 takes rows 1 to 3 so that its triangles stay inside the block.
  task automatic test_rows();
    int tile_x = 2;
    int tile_y = 3;
    for (int bank = 0; bank < 4; bank++) begin
      int bx = 1 + bank;
      int by = 2 + bank;
      int block = 8 * by + bx;
      int first = bank == 0 ? 1 : 0;
      bit [127:0] x_fan;
      bit [127:0] y_fan;
      bit [127:0] z_fan;
      bit [127:0] w_fan;
      bit [127:0] end_fan;
      x_fan = sliver(tile_x, tile_y, sample_point(bank, bx, by, 8 * first + 5),
                     sample_point(bank, bx, by, 8 * (first + 1) + 5), '{0, 2}, '{2, 0}, '{0, 1});
      y_fan = lane_fan(tile_x, tile_y, bank, bx, by, 8 * (first + 2) + 4);
      z_fan = sliver(tile_x, tile_y, sample_point(bank, bx, by, 8 * first + 2),
                     sample_point(bank, bx, by, 8 * (first + 2) + 3), '{1, 2}, '{2, -1}, '{1, 2}, 1);
      w_fan = lane_fan(tile_x, tile_y, bank, bx, by, 8 * ((first + 3) % 4));
      end_fan = lane_fan(tile_x, tile_y, bank, bx, by, 8 * first + 7, 1);
      expect_lanes(x_fan, bank, block, 32'(1) << (8 * first + 5) | 32'(1) << (8 * first + 13), "X");
      expect_lanes(y_fan, bank, block, 32'(1) << (8 * first + 20), "Y");
      expect_lanes(z_fan, bank, block, 32'(1) << (8 * first + 2) | 32'(1) << (8 * first + 19), "Z");
      expect_lanes(w_fan, bank, block, 32'(1) << (8 * ((first + 3) % 4)), "W");
      pending.push_back(x_fan);
      pending.push_back(y_fan);
      pending.push_back(z_fan);
      pending.push_back(w_fan);
      pending.push_back(end_fan);
      wait_idle();
    end
  endtask

  // One fan for each lane of each bank alone, then thin fans down the
  // first and the last column of three blocks.
  task automatic test_lanes();
    int tile_x = 4;
    int tile_y = 1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < 32; lane++) begin
        int bx = lane % 8;
        int by = 4 * bank + lane / 8;
        bit [127:0] word = lane_fan(tile_x, tile_y, bank, bx, by, lane, lane == 31);
        expect_lanes(word, bank, 8 * by + bx, 32'(1) << lane, $sformatf("lane %0d", lane));
        pending.push_back(word);
      end
      for (int column = 0; column < 8; column += 7) begin
        int bx = 2 + bank;
        int by = 3 * bank;
        pending.push_back(sliver(tile_x, tile_y + 1, sample_point(bank, bx, by, column),
                                 sample_point(bank, bx, by + 2, 24 + column), '{0, 2}, '{1, 0}, '{0, 1},
                                 column == 7));
      end
    end
    wait_idle();
  endtask

  // Blocks 0 to 6 of this fan cover no sample in any bank.
  task automatic test_late_cover();
    pending.push_back(triangle(6, 9, '{0, 512}, '{1024, 0}, '{1024, 512}, 0, 1));
    wait_idle();
  endtask

  // random polygon around a point, fanned from its first corner
  task automatic random_path(int tile_x, int tile_y);
    longint xs [$];
    longint ys [$];
    int corners = $urandom_range(3, 9);
    int pick = $urandom_range(0, 9);
    int radius = pick < 3 ? $urandom_range(4, 48) : pick < 7 ? $urandom_range(48, 320) : $urandom_range(320, 1400);
    longint center_x = longint'($urandom_range(0, 1344)) - 160;
    longint center_y = longint'($urandom_range(0, 1344)) - 160;
    bit even_odd = $urandom_range(0, 1);
    for (int i = 0; i < corners; i++) begin
      xs.push_back(center_x + longint'($urandom_range(0, 2 * radius)) - radius);
      ys.push_back(center_y + longint'($urandom_range(0, 2 * radius)) - radius);
    end
    for (int i = 1; i + 1 < corners; i++)
      pending.push_back(triangle(tile_x, tile_y, '{xs[0], ys[0]}, '{xs[i], ys[i]}, '{xs[i + 1], ys[i + 1]},
                                 $urandom_range(0, 1), i + 2 == corners, even_odd));
  endtask

  task automatic test_mix(int paths);
    for (int round = 0; round < paths / 8; round++) begin
      gap_percent = $urandom_range(0, 50);
      stall_percent = $urandom_range(0, 60);
      for (int i = 0; i < 8; i++) random_path($urandom_range(0, 62), $urandom_range(0, 63));
      while (pending.size() > 0) @(negedge clk);
      stall_percent = 0;
      wait_idle();
    end
    gap_percent = 0;
  endtask

  // A core reset with fans queued, blocks in the banks and beats leaving,
  // and a fan offered in the first cycle of fan_ready after it
  task automatic test_core_reset();
    bit [127:0] first_fan;
    for (int i = 0; i < 6; i++) random_path($urandom_range(0, 62), $urandom_range(0, 63));
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    first_fan = triangle(7, 7, '{100, 40}, '{700, 90}, '{300, 400}, 0, 1);
    while (pending.size() > 1) void'(pending.pop_back());
    pending.push_back(first_fan);
    rst_n = 1'b1;
    wait_fan_ready();
    if (fan_valid !== 1'b1) fail("no fan offered when fan_ready rose after the core reset");
    wait_idle();
  endtask

  // Workload-like burst: fans of 5 x 5 blocks, kept queued
  task automatic test_burst(int fans);
    burst = 1;
    for (int i = 0; i < fans; i++) begin
      longint origin_x = 128 * $urandom_range(0, 3);
      longint origin_y = 64 * $urandom_range(0, 11);
      point_t corners [3];
      bit sign;
      corners[0][0] = origin_x + $urandom_range(0, 127);
      corners[0][1] = origin_y + $urandom_range(0, 63);
      corners[1][0] = origin_x + $urandom_range(512, 639);
      corners[1][1] = origin_y + $urandom_range(0, 63);
      corners[2][0] = origin_x + $urandom_range(0, 639);
      corners[2][1] = origin_y + $urandom_range(256, 319);
      sign = $urandom_range(0, 99) < 30;
      pending.push_back(triangle(5, 7, corners[0], corners[1], corners[2], sign, i == fans - 1));
    end
    while (pending.size() > 0) @(negedge clk);
    burst = 0;
    wait_idle();
  endtask

  function automatic string percent(longint part, longint whole);
    if (whole == 0) return "none";
    return $sformatf("%0.1f", 100.0 * real'(part) / real'(whole));
  endfunction

  // Events that the directed phases must have produced
  function automatic void check_coverage();
    for (int bank = 0; bank < 4; bank++) begin
      if (clears_done[bank] != 2)
        fail($sformatf("bank %0d cleared %0d times, want 2 (power-up and core reset)", bank, clears_done[bank]));
      for (int lane = 0; lane < 32; lane++)
        if (!lone_lane[bank][lane]) fail($sformatf("bank %0d: lane %0d never alone in its row", bank, lane));
    end
    if (HALVES == 1) begin
      if (forward_from_stencil == 0) fail("no stencil row forwarded from a stencil block");
      if (forward_into_cover == 0) fail("no cover block took a row from a stencil block");
      if (forward_from_cover == 0) fail("no stencil block took a row from a cover block");
      if (skipped_between == 0) fail("no row read from the macro after the block between skipped it");
    end else if (forwarded_rows != 0) begin
      fail($sformatf("%0d rows forwarded at 16 lanes", forwarded_rows));
    end
    if (stencil_unused == 0) fail("no stencil block without a used row");
    if (dropped_blocks != 0) fail($sformatf("%0d broadcasts dropped", dropped_blocks));
    if (fans_checked == 0 || reads_seen == 0 || queue_reads == 0) fail("no traffic checked");
    for (int bank = 0; bank < 4; bank++)
      if (waiting_fans[bank].size() != 0)
        fail($sformatf("bank %0d: %0d fans never walked", bank, waiting_fans[bank].size()));
    if (queue_reads + queue_lost != queue_writes)
      fail($sformatf("fan queue: %0d reads and %0d lost in reset for %0d writes", queue_reads, queue_lost,
                     queue_writes));
  endfunction

  initial begin
    int seed;
    int mix_paths;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("paths=%d", mix_paths)) mix_paths = 48;
    $display("access check: %0d lanes, seed %0d", LANES, seed);

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_fan_ready();

    test_rows();
    test_lanes();
    test_late_cover();
    test_mix(mix_paths / 2);
    test_core_reset();
    test_mix(mix_paths / 2);
    test_burst(100);
    repeat (8) @(negedge clk);
    monitor_on = 0;

    check_coverage();
    $display("access check: %0d fans, %0d stencil blocks matched to the model in every bank, %0d cycles",
             fans_checked, blocks_checked, cycle);
    $display("access check: forwarded rows %0d (from stencil %0d, into cover %0d, from cover %0d), skipped between %0d",
             forwarded_rows, forward_from_stencil, forward_into_cover, forward_from_cover, skipped_between);
    $display("FIGURE access_bank_reads_expected %0d", reads_expected);
    $display("FIGURE access_bank_reads_seen %0d", reads_seen);
    $display("FIGURE access_bank_writes_expected %0d", writes_expected);
    $display("FIGURE access_bank_writes_seen %0d", writes_seen);
    $display("FIGURE access_queue_reads %0d", queue_reads);
    $display("FIGURE access_queue_writes %0d", queue_writes);
    $display("FIGURE access_reset_pulses %0d", reset_pulses);
    $display("FIGURE access_skipped_rows_mix_percent %s", percent(stencil_rows[0] - stencil_rows_used[0],
                                                                  stencil_rows[0]));
    $display("FIGURE access_skipped_rows_burst_percent %s", percent(stencil_rows[1] - stencil_rows_used[1],
                                                                    stencil_rows[1]));
    if (errors == 0) begin
      $display("ACCESS PASS");
    end else begin
      $error("ACCESS FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
