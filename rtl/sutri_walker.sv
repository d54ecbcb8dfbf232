// Walker: steps each fan's block box in row-major order and sends one block
// per broadcast slot, moving the origin edge values by A * 128 per block in x
// and B * 64 per row. It keeps the union box of the path, and after the end
// fan it starts the cover pass (paint load into the cover partition) and walks
// that box again as cover blocks, each against a coverage credit. A path
// without blocks gets no cover walk; it is reported as a pass that starts
// and finishes at once, after every earlier pass has finished.
module sutri_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        fan_valid,
  output logic        fan_ready,
  input  logic [17:0] fan_a [3],
  input  logic [17:0] fan_b [3],
  input  logic [36:0] fan_e [3],
  input  logic [2:0]  fan_bx_min,
  input  logic [2:0]  fan_bx_max,
  input  logic [3:0]  fan_by_min,
  input  logic [3:0]  fan_by_max,
  input  logic        fan_walk,
  input  logic        fan_sign,
  input  logic        fan_end,
  input  logic        fan_even_odd,
  input  logic [1:0]  fan_slot,
  input  logic [7:0]  fan_tag,
  input  logic [5:0]  fan_tile_x,
  input  logic [5:0]  fan_tile_y,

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

  input  logic        crd_return,
  input  logic        crd_next_free,
  input  logic        crd_pass_done,
  output logic        pnt_load,
  output logic [1:0]  pnt_slot,
  output logic [5:0]  pnt_tile_x,
  output logic [5:0]  pnt_tile_y,
  output logic [7:0]  pnt_tag,

  output logic        empty_pass,
  output logic        busy,
  output logic        passes_open
);

  localparam int CREDIT_W = $clog2(sutri_pkg::COV_DEPTH + 1);

  logic                walk_active;
  logic                walk_cover;
  logic                walk_first;
  logic                walk_sign;
  logic                walk_even_odd;
  logic                end_pending;
  logic                free_wait;
  logic                hold;
  logic [CREDIT_W-1:0] credits;
  logic [3:0]          open_count;

  logic [2:0]          bound_bx_min;
  logic [2:0]          bound_bx_max;
  logic [3:0]          bound_by_max;
  logic [2:0]          block_x;
  logic [3:0]          block_y;
  logic [17:0]         coef_a [3];
  logic [17:0]         coef_b [3];
  logic [36:0]         edge_block [3];
  logic [36:0]         edge_row [3];

  logic                path_hit;
  logic [2:0]          path_bx_min;
  logic [2:0]          path_bx_max;
  logic [3:0]          path_by_min;
  logic [3:0]          path_by_max;

  // control
  logic last_block;
  logic emit;
  logic step;
  logic walk_free;
  logic fan_load;
  logic path_done;
  logic cover_start;

  assign last_block = (block_x == bound_bx_max) & (block_y == bound_by_max);
  assign emit = walk_active & ~hold & (~walk_cover | (credits != '0));
  assign step = emit & ~last_block;
  assign walk_free = ~walk_active | (emit & last_block);

  assign fan_ready = ~end_pending & walk_free;
  assign fan_load = fan_valid & fan_ready;

  assign path_done = end_pending & walk_free;
  assign cover_start = path_done & path_hit & crd_next_free & ~free_wait;
  assign empty_pass = path_done & ~path_hit & (open_count == '0);

  // At 16 lanes a bank needs two cycles per block.
  if (sutri_pkg::BANK_LANES == 16) begin : g_half_rate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold <= 1'b0;
      end else begin
        hold <= emit;
      end
    end
  end else begin : g_full_rate
    assign hold = 1'b0;
  end

  // walk state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_active <= 1'b0;
      walk_cover <= 1'b0;
      walk_first <= 1'b0;
      walk_sign <= 1'b0;
      walk_even_odd <= 1'b0;
      end_pending <= 1'b0;
    end else if (cover_start) begin
      walk_active <= 1'b1;
      walk_cover <= 1'b1;
      walk_first <= 1'b1;
      walk_sign <= 1'b0;
      end_pending <= 1'b0;
    end else if (fan_load) begin
      walk_active <= fan_walk;
      walk_cover <= 1'b0;
      walk_first <= 1'b0;
      walk_sign <= fan_sign;
      walk_even_odd <= fan_even_odd;
      end_pending <= fan_end;
    end else begin
      if (emit) begin
        walk_active <= ~last_block;
        walk_first <= 1'b0;
      end
      if (empty_pass) begin
        end_pending <= 1'b0;
      end
    end
  end

  // coefficients and bounds
  // A cover walk loads zero coefficients, so its edge fields stay 0 while
  // the same step logic moves the block position.
  logic coef_clk;

  sutri_clock_gate u_coef_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fan_load | cover_start),
    .test_mode (test_mode),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    if (cover_start) begin
      bound_bx_min <= path_bx_min;
      bound_bx_max <= path_bx_max;
      bound_by_max <= path_by_max;
      for (int e = 0; e < 3; e++) begin
        coef_a[e] <= '0;
        coef_b[e] <= '0;
      end
    end else begin
      bound_bx_min <= fan_bx_min;
      bound_bx_max <= fan_bx_max;
      bound_by_max <= fan_by_max;
      coef_a <= fan_a;
      coef_b <= fan_b;
    end
  end

  // block position and edge values
  logic edge_clk;

  sutri_clock_gate u_edge_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fan_load | cover_start | step),
    .test_mode (test_mode),
    .gated_clk (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    if (cover_start) begin
      block_x <= path_bx_min;
      block_y <= path_by_min;
      for (int e = 0; e < 3; e++) begin
        edge_block[e] <= '0;
        edge_row[e] <= '0;
      end
    end else if (fan_load) begin
      block_x <= fan_bx_min;
      block_y <= fan_by_min;
      edge_block <= fan_e;
      edge_row <= fan_e;
    end else if (block_x != bound_bx_max) begin
      block_x <= block_x + 3'd1;
      for (int e = 0; e < 3; e++) begin
        edge_block[e] <= edge_block[e] + {{12{coef_a[e][17]}}, coef_a[e], 7'b0};
      end
    end else begin
      block_x <= bound_bx_min;
      block_y <= block_y + 4'd1;
      for (int e = 0; e < 3; e++) begin
        edge_block[e] <= edge_row[e] + {{13{coef_b[e][17]}}, coef_b[e], 6'b0};
        edge_row[e] <= edge_row[e] + {{13{coef_b[e][17]}}, coef_b[e], 6'b0};
      end
    end
  end

  // path box and paint selection
  logic path_box_clk;
  logic path_info_clk;

  sutri_clock_gate u_path_box_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fan_load & fan_walk),
    .test_mode (test_mode),
    .gated_clk (path_box_clk)
  );

  always_ff @(posedge path_box_clk) begin
    if (path_hit) begin
      path_bx_min <= (fan_bx_min < path_bx_min) ? fan_bx_min : path_bx_min;
      path_bx_max <= (fan_bx_max > path_bx_max) ? fan_bx_max : path_bx_max;
      path_by_min <= (fan_by_min < path_by_min) ? fan_by_min : path_by_min;
      path_by_max <= (fan_by_max > path_by_max) ? fan_by_max : path_by_max;
    end else begin
      path_bx_min <= fan_bx_min;
      path_bx_max <= fan_bx_max;
      path_by_min <= fan_by_min;
      path_by_max <= fan_by_max;
    end
  end

  sutri_clock_gate u_path_info_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .enable    (fan_load),
    .test_mode (test_mode),
    .gated_clk (path_info_clk)
  );

  always_ff @(posedge path_info_clk) begin
    pnt_slot <= fan_slot;
    pnt_tag <= fan_tag;
    pnt_tile_x <= fan_tile_x;
    pnt_tile_y <= fan_tile_y;
  end

  // passes and credits
  // pnt_load leaves here a cycle after the start and crd_next_free falls a
  // cycle after that, so after a start we wait to see the flag low before a
  // 1 counts as free again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_hit <= 1'b0;
      pnt_load <= 1'b0;
      free_wait <= 1'b0;
      credits <= CREDIT_W'(sutri_pkg::COV_DEPTH);
      open_count <= '0;
    end else begin
      path_hit <= ~cover_start & (path_hit | (fan_load & fan_walk));
      pnt_load <= cover_start;
      free_wait <= cover_start | (free_wait & crd_next_free);
      credits <= credits + CREDIT_W'(crd_return) - CREDIT_W'(emit & walk_cover);
      open_count <= open_count + 4'(cover_start) - 4'(crd_pass_done);
    end
  end

  // broadcast
  assign bc_valid = emit;
  assign bc_cover = walk_cover;
  assign bc_sign = walk_sign;
  assign bc_even_odd = walk_even_odd;
  assign bc_pass_start = walk_cover & walk_first;
  assign bc_pass_end = walk_cover & last_block;
  assign bc_block = {block_y, block_x};
  assign bc_a = coef_a;
  assign bc_b = coef_b;
  assign bc_e = edge_block;

  assign busy = walk_active | end_pending | pnt_load;
  assign passes_open = open_count != '0;

endmodule
