// Kit integrated clock gate. The gate is held open while the domain's reset
// is asserted, because every register resets synchronously and must see
// clock edges during reset.
module sutri_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  logic open;

  assign open = enable | ~rst_n;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
