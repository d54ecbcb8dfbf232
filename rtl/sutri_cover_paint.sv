// Paint pipeline, seven stages that all move on advance. Stages 1 and 2 find
// the gradient value t0 at pixel 0 of the row, and the eight lanes take it
// from there to finished pixels. Each stage keeps its own copy of the paint
// fields that it and later stages use, loaded when the first token of a pass
// moves in, so that several short passes can be in flight with their own
// paint. Markers (tokens without a beat) go through like beats.
module sutri_cover_paint (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         advance,

  input  logic         in_valid,
  input  logic         in_beat,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [8:0]   in_x,
  input  logic [11:0]  in_y,
  input  logic [23:0]  in_coverage,
  input  logic         in_gradient,
  input  logic [31:0]  in_color0,
  input  logic [31:0]  in_color1,
  input  logic [31:0]  in_dx,
  input  logic [31:0]  in_dy,
  input  logic [31:0]  in_base,
  input  logic [7:0]   in_tag,

  output logic         out_valid,
  output logic         out_beat,
  output logic         out_last,
  output logic [8:0]   out_x,
  output logic [11:0]  out_y,
  output logic [7:0]   out_mask,
  output logic [255:0] out_data,
  output logic [7:0]   out_tag
);

  localparam int STAGES = 7;

  // token of every stage
  logic [STAGES:1] valid;
  logic [STAGES:1] beat;
  logic [STAGES-1:1] first;
  logic [STAGES:1] last;
  logic [8:0]      x [STAGES:1];
  logic [11:0]     y [STAGES:1];
  logic [7:0]      tag [STAGES:1];

  // stage and paint copy clocks
  logic [STAGES:1] stage_clk;
  logic [STAGES:1] paint_clk;
  logic [STAGES:1] stage_load;
  logic [STAGES:1] paint_load;

  assign stage_load[1] = in_valid;
  assign paint_load[1] = in_valid && in_first;

  for (genvar s = 2; s <= STAGES; s++) begin : g_load
    assign stage_load[s] = advance && valid[s - 1];
    assign paint_load[s] = advance && valid[s - 1] && first[s - 1];
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_gate
    sutri_clock_gate u_stage_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (stage_load[s]),
      .test_mode (test_mode),
      .gated_clk (stage_clk[s])
    );

    sutri_clock_gate u_paint_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .enable    (paint_load[s]),
      .test_mode (test_mode),
      .gated_clk (paint_clk[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else if (advance)
      valid <= {valid[STAGES-1:1], in_valid};
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_first
    logic first_q;

    if (s == 1) begin : g_head
      always_ff @(posedge stage_clk[s]) begin
        first_q <= in_first;
      end
    end else begin : g_body
      always_ff @(posedge stage_clk[s]) begin
        first_q <= first[s - 1];
      end
    end

    assign first[s] = first_q;
  end

  for (genvar s = 1; s <= STAGES; s++) begin : g_token
    logic        beat_q;
    logic        last_q;
    logic [8:0]  x_q;
    logic [11:0] y_q;
    logic [7:0]  tag_q;

    if (s == 1) begin : g_head
      always_ff @(posedge stage_clk[s]) begin
        beat_q <= in_beat;
        last_q <= in_last;
        x_q <= in_x;
        y_q <= in_y;
      end

      always_ff @(posedge paint_clk[s]) begin
        tag_q <= in_tag;
      end
    end else begin : g_body
      always_ff @(posedge stage_clk[s]) begin
        beat_q <= beat[s - 1];
        last_q <= last[s - 1];
        x_q <= x[s - 1];
        y_q <= y[s - 1];
      end

      always_ff @(posedge paint_clk[s]) begin
        tag_q <= tag[s - 1];
      end
    end

    assign beat[s] = beat_q;
    assign last[s] = last_q;
    assign x[s] = x_q;
    assign y[s] = y_q;
    assign tag[s] = tag_q;
  end

  // paint copies, trimmed to what is still needed downstream
  logic               gradient_1;
  logic               gradient_2;
  logic               gradient_3;
  logic [31:0]        color0_1;
  logic [31:0]        color0_2;
  logic [31:0]        color0_3;
  logic [31:0]        color0_4;
  logic [31:0]        color1_1;
  logic [31:0]        color1_2;
  logic [31:0]        color1_3;
  logic [31:0]        color1_4;
  logic signed [31:0] dx_1;
  logic signed [31:0] dx_2;
  logic signed [31:0] dx_3;
  logic signed [31:0] dy_1;
  logic signed [31:0] base_1;
  logic signed [31:0] base_2;

  always_ff @(posedge paint_clk[1]) begin
    gradient_1 <= in_gradient;
    color0_1 <= in_color0;
    color1_1 <= in_color1;
    dx_1 <= in_dx;
    dy_1 <= in_dy;
    base_1 <= in_base;
  end

  always_ff @(posedge paint_clk[2]) begin
    gradient_2 <= gradient_1;
    color0_2 <= color0_1;
    color1_2 <= color1_1;
    dx_2 <= dx_1;
    base_2 <= base_1;
  end

  always_ff @(posedge paint_clk[3]) begin
    gradient_3 <= gradient_2;
    color0_3 <= color0_2;
    color1_3 <= color1_2;
    dx_3 <= dx_2;
  end

  always_ff @(posedge paint_clk[4]) begin
    color0_4 <= color0_3;
    color1_4 <= color1_3;
  end

  // pixel coverage counts ride with the token up to stage 5
  logic [23:0] coverage [5:1];

  for (genvar s = 1; s <= 5; s++) begin : g_coverage
    logic [23:0] coverage_q;

    if (s == 1) begin : g_head
      always_ff @(posedge stage_clk[s]) begin
        coverage_q <= in_coverage;
      end
    end else begin : g_body
      always_ff @(posedge stage_clk[s]) begin
        coverage_q <= coverage[s - 1];
      end
    end

    assign coverage[s] = coverage_q;
  end

  // stage 1: the four partial products of dx * x and dy * y
  // The token holds x / 8, since a row always starts on a block column.
  // x = 64 * x[8:3] + 8 * x[2:0], y = 64 * y[11:6] + y[5:0]
  logic signed [37:0] product_x_high;
  logic signed [34:0] product_x_low;
  logic signed [37:0] product_y_high;
  logic signed [37:0] product_y_low;
  logic signed [37:0] product_x_high_2;
  logic signed [34:0] product_x_low_2;
  logic signed [37:0] product_y_high_2;
  logic signed [37:0] product_y_low_2;

  assign product_x_high = 38'(dx_1) * 38'(signed'({1'b0, x[1][8:3]}));
  assign product_x_low = 35'(dx_1) * 35'(signed'({1'b0, x[1][2:0]}));
  assign product_y_high = 38'(dy_1) * 38'(signed'({1'b0, y[1][11:6]}));
  assign product_y_low = 38'(dy_1) * 38'(signed'({1'b0, y[1][5:0]}));

  always_ff @(posedge stage_clk[2]) begin
    product_x_high_2 <= product_x_high;
    product_x_low_2 <= product_x_low;
    product_y_high_2 <= product_y_high;
    product_y_low_2 <= product_y_low;
  end

  // stage 2: t0 = base + dx * x + dy * y, exact in 45 bits
  logic signed [44:0] t0;
  logic signed [44:0] t0_3;

  assign t0 = 45'(base_2)
            + (45'(product_x_high_2) <<< 6)
            + (45'(product_x_low_2) <<< 3)
            + (45'(product_y_high_2) <<< 6)
            + 45'(product_y_low_2);

  always_ff @(posedge stage_clk[3]) begin
    t0_3 <= t0;
  end

  // stages 3 to 7 in the lanes
  logic [7:0] mask_6;

  for (genvar k = 0; k < 8; k++) begin : g_lane
    sutri_cover_lane #(
      .K (k)
    ) u_lane (
      .clk_4    (stage_clk[4]),
      .clk_5    (stage_clk[5]),
      .clk_6    (stage_clk[6]),
      .clk_7    (stage_clk[7]),
      .t0       (t0_3),
      .dx       (dx_3),
      .gradient (gradient_3),
      .color0   (color0_4),
      .color1   (color1_4),
      .coverage (coverage[5][3 * k +: 3]),
      .covered  (mask_6[k]),
      .pixel    (out_data[32 * k +: 32])
    );
  end

  logic [7:0] mask_7;

  always_ff @(posedge stage_clk[7]) begin
    mask_7 <= mask_6;
  end

  assign out_valid = valid[STAGES];
  assign out_beat = beat[STAGES];
  assign out_last = last[STAGES];
  assign out_x = x[STAGES];
  assign out_y = y[STAGES];
  assign out_mask = mask_7;
  assign out_tag = tag[STAGES];

endmodule
