package sutri_pkg;

  // lanes per bank: 32 gives one block a cycle, 16 one block every second cycle
  localparam int BANK_LANES = 32;

  // block and tile geometry
  localparam int BLOCK_W = 8;
  localparam int BLOCK_H = 4;
  localparam int BLOCK_BITS = 7;

  // edge coefficients in the broadcast
  localparam int COEF_W = 18;
  localparam int EDGE_W = 37;

  // coverage credits and FIFO depth
  localparam int COV_DEPTH = 8;

  // fan queue
  localparam int FANQ_DEPTH = 64;

  // scan chains per level and domain
  localparam int SCAN_BANK = 4;
  localparam int SCAN_COVER = 12;
  localparam int SCAN_TOP_CLK = 18;
  localparam int SCAN_TOP_CFG = 6;
  localparam int SCAN_CHAINS = 4 * SCAN_BANK + SCAN_COVER + SCAN_TOP_CLK + SCAN_TOP_CFG;

endpackage
