// One pixel of a beat from the gradient value to the premultiplied pixel
module sutri_cover_lane #(
  parameter int K = 0
) (
  input  logic               clk_4,
  input  logic               clk_5,
  input  logic               clk_6,
  input  logic               clk_7,
  input  logic signed [44:0] t0,
  input  logic signed [31:0] dx,
  input  logic               gradient,
  input  logic [31:0]        color0,
  input  logic [31:0]        color1,
  input  logic [2:0]         coverage,
  output logic               covered,
  output logic [31:0]        pixel
);

  // div255 of a value already raised by 128
  function automatic logic [7:0] div255_rounded(input logic [15:0] raised);
    return 8'((raised + {8'd0, raised[15:8]}) >> 8);
  endfunction

  // stage 3: gradient position of this pixel, clamped to 0..255
  logic signed [28:0] t_whole;
  logic [7:0]         position;
  logic [7:0]         position_4;

  assign t_whole = 29'((t0 + 45'(dx) * 45'(K)) >>> 16);

  always_comb begin
    if (!gradient || t_whole[28])
      position = 8'd0;
    else if (|t_whole[27:8])
      position = 8'd255;
    else
      position = t_whole[7:0];
  end

  always_ff @(posedge clk_4) begin
    position_4 <= position;
  end

  // stage 4: color0 * (255 - f) + color1 * f + 128
  // Bit i of f picks color1 and its complement picks color0 for the row of
  // weight 2^i, which gives the two products as a single 8-row sum.
  logic [15:0] mix [4];
  logic [15:0] mix_5 [4];

  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      mix[ch] = 16'd128;
      for (int i = 0; i < 8; i++) begin
        if (position_4[i])
          mix[ch] = mix[ch] + (16'(color1[8 * ch +: 8]) << i);
        else
          mix[ch] = mix[ch] + (16'(color0[8 * ch +: 8]) << i);
      end
    end
  end

  always_ff @(posedge clk_5) begin
    mix_5 <= mix;
  end

  // stage 5: paint color and coverage alpha
  logic [7:0] color [4];
  logic [7:0] alpha;
  logic [7:0] color_6 [3];
  logic [7:0] alpha_6;

  always_comb begin
    for (int ch = 0; ch < 4; ch++)
      color[ch] = div255_rounded(mix_5[ch]);
  end

  assign alpha = 8'((10'(color[3]) * 10'(coverage) + 10'd2) >> 2);

  always_ff @(posedge clk_6) begin
    color_6[0] <= color[0];
    color_6[1] <= color[1];
    color_6[2] <= color[2];
    alpha_6 <= alpha;
    covered <= (coverage != 3'd0);
  end

  // stage 6: premultiply
  logic [15:0] product [3];
  logic [15:0] product_7 [3];
  logic [7:0]  alpha_7;

  always_comb begin
    for (int ch = 0; ch < 3; ch++)
      product[ch] = 16'(color_6[ch]) * 16'(alpha_6) + 16'd128;
  end

  always_ff @(posedge clk_7) begin
    product_7 <= product;
    alpha_7 <= alpha_6;
  end

  // stage 7: finished pixel
  assign pixel = {alpha_7, div255_rounded(product_7[2]), div255_rounded(product_7[1]), div255_rounded(product_7[0])};

endmodule
