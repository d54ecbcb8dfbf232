// Sutri-PFU top level: fan queue, edge setup, walker and broadcast hub
// feeding four stencil banks, the cover partition, configuration registers
// and the compositor layer pipe.
module sutri_pfu
  import sutri_pkg::SCAN_BANK;
  import sutri_pkg::SCAN_COVER;
  import sutri_pkg::SCAN_CHAINS;
(
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  input  logic         fan_valid,
  output logic         fan_ready,
  input  logic [127:0] fan_data,

  input  logic [511:0] cmp_in_data,
  input  logic [31:0]  cmp_in_side,
  output logic [511:0] cmp_out_data,
  output logic [31:0]  cmp_out_side,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  output logic [11:0]  pix_x,
  output logic [11:0]  pix_y,
  output logic [7:0]   pix_mask,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   s_axi_awprot,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   s_axi_arprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic       core_rst_n;
  logic       partition_rst_n;
  logic       config_rst_n;
  logic       banks_cleared;
  logic [3:0] bank_clearing;

  sutri_top_reset u_reset (
    .clk             (clk),
    .cfg_clk         (cfg_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .bank_clearing   (bank_clearing),
    .core_rst_n      (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .config_rst_n    (config_rst_n),
    .banks_cleared   (banks_cleared)
  );

  // compositor bus
  sutri_layer_pipe u_layer_pipe (
    .clk          (clk),
    .cmp_in_data  (cmp_in_data),
    .cmp_in_side  (cmp_in_side),
    .cmp_out_data (cmp_out_data),
    .cmp_out_side (cmp_out_side)
  );

  // fan queue
  logic         entry_valid;
  logic         entry_ready;
  // Bits 127:121 of a fan word are reserved and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] entry_data;
  // verilator lint_on UNUSEDSIGNAL
  logic         queue_empty;

  sutri_fan_queue u_fan_queue (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .accept_enable (banks_cleared),
    .fan_valid     (fan_valid),
    .fan_ready     (fan_ready),
    .fan_data      (fan_data),
    .entry_valid   (entry_valid),
    .entry_ready   (entry_ready),
    .entry_data    (entry_data),
    .empty         (queue_empty)
  );

  // edge setup
  logic        setup_valid;
  logic        setup_ready;
  logic [17:0] setup_a [3];
  logic [17:0] setup_b [3];
  logic [36:0] setup_e [3];
  logic [2:0]  setup_bx_min;
  logic [2:0]  setup_bx_max;
  logic [3:0]  setup_by_min;
  logic [3:0]  setup_by_max;
  logic        setup_walk;
  logic        setup_sign;
  logic        setup_end;
  logic        setup_even_odd;
  logic [1:0]  setup_slot;
  logic [7:0]  setup_tag;
  logic [5:0]  setup_tile_x;
  logic [5:0]  setup_tile_y;
  logic        setup_busy;

  sutri_edge_setup u_edge_setup (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .in_valid     (entry_valid),
    .in_ready     (entry_ready),
    .in_fan       (entry_data[120:0]),
    .out_valid    (setup_valid),
    .out_ready    (setup_ready),
    .out_a        (setup_a),
    .out_b        (setup_b),
    .out_e        (setup_e),
    .out_bx_min   (setup_bx_min),
    .out_bx_max   (setup_bx_max),
    .out_by_min   (setup_by_min),
    .out_by_max   (setup_by_max),
    .out_walk     (setup_walk),
    .out_sign     (setup_sign),
    .out_end      (setup_end),
    .out_even_odd (setup_even_odd),
    .out_slot     (setup_slot),
    .out_tag      (setup_tag),
    .out_tile_x   (setup_tile_x),
    .out_tile_y   (setup_tile_y),
    .busy         (setup_busy)
  );

  // walker
  logic        walk_valid;
  logic        walk_cover;
  logic        walk_sign;
  logic        walk_even_odd;
  logic        walk_pass_start;
  logic        walk_pass_end;
  logic [6:0]  walk_block;
  logic [17:0] walk_a [3];
  logic [17:0] walk_b [3];
  logic [36:0] walk_e [3];

  logic        crd_return;
  logic        crd_next_free;
  logic        crd_pass_done;
  logic [7:0]  crd_done_tag;
  logic        cover_return;
  logic        cover_next_free;
  logic        cover_pass_done;
  logic [7:0]  cover_done_tag;

  // credit return register
  // The credit wires cross the die from the cover to the walker, so they are
  // registered on arrival and the walker's logic starts from a flop.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      crd_return <= 1'b0;
      crd_next_free <= 1'b0;
      crd_pass_done <= 1'b0;
      crd_done_tag <= '0;
    end else begin
      crd_return <= cover_return;
      crd_next_free <= cover_next_free;
      crd_pass_done <= cover_pass_done;
      crd_done_tag <= cover_done_tag;
    end
  end
  logic        pnt_load;
  logic [1:0]  pnt_slot;
  logic [5:0]  pnt_tile_x;
  logic [5:0]  pnt_tile_y;
  logic [7:0]  pnt_tag;
  logic        empty_pass;
  logic        walker_busy;
  logic        passes_open;

  sutri_walker u_walker (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .fan_valid     (setup_valid),
    .fan_ready     (setup_ready),
    .fan_a         (setup_a),
    .fan_b         (setup_b),
    .fan_e         (setup_e),
    .fan_bx_min    (setup_bx_min),
    .fan_bx_max    (setup_bx_max),
    .fan_by_min    (setup_by_min),
    .fan_by_max    (setup_by_max),
    .fan_walk      (setup_walk),
    .fan_sign      (setup_sign),
    .fan_end       (setup_end),
    .fan_even_odd  (setup_even_odd),
    .fan_slot      (setup_slot),
    .fan_tag       (setup_tag),
    .fan_tile_x    (setup_tile_x),
    .fan_tile_y    (setup_tile_y),
    .bc_valid      (walk_valid),
    .bc_cover      (walk_cover),
    .bc_sign       (walk_sign),
    .bc_even_odd   (walk_even_odd),
    .bc_pass_start (walk_pass_start),
    .bc_pass_end   (walk_pass_end),
    .bc_block      (walk_block),
    .bc_a          (walk_a),
    .bc_b          (walk_b),
    .bc_e          (walk_e),
    .crd_return    (crd_return),
    .crd_next_free (crd_next_free),
    .crd_pass_done (crd_pass_done),
    .pnt_load      (pnt_load),
    .pnt_slot      (pnt_slot),
    .pnt_tile_x    (pnt_tile_x),
    .pnt_tile_y    (pnt_tile_y),
    .pnt_tag       (pnt_tag),
    .empty_pass    (empty_pass),
    .busy          (walker_busy),
    .passes_open   (passes_open)
  );

  // broadcast hub
  logic        bc_valid;
  logic        bc_cover;
  logic        bc_sign;
  logic        bc_even_odd;
  logic        bc_pass_start;
  logic        bc_pass_end;
  logic [6:0]  bc_block;
  logic [17:0] bc_a [3];
  logic [17:0] bc_b [3];
  logic [36:0] bc_e [3];
  logic        banks_busy;

  sutri_hub u_hub (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .in_valid      (walk_valid),
    .in_cover      (walk_cover),
    .in_sign       (walk_sign),
    .in_even_odd   (walk_even_odd),
    .in_pass_start (walk_pass_start),
    .in_pass_end   (walk_pass_end),
    .in_block      (walk_block),
    .in_a          (walk_a),
    .in_b          (walk_b),
    .in_e          (walk_e),
    .bc_valid      (bc_valid),
    .bc_cover      (bc_cover),
    .bc_sign       (bc_sign),
    .bc_even_odd   (bc_even_odd),
    .bc_pass_start (bc_pass_start),
    .bc_pass_end   (bc_pass_end),
    .bc_block      (bc_block),
    .bc_a          (bc_a),
    .bc_b          (bc_b),
    .bc_e          (bc_e),
    .banks_busy    (banks_busy)
  );

  // stencil banks
  // Banks 1 to 3 send the same block index and pass flags as bank 0 in the
  // same cycle, so only bank 0's copy goes on to the cover.
  // verilator lint_off UNUSEDSIGNAL
  logic        cov_valid [4];
  logic [6:0]  cov_block [4];
  logic        cov_pass_start [4];
  logic        cov_pass_end [4];
  // verilator lint_on UNUSEDSIGNAL
  logic [31:0] cov_bits [4];

  sutri_bank u_bank0 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SCAN_BANK*0 +: SCAN_BANK]),
    .scan_out       (scan_out[SCAN_BANK*0 +: SCAN_BANK]),
    .bank_id        (2'd0),
    .bc_valid       (bc_valid),
    .bc_cover       (bc_cover),
    .bc_sign        (bc_sign),
    .bc_even_odd    (bc_even_odd),
    .bc_pass_start  (bc_pass_start),
    .bc_pass_end    (bc_pass_end),
    .bc_block       (bc_block),
    .bc_a0          (bc_a[0]),
    .bc_b0          (bc_b[0]),
    .bc_a1          (bc_a[1]),
    .bc_b1          (bc_b[1]),
    .bc_a2          (bc_a[2]),
    .bc_b2          (bc_b[2]),
    .bc_e0          (bc_e[0]),
    .bc_e1          (bc_e[1]),
    .bc_e2          (bc_e[2]),
    .cov_valid      (cov_valid[0]),
    .cov_block      (cov_block[0]),
    .cov_bits       (cov_bits[0]),
    .cov_pass_start (cov_pass_start[0]),
    .cov_pass_end   (cov_pass_end[0]),
    .cov_clearing   (bank_clearing[0])
  );

  sutri_bank u_bank1 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SCAN_BANK*1 +: SCAN_BANK]),
    .scan_out       (scan_out[SCAN_BANK*1 +: SCAN_BANK]),
    .bank_id        (2'd1),
    .bc_valid       (bc_valid),
    .bc_cover       (bc_cover),
    .bc_sign        (bc_sign),
    .bc_even_odd    (bc_even_odd),
    .bc_pass_start  (bc_pass_start),
    .bc_pass_end    (bc_pass_end),
    .bc_block       (bc_block),
    .bc_a0          (bc_a[0]),
    .bc_b0          (bc_b[0]),
    .bc_a1          (bc_a[1]),
    .bc_b1          (bc_b[1]),
    .bc_a2          (bc_a[2]),
    .bc_b2          (bc_b[2]),
    .bc_e0          (bc_e[0]),
    .bc_e1          (bc_e[1]),
    .bc_e2          (bc_e[2]),
    .cov_valid      (cov_valid[1]),
    .cov_block      (cov_block[1]),
    .cov_bits       (cov_bits[1]),
    .cov_pass_start (cov_pass_start[1]),
    .cov_pass_end   (cov_pass_end[1]),
    .cov_clearing   (bank_clearing[1])
  );

  sutri_bank u_bank2 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SCAN_BANK*2 +: SCAN_BANK]),
    .scan_out       (scan_out[SCAN_BANK*2 +: SCAN_BANK]),
    .bank_id        (2'd2),
    .bc_valid       (bc_valid),
    .bc_cover       (bc_cover),
    .bc_sign        (bc_sign),
    .bc_even_odd    (bc_even_odd),
    .bc_pass_start  (bc_pass_start),
    .bc_pass_end    (bc_pass_end),
    .bc_block       (bc_block),
    .bc_a0          (bc_a[0]),
    .bc_b0          (bc_b[0]),
    .bc_a1          (bc_a[1]),
    .bc_b1          (bc_b[1]),
    .bc_a2          (bc_a[2]),
    .bc_b2          (bc_b[2]),
    .bc_e0          (bc_e[0]),
    .bc_e1          (bc_e[1]),
    .bc_e2          (bc_e[2]),
    .cov_valid      (cov_valid[2]),
    .cov_block      (cov_block[2]),
    .cov_bits       (cov_bits[2]),
    .cov_pass_start (cov_pass_start[2]),
    .cov_pass_end   (cov_pass_end[2]),
    .cov_clearing   (bank_clearing[2])
  );

  sutri_bank u_bank3 (
    .clk            (clk),
    .rst_n          (partition_rst_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[SCAN_BANK*3 +: SCAN_BANK]),
    .scan_out       (scan_out[SCAN_BANK*3 +: SCAN_BANK]),
    .bank_id        (2'd3),
    .bc_valid       (bc_valid),
    .bc_cover       (bc_cover),
    .bc_sign        (bc_sign),
    .bc_even_odd    (bc_even_odd),
    .bc_pass_start  (bc_pass_start),
    .bc_pass_end    (bc_pass_end),
    .bc_block       (bc_block),
    .bc_a0          (bc_a[0]),
    .bc_b0          (bc_b[0]),
    .bc_a1          (bc_a[1]),
    .bc_b1          (bc_b[1]),
    .bc_a2          (bc_a[2]),
    .bc_b2          (bc_b[2]),
    .bc_e0          (bc_e[0]),
    .bc_e1          (bc_e[1]),
    .bc_e2          (bc_e[2]),
    .cov_valid      (cov_valid[3]),
    .cov_block      (cov_block[3]),
    .cov_bits       (cov_bits[3]),
    .cov_pass_start (cov_pass_start[3]),
    .cov_pass_end   (cov_pass_end[3]),
    .cov_clearing   (bank_clearing[3])
  );

  // cover partition
  logic        paint_gradient;
  logic [31:0] paint_color0;
  logic [31:0] paint_color1;
  logic [31:0] paint_dx;
  logic [31:0] paint_dy;
  logic [31:0] paint_base;

  sutri_cover u_cover (
    .clk             (clk),
    .rst_n           (partition_rst_n),
    .cov0_valid      (cov_valid[0]),
    .cov0_block      (cov_block[0]),
    .cov0_pass_start (cov_pass_start[0]),
    .cov0_pass_end   (cov_pass_end[0]),
    .cov0_bits       (cov_bits[0]),
    .cov1_bits       (cov_bits[1]),
    .cov2_bits       (cov_bits[2]),
    .cov3_bits       (cov_bits[3]),
    .crd_return      (cover_return),
    .crd_next_free   (cover_next_free),
    .crd_pass_done   (cover_pass_done),
    .crd_done_tag    (cover_done_tag),
    .pnt_load        (pnt_load),
    .pnt_gradient    (paint_gradient),
    .pnt_color0      (paint_color0),
    .pnt_color1      (paint_color1),
    .pnt_dx          (paint_dx),
    .pnt_dy          (paint_dy),
    .pnt_base        (paint_base),
    .pnt_tile_x      (pnt_tile_x),
    .pnt_tile_y      (pnt_tile_y),
    .pnt_tag         (pnt_tag),
    .pix_valid       (pix_valid),
    .pix_ready       (pix_ready),
    .pix_data        (pix_data),
    .pix_x           (pix_x),
    .pix_y           (pix_y),
    .pix_mask        (pix_mask),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[4*SCAN_BANK +: SCAN_COVER]),
    .scan_out        (scan_out[4*SCAN_BANK +: SCAN_COVER])
  );

  // counters and status
  logic [31:0] status;
  logic [31:0] pass_started_count;
  logic [31:0] pass_done_count;
  logic [31:0] fan_count;
  logic [31:0] block_count;
  logic [31:0] beat_count;
  logic [31:0] stall_count;
  logic        idle;

  assign idle = queue_empty & ~setup_busy & ~walker_busy & ~banks_busy & ~passes_open;

  sutri_counters u_counters (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .test_mode          (test_mode),
    .fan_taken          (fan_valid & fan_ready),
    .stencil_block      (walk_valid & ~walk_cover),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pass_start         (pnt_load),
    .start_tag          (pnt_tag),
    .pass_done          (crd_pass_done),
    .done_tag           (crd_done_tag),
    .empty_pass         (empty_pass),
    .empty_tag          (pnt_tag),
    .idle               (idle),
    .clearing           (~banks_cleared),
    .status             (status),
    .pass_started_count (pass_started_count),
    .pass_done_count    (pass_done_count),
    .fan_count          (fan_count),
    .block_count        (block_count),
    .beat_count         (beat_count),
    .stall_count        (stall_count)
  );

  // configuration registers
  sutri_config u_config (
    .cfg_clk        (cfg_clk),
    .rst_n          (config_rst_n),
    .test_mode      (test_mode),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .status         (status),
    .pass_started   (pass_started_count),
    .pass_done      (pass_done_count),
    .fan_count      (fan_count),
    .block_count    (block_count),
    .beat_count     (beat_count),
    .stall_count    (stall_count),
    .paint_slot     (pnt_slot),
    .paint_gradient (paint_gradient),
    .paint_color0   (paint_color0),
    .paint_color1   (paint_color1),
    .paint_dx       (paint_dx),
    .paint_dy       (paint_dy),
    .paint_base     (paint_base)
  );

  // The top's own chains are stitched after placement.
  assign scan_out[SCAN_CHAINS-1:4*SCAN_BANK+SCAN_COVER] = '0;

endmodule
