// Cover partition. Coverage blocks from the four banks wait in an 8-entry
// FIFO, are split into rows, painted with the paint of their own pass and
// sent as beats of 8 premultiplied pixels. We take the next pass's paint over
// pnt_* into the next-pass register and move it to the current set when the
// FIFO entry that starts the pass is taken, so beats of the previous pass
// keep their paint however long the pixel link stalls.
module sutri_cover (
  input  logic         clk,
  input  logic         rst_n,

  // coverage from the banks
  input  logic         cov0_valid,
  input  logic [6:0]   cov0_block,
  input  logic         cov0_pass_start,
  input  logic         cov0_pass_end,
  input  logic [31:0]  cov0_bits,
  input  logic [31:0]  cov1_bits,
  input  logic [31:0]  cov2_bits,
  input  logic [31:0]  cov3_bits,

  // credits and pass status to the walker
  output logic         crd_return,
  output logic         crd_next_free,
  output logic         crd_pass_done,
  output logic [7:0]   crd_done_tag,

  // paint of the next pass
  input  logic         pnt_load,
  input  logic         pnt_gradient,
  input  logic [31:0]  pnt_color0,
  input  logic [31:0]  pnt_color1,
  input  logic [31:0]  pnt_dx,
  input  logic [31:0]  pnt_dy,
  input  logic [31:0]  pnt_base,
  input  logic [5:0]   pnt_tile_x,
  input  logic [5:0]   pnt_tile_y,
  input  logic [7:0]   pnt_tag,

  // pixel link
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic [11:0]  pix_x,
  output logic [11:0]  pix_y,
  output logic [7:0]   pix_mask,

  // scan, stitched after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  localparam int ENTRY_W = 137;

  assign scan_out = '0;

  // coverage input register
  logic               cov_clk;
  logic               cov_valid_q;
  logic               cov_pass_start_q;
  logic               cov_pass_end_q;
  logic [6:0]         cov_block_q;
  logic [127:0]       cov_bits_q;

  sutri_clock_gate u_cov_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (cov0_valid),
    .test_mode (test_mode),
    .gated_clk (cov_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      cov_valid_q <= 1'b0;
    else
      cov_valid_q <= cov0_valid;
  end

  always_ff @(posedge cov_clk) begin
    cov_pass_start_q <= cov0_pass_start;
    cov_pass_end_q <= cov0_pass_end;
    cov_block_q <= cov0_block;
    cov_bits_q <= {cov3_bits, cov2_bits, cov1_bits, cov0_bits};
  end

  // next-pass register
  // The port register is the next-pass register itself: it loads only on
  // pnt_load and the walker never loads it again before the pass has moved on.
  logic               next_clk;
  logic               next_gradient;
  logic [31:0]        next_color0;
  logic [31:0]        next_color1;
  logic [31:0]        next_dx;
  logic [31:0]        next_dy;
  logic [31:0]        next_base;
  logic [5:0]         next_tile_x;
  logic [5:0]         next_tile_y;
  logic [7:0]         next_tag;
  logic               pass_switch;

  sutri_clock_gate u_next_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (pnt_load),
    .test_mode (test_mode),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_gradient <= pnt_gradient;
    next_color0 <= pnt_color0;
    next_color1 <= pnt_color1;
    next_dx <= pnt_dx;
    next_dy <= pnt_dy;
    next_base <= pnt_base;
    next_tile_x <= pnt_tile_x;
    next_tile_y <= pnt_tile_y;
    next_tag <= pnt_tag;
  end

  // The flag falls at the edge that sees pnt_load, so the walker never finds
  // it stale in the cycle after its own load.
  always_ff @(posedge clk) begin
    if (!rst_n)
      crd_next_free <= 1'b1;
    else if (pnt_load)
      crd_next_free <= 1'b0;
    else if (pass_switch)
      crd_next_free <= 1'b1;
  end

  // coverage FIFO
  logic               fifo_pop;
  logic               head_valid;
  logic [ENTRY_W-1:0] head_data;

  sutri_cover_fifo u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .write      (cov_valid_q),
    .write_data ({cov_pass_start_q, cov_pass_end_q, cov_block_q, cov_bits_q}),
    .pop        (fifo_pop),
    .head_valid (head_valid),
    .head_data  (head_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      crd_return <= 1'b0;
    else
      crd_return <= fifo_pop;
  end

  // rows of the block in hand
  logic               advance;
  logic               row_valid;
  logic               row_beat;
  logic               row_first;
  logic               row_last;
  logic [8:0]         row_x;
  logic [11:0]        row_y;
  logic [23:0]        row_coverage;
  logic               cur_gradient;
  logic [31:0]        cur_color0;
  logic [31:0]        cur_color1;
  logic [31:0]        cur_dx;
  logic [31:0]        cur_dy;
  logic [31:0]        cur_base;
  logic [7:0]         cur_tag;

  sutri_cover_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .advance       (advance),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (fifo_pop),
    .pass_switch   (pass_switch),
    .next_gradient (next_gradient),
    .next_color0   (next_color0),
    .next_color1   (next_color1),
    .next_dx       (next_dx),
    .next_dy       (next_dy),
    .next_base     (next_base),
    .next_tile_x   (next_tile_x),
    .next_tile_y   (next_tile_y),
    .next_tag      (next_tag),
    .row_valid     (row_valid),
    .row_beat      (row_beat),
    .row_first     (row_first),
    .row_last      (row_last),
    .row_x         (row_x),
    .row_y         (row_y),
    .row_coverage  (row_coverage),
    .cur_gradient  (cur_gradient),
    .cur_color0    (cur_color0),
    .cur_color1    (cur_color1),
    .cur_dx        (cur_dx),
    .cur_dy        (cur_dy),
    .cur_base      (cur_base),
    .cur_tag       (cur_tag)
  );

  // paint pipeline
  logic               beat_valid;
  logic               beat_pixel;
  logic               beat_last;
  logic [8:0]         beat_x;
  logic [11:0]        beat_y;
  logic [7:0]         beat_mask;
  logic [255:0]       beat_data;
  logic [7:0]         beat_tag;

  sutri_cover_paint u_paint (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .advance       (advance),
    .in_valid      (row_valid),
    .in_beat       (row_beat),
    .in_first      (row_first),
    .in_last       (row_last),
    .in_x          (row_x),
    .in_y          (row_y),
    .in_coverage   (row_coverage),
    .in_gradient   (cur_gradient),
    .in_color0     (cur_color0),
    .in_color1     (cur_color1),
    .in_dx         (cur_dx),
    .in_dy         (cur_dy),
    .in_base       (cur_base),
    .in_tag        (cur_tag),
    .out_valid     (beat_valid),
    .out_beat      (beat_pixel),
    .out_last      (beat_last),
    .out_x         (beat_x),
    .out_y         (beat_y),
    .out_mask      (beat_mask),
    .out_data      (beat_data),
    .out_tag       (beat_tag)
  );

  // pixel link and pass completion
  sutri_cover_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .in_valid      (beat_valid),
    .in_beat       (beat_pixel),
    .in_last       (beat_last),
    .in_x          ({beat_x, 3'b000}),
    .in_y          (beat_y),
    .in_mask       (beat_mask),
    .in_data       (beat_data),
    .in_tag        (beat_tag),
    .advance       (advance),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .pix_x         (pix_x),
    .pix_y         (pix_y),
    .pix_mask      (pix_mask),
    .pass_done     (crd_pass_done),
    .done_tag      (crd_done_tag)
  );

endmodule
