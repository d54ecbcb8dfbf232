// Cycles from a fan accepted into an empty unit to the write of its first
// block in every bank, read at the count macros' write enables
`timescale 1ns / 1ps

module latency_tb;

  `include "pfu_ports.svh"

  sutri_pfu dut (.*);

  localparam int LIMIT = 15;
  localparam int TRIALS = 12;

  // write enables of the four macros of each bank
  logic [3:0] bank_write [4];

  `define BANK_WRITES(bank) \
    assign bank_write[bank] = {dut.u_bank``bank.g_macro[3].u_sram.u_macro.wen_in, \
                               dut.u_bank``bank.g_macro[2].u_sram.u_macro.wen_in, \
                               dut.u_bank``bank.g_macro[1].u_sram.u_macro.wen_in, \
                               dut.u_bank``bank.g_macro[0].u_sram.u_macro.wen_in};
  `BANK_WRITES(0)
  `BANK_WRITES(1)
  `BANK_WRITES(2)
  `BANK_WRITES(3)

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

    for (int trial = 0; trial < TRIALS; trial++) begin
      longint accepted;
      longint written [4];
      bit     done [4];
      logic [3:0] rows [4];
      int     latest;
      int     quiet;
      int     waited;

      // empty unit: banks cleared, queue and pipeline drained
      quiet = 0;
      waited = 0;
      while (quiet < 20 || fan_ready !== 1'b1) begin
        @(negedge clk);
        quiet = (bank_write[0] | bank_write[1] | bank_write[2] | bank_write[3]) === 4'b0 ? quiet + 1 : 0;
        waited++;
        if (waited == 2000) begin
          $error("trial %0d: the unit is not idle after 2000 cycles", trial);
          $finish;
        end
      end

      // Inputs and write enables are read at the falling edge, and the
      // transfer or write happens at the next rising edge.
      fan_data = random_fan();
      fan_valid = 1'b1;
      while (fan_ready !== 1'b1) @(negedge clk);
      accepted = edge_count + 1;
      @(negedge clk);
      fan_valid = 1'b0;

      // A block is written when all four of its rows are, which at 16 lanes
      // takes the bank two cycles.
      done = '{default: 0};
      rows = '{default: 4'b0};
      while (!(done[0] && done[1] && done[2] && done[3]) && edge_count < accepted + 60) begin
        for (int bank = 0; bank < 4; bank++) begin
          if ($isunknown(bank_write[bank])) begin
            $display("trial %0d: bank %0d has an unknown write enable", trial, bank);
            errors++;
          end else begin
            rows[bank] |= bank_write[bank];
          end
          if (!done[bank] && rows[bank] == 4'b1111) begin
            done[bank] = 1;
            written[bank] = edge_count + 1;
          end
        end
        @(negedge clk);
      end

      latest = 0;
      for (int bank = 0; bank < 4; bank++) begin
        if (!done[bank]) begin
          $display("trial %0d: bank %0d did not write all four rows within 60 cycles", trial, bank);
          errors++;
        end else if (int'(written[bank] - accepted) > latest) begin
          latest = int'(written[bank] - accepted);
        end
      end
      if (done[0] && done[1] && done[2] && done[3]) begin
        $display("trial %0d: first block written in every bank %0d cycles after the fan was accepted",
                 trial, latest);
        if (written[0] != written[1] || written[0] != written[2] || written[0] != written[3]) begin
          $display("trial %0d: the banks wrote in different cycles", trial);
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
