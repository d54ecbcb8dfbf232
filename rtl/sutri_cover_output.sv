// Pixel link register with a skid entry, and pass completion. The paint
// pipeline moves only while the skid entry is empty, so its stall comes from
// flops and never from pix_ready. A beat pushed while the link is stalled
// waits in the skid entry, which keeps every beat exactly once. A marker
// reports its pass done once the link register is empty, which keeps passes
// finishing in order.
module sutri_cover_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         in_valid,
  input  logic         in_beat,
  input  logic         in_last,
  input  logic [11:0]  in_x,
  input  logic [11:0]  in_y,
  input  logic [7:0]   in_mask,
  input  logic [255:0] in_data,
  input  logic [7:0]   in_tag,
  output logic         advance,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic [11:0]  pix_x,
  output logic [11:0]  pix_y,
  output logic [7:0]   pix_mask,

  output logic         pass_done,
  output logic [7:0]   done_tag
);

  logic         skid_valid;
  logic         skid_last;
  logic [11:0]  skid_x;
  logic [11:0]  skid_y;
  logic [7:0]   skid_mask;
  logic [255:0] skid_data;
  logic [7:0]   skid_tag;
  logic         out_last;
  logic [11:0]  out_x;
  logic [7:0]   out_tag;

  logic         marker_done;
  logic         push;
  logic         take;
  logic         out_open;

  assign advance = !skid_valid && !(in_valid && !in_beat && pix_valid);
  assign push = advance && in_valid && in_beat;
  assign marker_done = advance && in_valid && !in_beat;
  assign take = pix_valid && pix_ready;
  assign out_open = !pix_valid || pix_ready;

  // skid entry
  logic skid_clk;

  sutri_clock_gate u_skid_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (!skid_valid && in_valid),
    .test_mode (test_mode),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= in_last;
    skid_x <= in_x;
    skid_y <= in_y;
    skid_mask <= in_mask;
    skid_data <= in_data;
    skid_tag <= in_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else if (skid_valid)
      skid_valid <= !pix_ready;
    else
      skid_valid <= push && pix_valid && !pix_ready;
  end

  // link register
  // pix_ready reaches this gate's enable and the valid flop through one gate
  // each. That is the least it can do, since the link register must change
  // at the same edge as a transfer.
  logic out_clk;

  sutri_clock_gate u_out_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (out_open && (skid_valid || in_valid)),
    .test_mode (test_mode),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (skid_valid) begin
      out_last <= skid_last;
      out_x <= skid_x;
      pix_y <= skid_y;
      pix_mask <= skid_mask;
      pix_data <= skid_data;
      out_tag <= skid_tag;
    end else begin
      out_last <= in_last;
      out_x <= in_x;
      pix_y <= in_y;
      pix_mask <= in_mask;
      pix_data <= in_data;
      out_tag <= in_tag;
    end
  end

  assign pix_x = out_x;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pix_valid <= 1'b0;
    else if (out_open)
      pix_valid <= skid_valid || push;
  end

  // pass completion
  always_ff @(posedge clk) begin
    if (!rst_n)
      pass_done <= 1'b0;
    else
      pass_done <= marker_done || (take && out_last);
  end

  always_ff @(posedge clk) begin
    done_tag <= marker_done ? in_tag : out_tag;
  end

endmodule
