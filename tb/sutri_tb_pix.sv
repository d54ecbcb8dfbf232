// pix_ready source of the testbench: a ready rate and scripted stalls
`timescale 1ns/1ps
module sutri_tb_pix (
  input  logic clk,
  output logic pix_ready
);
  import sutri_tb_pkg::*;

  int ready_percent = 100;
  int stall_left = 0;
  bit force_low = 0;
  sutri_random random;

  initial begin
    int seed;
    pix_ready = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed * 11 + 5);
  end

  task automatic stall(input int cycles);
    stall_left = cycles;
  endtask

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      pix_ready <= 0;
    end else if (force_low) begin
      pix_ready <= 0;
    end else begin
      pix_ready <= random.chance(ready_percent);
    end
  end

endmodule
