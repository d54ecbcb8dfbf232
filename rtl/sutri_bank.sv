// Stencil bank: holds the 8-bit winding counts of one sample of every pixel
// in the tile, one block per word across four macros (macro r holds row r).
// A stencil block adds its sign on the lanes inside all three edges, and a
// cover block reports which lanes are inside the path and clears them. The
// pipeline is never stalled, and a block read at the edge that writes the
// previous block takes the forward register instead of the macro data.
module sutri_bank
  import sutri_pkg::BANK_LANES;
  import sutri_pkg::BLOCK_W;
  import sutri_pkg::BLOCK_H;
  import sutri_pkg::BLOCK_BITS;
  import sutri_pkg::COEF_W;
  import sutri_pkg::EDGE_W;
  import sutri_pkg::SCAN_BANK;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [SCAN_BANK-1:0]  scan_in,
  output logic [SCAN_BANK-1:0]  scan_out,

  input  logic [1:0]            bank_id,

  input  logic                  bc_valid,
  input  logic                  bc_cover,
  input  logic                  bc_sign,
  input  logic                  bc_even_odd,
  input  logic                  bc_pass_start,
  input  logic                  bc_pass_end,
  input  logic [BLOCK_BITS-1:0] bc_block,
  input  logic [COEF_W-1:0]     bc_a0,
  input  logic [COEF_W-1:0]     bc_b0,
  input  logic [COEF_W-1:0]     bc_a1,
  input  logic [COEF_W-1:0]     bc_b1,
  input  logic [COEF_W-1:0]     bc_a2,
  input  logic [COEF_W-1:0]     bc_b2,
  input  logic [EDGE_W-1:0]     bc_e0,
  input  logic [EDGE_W-1:0]     bc_e1,
  input  logic [EDGE_W-1:0]     bc_e2,

  output logic                  cov_valid,
  output logic [BLOCK_BITS-1:0] cov_block,
  output logic [31:0]           cov_bits,
  output logic                  cov_pass_start,
  output logic                  cov_pass_end,
  output logic                  cov_clearing
);

  localparam int ROWS = BANK_LANES / BLOCK_W;
  localparam int HALVES = BLOCK_H / ROWS;
  localparam int WORD_W = 64;
  localparam int COUNT_W = 8;

  // Chains are stitched after placement, so the scan inputs stay open here.
  // verilator lint_off UNUSEDSIGNAL
  logic [SCAN_BANK:0] scan_unused;
  assign scan_unused = {scan_en, scan_in};
  // verilator lint_on UNUSEDSIGNAL

  assign scan_out = '0;

  // Post-reset clear
  // Clear writes go through S2 as zero writes, one word a cycle.
  logic                  clear_active;
  logic [BLOCK_BITS-1:0] clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_word <= '0;
    end else if (clear_active) begin
      clear_word <= clear_word + 1'b1;
      if (&clear_word) begin
        clear_active <= 1'b0;
      end
    end
  end

  // S0 boundary register
  logic                  s0_clk;
  logic                  s0_valid;
  logic                  s0_cover;
  logic                  s0_sign;
  logic                  s0_even_odd;
  logic                  s0_pass_start;
  logic                  s0_pass_end;
  logic [BLOCK_BITS-1:0] s0_block;
  logic [COEF_W-1:0]     s0_a [3];
  logic [COEF_W-1:0]     s0_b [3];
  logic [EDGE_W-1:0]     s0_e [3];

  sutri_clock_gate u_s0_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (bc_valid),
    .test_mode (test_mode),
    .gated_clk (s0_clk)
  );

  always_ff @(posedge s0_clk) begin
    s0_cover <= bc_cover;
    s0_sign <= bc_sign;
    s0_even_odd <= bc_even_odd;
    s0_pass_start <= bc_pass_start;
    s0_pass_end <= bc_pass_end;
    s0_block <= bc_block;
    s0_a[0] <= bc_a0;
    s0_b[0] <= bc_b0;
    s0_a[1] <= bc_a1;
    s0_b[1] <= bc_b1;
    s0_a[2] <= bc_a2;
    s0_b[2] <= bc_b2;
    s0_e[0] <= bc_e0;
    s0_e[1] <= bc_e1;
    s0_e[2] <= bc_e2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= bc_valid;
    end
  end

  // S0 work and half
  // At 16 lanes the S0 word stays for a second cycle, which works on the
  // upper rows. The walker leaves that cycle free of broadcasts.
  logic s0_first;
  logic s0_upper;
  logic s0_work;

  assign s0_first = s0_valid & ~clear_active;

  if (HALVES == 1) begin : g_s0_full
    assign s0_upper = 1'b0;
  end else begin : g_s0_half
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        s0_upper <= 1'b0;
      end else begin
        s0_upper <= s0_first;
      end
    end
  end

  assign s0_work = s0_first | s0_upper;

  // S1 register
  logic                  s1_clk;
  logic                  s1_term_clk;
  logic                  s1_valid;
  logic                  s1_upper;
  logic                  s1_cover;
  logic                  s1_sign;
  logic                  s1_even_odd;
  logic                  s1_pass_start;
  logic                  s1_pass_end;
  logic [BLOCK_BITS-1:0] s1_block;

  sutri_clock_gate u_s1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (s0_work),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  sutri_clock_gate u_s1_term_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (s0_work & ~s0_cover),
    .test_mode (test_mode),
    .gated_clk (s1_term_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_cover <= s0_cover;
    s1_sign <= s0_sign;
    s1_even_odd <= s0_even_odd;
    s1_pass_start <= s0_pass_start;
    s1_pass_end <= s0_pass_end;
    s1_block <= s0_block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_work;
    end
  end

  if (HALVES == 1) begin : g_s1_full
    assign s1_upper = 1'b0;
  end else begin : g_s1_half
    always_ff @(posedge s1_clk) begin
      s1_upper <= s0_upper;
    end
  end

  // Edge terms and lane tests
  logic [BANK_LANES-1:0] edge_covered [3];
  logic [BANK_LANES-1:0] s1_covered;

  for (genvar k = 0; k < 3; k++) begin : g_edge
    sutri_bank_edge u_edge (
      .clk        (clk),
      .term_clk   (s1_term_clk),
      .bank_id    (bank_id),
      .upper_half (s0_upper),
      .a          (s0_a[k]),
      .b          (s0_b[k]),
      .e          (s0_e[k]),
      .covered    (edge_covered[k])
    );
  end

  assign s1_covered = edge_covered[0] & edge_covered[1] & edge_covered[2];

  // S2 register
  logic                  s2_clk;
  logic [3:0]            s2_write;
  logic                  s2_report;
  logic                  s2_hit;
  logic                  s2_upper;
  logic                  s2_zero;
  logic                  s2_sign;
  logic                  s2_even_odd;
  logic                  s2_pass_start;
  logic                  s2_pass_end;
  logic [BLOCK_BITS-1:0] s2_block;
  logic [BANK_LANES-1:0] s2_covered;

  // forward compare
  logic s1_hit;

  assign s1_hit = s1_valid & (|s2_write) & (s1_block == s2_block) & (s1_upper == s2_upper);

  sutri_clock_gate u_s2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (s1_valid | clear_active),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_hit <= s1_hit;
    s2_zero <= s1_cover | clear_active;
    s2_sign <= s1_sign;
    s2_even_odd <= s1_even_odd;
    s2_pass_start <= s1_pass_start;
    s2_pass_end <= s1_pass_end;
    s2_block <= clear_active ? clear_word : s1_block;
    s2_covered <= s1_covered;
  end

  if (HALVES == 1) begin : g_s2_full
    assign s2_upper = 1'b0;
  end else begin : g_s2_half
    always_ff @(posedge s2_clk) begin
      s2_upper <= s1_upper;
    end
  end

  // macro enables
  // Clear writes go to all four macros at once, also at 16 lanes.
  logic [3:0] s1_read;
  logic [3:0] s2_write_next;

  for (genvar m = 0; m < 4; m++) begin : g_enable
    logic in_half;

    if (HALVES == 1) begin : g_full
      assign in_half = 1'b1;
    end else begin : g_half
      assign in_half = s1_upper == (m >= ROWS);
    end

    assign s1_read[m] = s1_valid & in_half & ~s1_hit;
    assign s2_write_next[m] = clear_active | (s1_valid & in_half);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_write <= '0;
      s2_report <= 1'b0;
    end else begin
      s2_write <= s2_write_next;
      s2_report <= s1_valid & s1_cover;
    end
  end

  // Count update
  logic [WORD_W-1:0]     read_word [4];
  logic [WORD_W-1:0]     forward_word [ROWS];
  logic [WORD_W-1:0]     count_word [ROWS];
  logic [WORD_W-1:0]     next_word [ROWS];
  logic [BANK_LANES-1:0] inside_path;

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [WORD_W-1:0] stored_word;

    if (HALVES == 1) begin : g_full
      assign stored_word = read_word[r];
    end else begin : g_half
      assign stored_word = s2_upper ? read_word[r + ROWS] : read_word[r];
    end

    assign count_word[r] = s2_hit ? forward_word[r] : stored_word;
  end

  for (genvar lane = 0; lane < BANK_LANES; lane++) begin : g_lane
    localparam int ROW = lane / BLOCK_W;
    localparam int LSB = COUNT_W * (lane % BLOCK_W);

    logic [COUNT_W-1:0] count;
    logic [COUNT_W-1:0] delta;
    logic [COUNT_W-1:0] updated;

    assign count = count_word[ROW][LSB +: COUNT_W];
    assign delta = {{(COUNT_W - 1){s2_sign & s2_covered[lane]}}, s2_covered[lane]};
    assign updated = count + delta;
    assign next_word[ROW][LSB +: COUNT_W] = s2_zero ? '0 : updated;
    assign inside_path[lane] = s2_even_odd ? count[0] : |count;
  end

  // forward register
  logic forward_clk;

  sutri_clock_gate u_forward_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (|s2_write),
    .test_mode (test_mode),
    .gated_clk (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_word <= next_word;
  end

  // count macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    sutri_sram_128x64 u_sram (
      .clk        (clk),
      .read_en    (s1_read[m]),
      .read_addr  (s1_block),
      .read_data  (read_word[m]),
      .write_en   (s2_write[m]),
      .write_addr (s2_block),
      .write_data (next_word[m % ROWS])
    );
  end

  // S3 coverage outputs
  // At 16 lanes the lower half's bits are loaded a cycle ahead of the rest,
  // while cov_valid is low.
  logic cov_last;
  logic cov_clk [HALVES];

  if (HALVES == 1) begin : g_cov_full
    assign cov_last = s2_report;
  end else begin : g_cov_half
    assign cov_last = s2_report & s2_upper;
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_cov
    logic                  cov_enable;
    logic [BANK_LANES-1:0] half_bits;

    assign cov_enable = s2_report & (s2_upper == (h == 1));

    sutri_clock_gate u_cov_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (cov_enable),
      .test_mode (test_mode),
      .gated_clk (cov_clk[h])
    );

    always_ff @(posedge cov_clk[h]) begin
      if (!rst_n) begin
        half_bits <= '0;
      end else begin
        half_bits <= inside_path;
      end
    end

    assign cov_bits[h * BANK_LANES +: BANK_LANES] = half_bits;
  end

  always_ff @(posedge cov_clk[HALVES - 1]) begin
    if (!rst_n) begin
      cov_block <= '0;
      cov_pass_start <= 1'b0;
      cov_pass_end <= 1'b0;
    end else begin
      cov_block <= s2_block;
      cov_pass_start <= s2_pass_start;
      cov_pass_end <= s2_pass_end;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cov_valid <= 1'b0;
      cov_clearing <= 1'b1;
    end else begin
      cov_valid <= cov_last;
      cov_clearing <= clear_active;
    end
  end

endmodule
