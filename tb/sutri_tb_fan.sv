// Fan link driver of the testbench
`timescale 1ns/1ps
module sutri_tb_fan (
  input  logic         clk,
  output logic         fan_valid,
  input  logic         fan_ready,
  output logic [127:0] fan_data
);
  import sutri_tb_pkg::*;

  bit [127:0] pending [$];
  int gap_percent = 0;
  bit hold = 0;
  sutri_random random;

  initial begin
    int seed;
    fan_valid = 0;
    fan_data = '0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random = new(seed * 7 + 3);
  end

  task automatic push(input bit [127:0] word);
    pending.push_back(word);
  endtask

  function automatic int backlog();
    return pending.size();
  endfunction

  // A word stays on the link until it is taken.
  always @(posedge clk) begin
    bit taken;
    taken = fan_valid && fan_ready;
    if (taken)
      void'(pending.pop_front());
    if (fan_valid && !taken) begin
      fan_valid <= 1;
    end else if (pending.size() > 0 && !hold && !random.chance(gap_percent)) begin
      fan_valid <= 1;
      fan_data <= pending[0];
    end else begin
      fan_valid <= 0;
      fan_data <= {random.next(), random.next(), random.next(), random.next()};
    end
  end

endmodule
