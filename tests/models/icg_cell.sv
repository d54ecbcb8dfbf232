// Behavioural model of the kit's integrated clock gate for our own runs: a
// latch that is open while the clock is low, and an AND gate
// verilator lint_off DECLFILENAME
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
// verilator lint_on DECLFILENAME
