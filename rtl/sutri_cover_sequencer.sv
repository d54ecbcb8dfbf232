// Block register, current paint set and row selection. A block taken from
// the FIFO gives one token a cycle for each row with coverage, row 0 first.
// A block without coverage gives no token, except a marker when it ends its
// pass, so that the pass can still be reported done in order. Taking the
// entry that starts a pass moves the next-pass register to the current set
// at the same edge.
module sutri_cover_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         advance,

  input  logic         head_valid,
  input  logic [136:0] head_data,
  output logic         pop,

  output logic         pass_switch,
  input  logic         next_gradient,
  input  logic [31:0]  next_color0,
  input  logic [31:0]  next_color1,
  input  logic [31:0]  next_dx,
  input  logic [31:0]  next_dy,
  input  logic [31:0]  next_base,
  input  logic [5:0]   next_tile_x,
  input  logic [5:0]   next_tile_y,
  input  logic [7:0]   next_tag,

  output logic         row_valid,
  output logic         row_beat,
  output logic         row_first,
  output logic         row_last,
  output logic [8:0]   row_x,
  output logic [11:0]  row_y,
  output logic [23:0]  row_coverage,

  output logic         cur_gradient,
  output logic [31:0]  cur_color0,
  output logic [31:0]  cur_color1,
  output logic [31:0]  cur_dx,
  output logic [31:0]  cur_dy,
  output logic [31:0]  cur_base,
  output logic [7:0]   cur_tag
);

  logic         head_pass_start;
  logic         head_pass_end;
  logic [6:0]   head_block;
  logic [127:0] head_bits;
  logic [3:0]   head_rows;

  assign {head_pass_start, head_pass_end, head_block, head_bits} = head_data;

  // rows with at least one covered sample in any bank
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      head_rows[r] = 1'b0;
      for (int b = 0; b < 4; b++)
        head_rows[r] = head_rows[r] | (|head_bits[32 * b + 8 * r +: 8]);
    end
  end

  // block register
  logic         block_valid;
  logic         block_pass_end;
  logic [6:0]   block_index;
  logic [127:0] block_bits;
  logic [3:0]   rows_left;
  logic         first_pending;
  logic [3:0]   row_onehot;
  logic [3:0]   rows_after;
  logic         block_step;
  logic         block_done;
  logic         block_clk;

  assign row_onehot = rows_left & (~rows_left + 4'd1);
  assign rows_after = rows_left & ~row_onehot;
  assign block_step = block_valid && advance;
  assign block_done = block_step && (rows_after == 4'd0);

  assign pop = (!block_valid || block_done) && head_valid;
  assign pass_switch = pop && head_pass_start;

  sutri_clock_gate u_block_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pop),
    .test_mode (test_mode),
    .gated_clk (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_pass_end <= head_pass_end;
    block_index <= head_block;
    block_bits <= head_bits;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      rows_left <= 4'd0;
      first_pending <= 1'b0;
    end else begin
      if (pop) begin
        block_valid <= 1'b1;
        rows_left <= head_rows;
      end else if (block_done) begin
        block_valid <= 1'b0;
      end else if (block_step) begin
        rows_left <= rows_after;
      end

      if (pass_switch)
        first_pending <= 1'b1;
      else if (row_valid)
        first_pending <= 1'b0;
    end
  end

  // current paint set
  logic       cur_clk;
  logic [5:0] cur_tile_x;
  logic [5:0] cur_tile_y;

  sutri_clock_gate u_cur_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pass_switch),
    .test_mode (test_mode),
    .gated_clk (cur_clk)
  );

  always_ff @(posedge cur_clk) begin
    cur_gradient <= next_gradient;
    cur_color0 <= next_color0;
    cur_color1 <= next_color1;
    cur_dx <= next_dx;
    cur_dy <= next_dy;
    cur_base <= next_base;
    cur_tile_x <= next_tile_x;
    cur_tile_y <= next_tile_y;
    cur_tag <= next_tag;
  end

  // row token
  logic [1:0] row_index;
  logic [7:0] bank_row [4];

  always_comb begin
    row_index = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (row_onehot[r])
        row_index = 2'(r);
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_row[b] = block_bits[32 * b + 8 * row_index +: 8];
    for (int k = 0; k < 8; k++)
      row_coverage[3 * k +: 3] = 3'(bank_row[0][k]) + 3'(bank_row[1][k]) + 3'(bank_row[2][k]) + 3'(bank_row[3][k]);
  end

  assign row_valid = block_step && (rows_left != 4'd0 || block_pass_end);
  assign row_beat = (rows_left != 4'd0);
  assign row_first = first_pending;
  assign row_last = block_pass_end && (rows_after == 4'd0);
  assign row_x = {cur_tile_x, block_index[2:0]};
  assign row_y = {cur_tile_y, block_index[6:3], row_index};

endmodule
