// Broadcast hub: one register stage at the fork to the four banks
module sutri_hub (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        in_valid,
  input  logic        in_cover,
  input  logic        in_sign,
  input  logic        in_even_odd,
  input  logic        in_pass_start,
  input  logic        in_pass_end,
  input  logic [6:0]  in_block,
  input  logic [17:0] in_a [3],
  input  logic [17:0] in_b [3],
  input  logic [36:0] in_e [3],

  output logic        bc_valid,
  output logic        bc_cover,
  output logic        bc_sign,
  output logic        bc_even_odd,
  output logic        bc_pass_start,
  output logic        bc_pass_end,
  output logic [6:0]  bc_block,
  output logic [17:0] bc_a [3],
  output logic [17:0] bc_b [3],
  output logic [36:0] bc_e [3],

  output logic        banks_busy
);

  // The word is loaded only with a block. Banks look at it only while
  // bc_valid is 1.
  logic word_clk;

  sutri_clock_gate u_word_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (in_valid),
    .test_mode (test_mode),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    bc_cover <= in_cover;
    bc_sign <= in_sign;
    bc_even_odd <= in_even_odd;
    bc_pass_start <= in_pass_start;
    bc_pass_end <= in_pass_end;
    bc_block <= in_block;
    bc_a <= in_a;
    bc_b <= in_b;
    bc_e <= in_e;
  end

  // blocks still in the bank pipelines (S0 to S3)
  logic [3:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      in_flight <= '0;
    end else begin
      bc_valid <= in_valid;
      in_flight <= {in_flight[2:0], bc_valid};
    end
  end

  assign banks_busy = bc_valid | (in_flight != '0);

endmodule
