// Compositor bus through the top: out equals in of exactly three clk cycles before
`timescale 1ns / 1ps

module layer_pipe_tb;

  `include "pfu_ports.svh"

  sutri_pfu dut (.*);

  localparam int CYCLES = 200;

  logic [543:0] sent [$];
  int           errors = 0;
  int           compared = 0;
  logic [543:0] word_in;

  // A word goes in at a falling edge and is read back at the falling edge
  // three rising edges later.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= 3) begin
        logic [543:0] seen;
        seen = {cmp_out_side, cmp_out_data};
        compared++;
        if (seen !== sent[cycle - 3]) begin
          errors++;
          if (errors <= 5) $display("cycle %0d: out is not in of three cycles before", cycle);
        end
        if (seen === sent[cycle - 2] || seen === sent[cycle - 1] || (cycle >= 4 && seen === sent[cycle - 4])) begin
          errors++;
          $display("cycle %0d: out equals in of another cycle", cycle);
        end
      end

      // both resets asserted in the middle of the traffic
      rst_n = !(cycle >= 20 && cycle < 60) && cycle >= 4;
      cfg_rst_n = !(cycle >= 40 && cycle < 90) && cycle >= 4;
      for (int word = 0; word < 17; word++) begin
        word_in[32 * word +: 32] = $urandom;
      end
      {cmp_in_side, cmp_in_data} = word_in;
      sent.push_back(word_in);
    end

    $display("layer pipe: %0d cycles compared, %0d errors", compared, errors);
    if (errors == 0 && compared == CYCLES - 3) begin
      $display("PIPE PASS");
    end else begin
      $error("PIPE FAIL");
    end
    $finish;
  end

endmodule
