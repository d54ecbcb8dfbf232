// One edge of the bank's lane test. In the S0 cycle we add the sample
// offset to the broadcast origin value and form one partial sum per column
// and one per row, and register them as the S1 terms. In the S1 cycle each
// lane only adds its column and row terms and takes the sign.
module sutri_bank_edge
  import sutri_pkg::BANK_LANES;
  import sutri_pkg::BLOCK_W;
  import sutri_pkg::COEF_W;
  import sutri_pkg::EDGE_W;
(
  input  logic                     clk,
  input  logic                     term_clk,
  input  logic [1:0]               bank_id,
  input  logic                     upper_half,
  input  logic signed [COEF_W-1:0] a,
  input  logic signed [COEF_W-1:0] b,
  input  logic signed [EDGE_W-1:0] e,
  output logic [BANK_LANES-1:0]    covered
);

  localparam int ROWS = BANK_LANES / BLOCK_W;
  localparam int NEAR_W = 26;
  localparam int SUM_W = NEAR_W + 1;
  localparam int ROW_W = 24;

  // The lane offsets add less than 2^25 in magnitude, so an origin value
  // outside 26 bits decides all lanes alone. We keep the low 26 bits for the
  // sums and carry the two far cases as flags.
  logic far_inside;
  logic far_outside;

  assign far_inside = ~e[EDGE_W-1] & (|e[EDGE_W-2:NEAR_W-1]);
  assign far_outside = e[EDGE_W-1] & ~(&e[EDGE_W-2:NEAR_W-1]);

  // Each edge keeps its own copy of the bank id register, to split the
  // fan-out of the offset selects.
  logic [1:0] bank_id_q;

  always_ff @(posedge clk) begin
    bank_id_q <= bank_id;
  end

  // sample offset bits
  // x is 2 + 4 * x4 + 8 * x8 and y is 2 + 4 * y4 + 8 * y8
  logic sample_x4;
  logic sample_x8;
  logic sample_y4;
  logic sample_y8;

  assign sample_x4 = ~bank_id_q[1];
  assign sample_x8 = bank_id_q[0];
  assign sample_y4 = bank_id_q[0];
  assign sample_y8 = bank_id_q[1];

  // widened operands
  logic signed [NEAR_W-1:0] e_near;
  logic signed [SUM_W-1:0] e_wide;
  logic signed [SUM_W-1:0] a_wide;
  logic signed [ROW_W-1:0] b_wide;

  assign e_near = e[NEAR_W-1:0];
  assign e_wide = {e_near[NEAR_W-1], e_near};
  assign a_wide = {{(SUM_W - COEF_W){a[COEF_W-1]}}, a};
  assign b_wide = {{(ROW_W - COEF_W){b[COEF_W-1]}}, b};

  logic signed [SUM_W-1:0] a_offset4;
  logic signed [SUM_W-1:0] a_offset8;
  logic signed [ROW_W-1:0] b_offset4;
  logic signed [ROW_W-1:0] b_offset8;

  assign a_offset4 = sample_x4 ? a_wide <<< 2 : '0;
  assign a_offset8 = sample_x8 ? a_wide <<< 3 : '0;
  assign b_offset4 = sample_y4 ? b_wide <<< 2 : '0;
  assign b_offset8 = sample_y8 ? b_wide <<< 3 : '0;

  // column and row terms
  logic signed [SUM_W-1:0] column_next [BLOCK_W];
  logic signed [ROW_W-1:0] row_next [ROWS];

  for (genvar col = 0; col < BLOCK_W; col++) begin : g_column
    localparam logic signed [SUM_W-1:0] WEIGHT = SUM_W'(16 * col + 2);

    assign column_next[col] = e_wide + a_wide * WEIGHT + a_offset4 + a_offset8;
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    localparam logic signed [ROW_W-1:0] WEIGHT = ROW_W'(16 * row + 2);
    logic signed [ROW_W-1:0] half_offset;

    assign half_offset = upper_half ? b_wide <<< 5 : '0;

    assign row_next[row] = b_wide * WEIGHT + b_offset4 + b_offset8 + half_offset;
  end

  // S1 terms
  // Every row term is even, so bit 0 is not stored.
  logic signed [SUM_W-1:0] column_term [BLOCK_W];
  logic [ROW_W-2:0]        row_term [ROWS];
  logic                    term_inside;
  logic                    term_outside;

  always_ff @(posedge term_clk) begin
    column_term <= column_next;
    for (int row = 0; row < ROWS; row++) begin
      row_term[row] <= row_next[row][ROW_W-1:1];
    end
    term_inside <= far_inside;
    term_outside <= far_outside;
  end

  // lane sign tests
  for (genvar lane = 0; lane < BANK_LANES; lane++) begin : g_lane
    logic signed [SUM_W-1:0] row_wide;
    logic signed [SUM_W-1:0] lane_sum;

    assign row_wide = {{(SUM_W - ROW_W){row_term[lane / BLOCK_W][ROW_W-2]}}, row_term[lane / BLOCK_W], 1'b0};
    assign lane_sum = column_term[lane % BLOCK_W] + row_wide;
    assign covered[lane] = term_inside | (~term_outside & ~lane_sum[SUM_W-1]);
  end

endmodule
