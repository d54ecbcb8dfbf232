// Cycles from a fan accepted into an empty unit to the cycle in which its
// first block leaves S2 in every bank, read at the banks' S1 valid
`timescale 1ns / 1ps

module latency_tb;

  `include "pfu_ports.svh"

  sutri_pfu dut (.*);

  localparam int LIMIT = 15;
  localparam int TRIALS = 12;
  localparam int HALVES = 32 / sutri_pkg::BANK_LANES;

  // S1 of each bank, and the write port of each count macro
  logic       bank_valid [4];
  logic [6:0] bank_block [4];
  logic [3:0] bank_write [4];
  logic [6:0] bank_address [4][4];

  `define BANK_PROBES(bank) \
    assign bank_valid[bank] = dut.u_bank``bank.s1_valid; \
    assign bank_block[bank] = dut.u_bank``bank.s1_block; \
    assign bank_write[bank] = {dut.u_bank``bank.g_macro[3].u_sram.u_macro.wen_in, \
                               dut.u_bank``bank.g_macro[2].u_sram.u_macro.wen_in, \
                               dut.u_bank``bank.g_macro[1].u_sram.u_macro.wen_in, \
                               dut.u_bank``bank.g_macro[0].u_sram.u_macro.wen_in}; \
    assign bank_address[bank] = '{dut.u_bank``bank.g_macro[0].u_sram.u_macro.waddr_in, \
                                  dut.u_bank``bank.g_macro[1].u_sram.u_macro.waddr_in, \
                                  dut.u_bank``bank.g_macro[2].u_sram.u_macro.waddr_in, \
                                  dut.u_bank``bank.g_macro[3].u_sram.u_macro.waddr_in};
  `BANK_PROBES(0)
  `BANK_PROBES(1)
  `BANK_PROBES(2)
  `BANK_PROBES(3)

  // rising edges since time 0
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // A fan of nonzero area inside one tile, in 1/16 pixel, that is the end of
  // no path, so that it walks its blocks and opens no cover pass.
  function automatic logic [127:0] random_fan();
    logic [127:0] word;
    longint tile_x;
    longint tile_y;
    longint x [3];
    longint y [3];
    longint area;
    tile_x = $urandom_range(0, 63);
    tile_y = $urandom_range(0, 63);
    do begin
      for (int v = 0; v < 3; v++) begin
        x[v] = 1024 * tile_x + $urandom_range(0, 1023);
        y[v] = 1024 * tile_y + $urandom_range(0, 1023);
      end
      area = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
    end while (area == 0);
    word = '0;
    for (int v = 0; v < 3; v++) begin
      word[32 * v +: 16] = 16'(x[v]);
      word[32 * v + 16 +: 16] = 16'(y[v]);
    end
    word[96] = $urandom_range(0, 1);
    word[114:109] = 6'(tile_x);
    word[120:115] = 6'(tile_y);
    return word;
  endfunction

  // The fan (0, 32), (64, 0), (64, 32) pixels in tile (3, 5), whose blocks
  // 0 to 6 cover no sample
  function automatic logic [127:0] late_cover_fan();
    logic [127:0] word = '0;
    word[15:0] = 16'(3 * 1024);
    word[31:16] = 16'(5 * 1024 + 512);
    word[47:32] = 16'(4 * 1024);
    word[63:48] = 16'(5 * 1024);
    word[79:64] = 16'(4 * 1024);
    word[95:80] = 16'(5 * 1024 + 512);
    word[114:109] = 6'd3;
    word[120:115] = 6'd5;
    return word;
  endfunction

  initial begin
    int seed;
    int errors;
    int worst;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    worst = 0;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int trial = 0; trial <= TRIALS; trial++) begin
      bit         late_cover = trial == TRIALS;
      longint     accepted;
      int         halves_seen [4];
      logic [6:0] first_word [4];
      longint     half_left [4][2];
      longint     left [4];
      longint     first_write [4];
      bit         late_write [4];
      int         latest;
      int         latest_write;
      int         quiet;
      int         waited;
      bit         done;

      // empty unit: banks cleared, queue and pipeline drained
      quiet = 0;
      waited = 0;
      while (quiet < 20 || fan_ready !== 1'b1) begin
        @(negedge clk);
        quiet = {bank_valid[0], bank_valid[1], bank_valid[2], bank_valid[3]} === 4'b0 &&
                (bank_write[0] | bank_write[1] | bank_write[2] | bank_write[3]) === 4'b0 ? quiet + 1 : 0;
        waited++;
        if (waited == 2000) begin
          $error("trial %0d: the unit is not idle after 2000 cycles", trial);
          $finish;
        end
      end

      // Inputs and S1 valid are read at the falling edge, and the transfer
      // or the end of the stage comes at the next rising edge.
      fan_data = late_cover ? late_cover_fan() : random_fan();
      fan_valid = 1'b1;
      while (fan_ready !== 1'b1) @(negedge clk);
      accepted = edge_count + 1;
      @(negedge clk);
      fan_valid = 1'b0;

      // The first block leaves S2 one edge after its last half leaves S1. A
      // write of its word must come at the edge where its half leaves S2.
      halves_seen = '{default: 0};
      left = '{default: 0};
      first_write = '{default: 0};
      late_write = '{default: 0};
      done = 0;
      while (!done && edge_count < accepted + 60) begin
        done = 1;
        for (int bank = 0; bank < 4; bank++) begin
          if ($isunknown({bank_valid[bank], bank_write[bank]})) begin
            $display("trial %0d: bank %0d has an unknown S1 valid or write enable", trial, bank);
            errors++;
          end
          for (int m = 0; m < 4; m++) begin
            int half = HALVES == 2 && m >= 2 ? 1 : 0;
            if (bank_write[bank][m] !== 1'b1) continue;
            if (first_write[bank] == 0) first_write[bank] = edge_count + 1;
            if (halves_seen[bank] > half && bank_address[bank][m] == first_word[bank] &&
                edge_count + 1 != half_left[bank][half] && !late_write[bank]) begin
              $display("trial %0d: bank %0d wrote the first block's word in macro %0d %0d cycles after the fan was accepted, not when it left S2 at %0d",
                       trial, bank, m, int'(edge_count + 1 - accepted), int'(half_left[bank][half] - accepted));
              late_write[bank] = 1;
              errors++;
            end
          end
          if (bank_valid[bank] === 1'b1 && halves_seen[bank] < HALVES) begin
            if (halves_seen[bank] == 0) first_word[bank] = bank_block[bank];
            half_left[bank][halves_seen[bank]] = edge_count + 2;
            halves_seen[bank]++;
            if (halves_seen[bank] == HALVES) left[bank] = edge_count + 2;
          end
          if (halves_seen[bank] < HALVES || edge_count < left[bank] + 8 || (late_cover && first_write[bank] == 0))
            done = 0;
        end
        @(negedge clk);
      end

      latest = 0;
      latest_write = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (halves_seen[bank] < HALVES) begin
          $display("trial %0d: bank %0d took no block into S1 within 60 cycles", trial, bank);
          errors++;
        end else if (int'(left[bank] - accepted) > latest) begin
          latest = int'(left[bank] - accepted);
        end
        if (first_write[bank] != 0 && int'(first_write[bank] - accepted) > latest_write)
          latest_write = int'(first_write[bank] - accepted);
      end
      if (halves_seen[0] == HALVES && halves_seen[1] == HALVES && halves_seen[2] == HALVES &&
          halves_seen[3] == HALVES) begin
        $display("trial %0d%s: first block left S2 in every bank %0d cycles after the fan was accepted%s",
                 trial, late_cover ? " (fan (0, 32), (64, 0), (64, 32))" : "", latest,
                 late_cover ? $sformatf(", first write in every bank at %0d", latest_write) : "");
        if (left[0] != left[1] || left[0] != left[2] || left[0] != left[3]) begin
          $display("trial %0d: the first block left S2 in different cycles", trial);
          errors++;
        end
        if (latest > LIMIT) errors++;
        if (latest > worst) worst = latest;
      end
    end

    $display("FIGURE fan_to_write_cycles %0d", worst);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $error("LATENCY FAIL: %0d errors, limit %0d cycles", errors, LIMIT);
    end
    $finish;
  end

endmodule
