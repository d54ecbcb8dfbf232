// Scan shift through every chain of a netlist, at the 10 ns shift period
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int LONGEST = 512;
  localparam int COMPARED = 128;
  localparam int CYCLES = LONGEST + COMPARED;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // the netlist, with scan_en and test_mode at 1 and every other input at 0
  scan_level dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // shift
  // New bits go in at the falling edge and scan_out is read just before it,
  // so a chain of n flops shows a bit n samples after it was sent.
  initial begin
    int seed;
    int failures;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    scan_in = '0;
    failures = 0;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
      end
      sent[cycle] = scan_in;
    end

    // Each chain must repeat its input at exactly one delay, inverted or not,
    // over at least COMPARED samples.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int found;
      int length;
      int inverted;
      found = 0;
      length = 0;
      inverted = 0;
      for (int delay = 1; delay <= LONGEST; delay++) begin
        for (int flip = 0; flip < 2; flip++) begin
          bit same;
          same = 1'b1;
          for (int cycle = delay; cycle < CYCLES; cycle++) begin
            if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ flip[0])) begin
              same = 1'b0;
              break;
            end
          end
          if (same) begin
            found++;
            length = delay;
            inverted = flip;
          end
        end
      end
      if (found == 1) begin
        $display("chain %0d length %0d inverted %0d", chain, length, inverted);
      end else begin
        $display("chain %0d no shift found (%0d matching delays)", chain, found);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d chains", failures);
    end
    $finish;
  end

endmodule
