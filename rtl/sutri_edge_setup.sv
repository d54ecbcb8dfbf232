// Edge setup: three pipelined stages that turn one fan word into the three
// edge functions and block box the walker needs. Stage 1 moves the vertices
// into tile-relative 1/16 pixel units, takes the edge slopes and clips the
// box. Stage 2 forms the cross products (C of two edges and the doubled
// area) and the slope terms at the box origin. Stage 3 orients the fan by
// the sign of the area and applies the top-left bias, so every edge is
// positive inside and the banks can test E >= 0.
module sutri_edge_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [120:0] in_fan,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [17:0]  out_a [3],
  output logic [17:0]  out_b [3],
  output logic [36:0]  out_e [3],
  output logic [2:0]   out_bx_min,
  output logic [2:0]   out_bx_max,
  output logic [3:0]   out_by_min,
  output logic [3:0]   out_by_max,
  output logic         out_walk,
  output logic         out_sign,
  output logic         out_end,
  output logic         out_even_odd,
  output logic [1:0]   out_slot,
  output logic [7:0]   out_tag,
  output logic [5:0]   out_tile_x,
  output logic [5:0]   out_tile_y,

  output logic         busy
);

  // A box key orders a clipped block coordinate as below the tile, inside
  // it or above it, so the clipped minimum and maximum come from plain
  // compares. The value part is 0 below the tile and all ones above it.
  function automatic logic [1:0] box_class(input logic [5:0] vertex_tile, input logic [5:0] tile);
    if (vertex_tile < tile) begin
      box_class = 2'b00;
    end else if (vertex_tile == tile) begin
      box_class = 2'b01;
    end else begin
      box_class = 2'b10;
    end
  endfunction

  // handshake
  logic s1_valid;
  logic s2_valid;
  logic s3_valid;
  logic s1_ready;
  logic s2_ready;
  logic s3_ready;
  logic s1_load;
  logic s2_load;
  logic s3_load;

  assign s3_ready = ~s3_valid | out_ready;
  assign s2_ready = ~s2_valid | s3_ready;
  assign s1_ready = ~s1_valid | s2_ready;
  assign in_ready = s1_ready;

  assign s1_load = in_valid & s1_ready;
  assign s2_load = s1_valid & s2_ready;
  assign s3_load = s2_valid & s3_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= s1_load | (s1_valid & ~s2_ready);
      s2_valid <= s2_load | (s2_valid & ~s3_ready);
      s3_valid <= s3_load | (s3_valid & ~out_ready);
    end
  end

  assign out_valid = s3_valid;
  assign busy = s1_valid | s2_valid | s3_valid;

  logic s1_clk;
  logic s2_clk;
  logic s3_clk;

  sutri_clock_gate u_s1_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (s1_load),
    .test_mode (test_mode),
    .gated_clk (s1_clk)
  );

  sutri_clock_gate u_s2_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (s2_load),
    .test_mode (test_mode),
    .gated_clk (s2_clk)
  );

  sutri_clock_gate u_s3_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (s3_load),
    .test_mode (test_mode),
    .gated_clk (s3_clk)
  );

  // fan fields
  logic [15:0] vertex_x [3];
  logic [15:0] vertex_y [3];
  logic [5:0]  tile_x;
  logic [5:0]  tile_y;
  logic [24:0] fan_info;

  assign vertex_x[0] = in_fan[15:0];
  assign vertex_y[0] = in_fan[31:16];
  assign vertex_x[1] = in_fan[47:32];
  assign vertex_y[1] = in_fan[63:48];
  assign vertex_x[2] = in_fan[79:64];
  assign vertex_y[2] = in_fan[95:80];
  assign tile_x = in_fan[114:109];
  assign tile_y = in_fan[120:115];
  assign fan_info = in_fan[120:96];

  // Stage 1: relative vertices, slopes, clipped box
  logic signed [16:0] rel_x [3];
  logic signed [16:0] rel_y [3];
  logic signed [16:0] slope_a [3];
  logic signed [16:0] slope_b [3];
  logic [1:0]         class_x [3];
  logic [1:0]         class_y [3];
  logic [4:0]         key_x [3];
  logic [5:0]         key_y [3];
  logic [4:0]         key_x_min;
  logic [4:0]         key_x_max;
  logic [5:0]         key_y_min;
  logic [5:0]         key_y_max;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      rel_x[v] = $signed({1'b0, vertex_x[v]}) - $signed({1'b0, tile_x, 10'b0});
      rel_y[v] = $signed({1'b0, vertex_y[v]}) - $signed({1'b0, tile_y, 10'b0});
      class_x[v] = box_class(vertex_x[v][15:10], tile_x);
      class_y[v] = box_class(vertex_y[v][15:10], tile_y);
      key_x[v] = {class_x[v], class_x[v][0] ? vertex_x[v][9:7] : {3{class_x[v][1]}}};
      key_y[v] = {class_y[v], class_y[v][0] ? vertex_y[v][9:6] : {4{class_y[v][1]}}};
    end
    for (int e = 0; e < 3; e++) begin
      slope_a[e] = $signed({1'b0, vertex_y[e]}) - $signed({1'b0, vertex_y[(e + 1) % 3]});
      slope_b[e] = $signed({1'b0, vertex_x[(e + 1) % 3]}) - $signed({1'b0, vertex_x[e]});
    end
  end

  sutri_top_box_range #(.WIDTH(5)) u_range_x (
    .key0    (key_x[0]),
    .key1    (key_x[1]),
    .key2    (key_x[2]),
    .key_min (key_x_min),
    .key_max (key_x_max)
  );

  sutri_top_box_range #(.WIDTH(6)) u_range_y (
    .key0    (key_y[0]),
    .key1    (key_y[1]),
    .key2    (key_y[2]),
    .key_min (key_y_min),
    .key_max (key_y_max)
  );

  logic signed [16:0] s1_rel_x [3];
  logic signed [16:0] s1_rel_y [3];
  logic signed [16:0] s1_a [3];
  logic signed [16:0] s1_b [3];
  logic [2:0]         s1_bx_min;
  logic [2:0]         s1_bx_max;
  logic [3:0]         s1_by_min;
  logic [3:0]         s1_by_max;
  logic               s1_miss;
  logic [24:0]        s1_info;

  always_ff @(posedge s1_clk) begin
    s1_rel_x <= rel_x;
    s1_rel_y <= rel_y;
    s1_a <= slope_a;
    s1_b <= slope_b;
    s1_bx_min <= key_x_min[2:0];
    s1_bx_max <= key_x_max[2:0];
    s1_by_min <= key_y_min[3:0];
    s1_by_max <= key_y_max[3:0];
    s1_miss <= (key_x_min[4:3] == 2'b10) | (key_y_min[5:4] == 2'b10) | (key_x_max[4:3] == 2'b00) | (key_y_max[5:4] == 2'b00);
    s1_info <= fan_info;
  end

  // Stage 2: cross products and origin terms
  logic signed [34:0] cross_term [2];
  logic signed [34:0] area;
  logic signed [27:0] origin_term [3];
  logic signed [10:0] origin_x;
  logic signed [10:0] origin_y;
  logic [2:0]         owns_positive;
  logic [2:0]         owns_negative;

  assign origin_x = $signed({1'b0, s1_bx_min, 7'b0});
  assign origin_y = $signed({1'b0, s1_by_min, 6'b0});

  // The three C sum to the doubled area, so edge 2 takes its C from the
  // other two in stage 3 and saves two multipliers here.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      cross_term[e] = s1_rel_x[e] * s1_rel_y[e + 1] - s1_rel_x[e + 1] * s1_rel_y[e];
    end
    for (int e = 0; e < 3; e++) begin
      origin_term[e] = s1_a[e] * origin_x + s1_b[e] * origin_y;
      owns_positive[e] = (s1_a[e] > 0) | ((s1_a[e] == 0) & (s1_b[e] > 0));
      owns_negative[e] = (s1_a[e] < 0) | ((s1_a[e] == 0) & (s1_b[e] < 0));
    end
  end

  // doubled area = (x1 - x0) * (y2 - y0) - (y1 - y0) * (x2 - x0) = B0 * A2 - A0 * B2
  assign area = s1_b[0] * s1_a[2] - s1_a[0] * s1_b[2];

  logic signed [34:0] s2_cross_term [2];
  logic signed [34:0] s2_area;
  logic signed [27:0] s2_origin_term [3];
  logic [2:0]         s2_owns_positive;
  logic [2:0]         s2_owns_negative;
  logic signed [16:0] s2_a [3];
  logic signed [16:0] s2_b [3];
  logic [2:0]         s2_bx_min;
  logic [2:0]         s2_bx_max;
  logic [3:0]         s2_by_min;
  logic [3:0]         s2_by_max;
  logic               s2_miss;
  logic [24:0]        s2_info;

  always_ff @(posedge s2_clk) begin
    s2_cross_term <= cross_term;
    s2_area <= area;
    s2_origin_term <= origin_term;
    s2_owns_positive <= owns_positive;
    s2_owns_negative <= owns_negative;
    s2_a <= s1_a;
    s2_b <= s1_b;
    s2_bx_min <= s1_bx_min;
    s2_bx_max <= s1_bx_max;
    s2_by_min <= s1_by_min;
    s2_by_max <= s1_by_max;
    s2_miss <= s1_miss;
    s2_info <= s1_info;
  end

  // Stage 3: orientation and bias
  // A clockwise fan swaps p1 and p2. Its edges p0->p2, p2->p1 and p1->p0 are
  // the original edges 2, 1 and 0 negated, so we negate and reorder instead
  // of recomputing. The negation and the bias share one add:
  // E = ~(E_raw + bias - 1) when swapped, E_raw - bias otherwise.
  logic               swapped;
  logic               flat;
  logic [2:0]         minus_one;
  logic signed [36:0] edge_sum [3];
  logic [36:0]        edge_value [3];
  logic [17:0]        edge_a [3];
  logic [17:0]        edge_b [3];

  assign swapped = s2_area < 0;
  assign flat = s2_area == 0;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      minus_one[e] = swapped ? s2_owns_negative[e] : ~s2_owns_positive[e];
    end
    edge_sum[0] = 37'(s2_cross_term[0]) + 37'(s2_origin_term[0]) - 37'(minus_one[0]);
    edge_sum[1] = 37'(s2_cross_term[1]) + 37'(s2_origin_term[1]) - 37'(minus_one[1]);
    edge_sum[2] = 37'(s2_area) - 37'(s2_cross_term[0]) - 37'(s2_cross_term[1]) + 37'(s2_origin_term[2]) - 37'(minus_one[2]);
    for (int e = 0; e < 3; e++) begin
      edge_value[e] = swapped ? ~edge_sum[2 - e] : edge_sum[e];
      edge_a[e] = swapped ? -18'(s2_a[2 - e]) : 18'(s2_a[e]);
      edge_b[e] = swapped ? -18'(s2_b[2 - e]) : 18'(s2_b[e]);
    end
  end

  logic [24:0] s3_info;

  always_ff @(posedge s3_clk) begin
    out_a <= edge_a;
    out_b <= edge_b;
    out_e <= edge_value;
    out_bx_min <= s2_bx_min;
    out_bx_max <= s2_bx_max;
    out_by_min <= s2_by_min;
    out_by_max <= s2_by_max;
    out_walk <= ~s2_miss & ~flat;
    s3_info <= s2_info;
  end

  assign out_sign = s3_info[0];
  assign out_end = s3_info[1];
  assign out_even_odd = s3_info[2];
  assign out_slot = s3_info[4:3];
  assign out_tag = s3_info[12:5];
  assign out_tile_x = s3_info[18:13];
  assign out_tile_y = s3_info[24:19];

endmodule
