--- a/rtl/sutri_pfu.sv
+++ b/rtl/sutri_pfu.sv
@@ -96,6 +96,7 @@
   // verilator lint_on UNUSEDSIGNAL
   logic         queue_empty;
   logic         queue_full;
+  logic         queue_ready;
 
   sutri_fan_queue u_fan_queue (
     .clk           (clk),
@@ -103,7 +104,7 @@
     .test_mode     (test_mode),
     .accept_enable (banks_cleared),
     .fan_valid     (fan_valid),
-    .fan_ready     (fan_ready),
+    .fan_ready     (queue_ready),
     .fan_data      (fan_data),
     .entry_valid   (entry_valid),
     .entry_ready   (entry_ready),
@@ -112,6 +113,10 @@
     .full          (queue_full)
   );
 
+  // The ready registers clear one edge after their reset is asserted, so
+  // each ready pin is also held low by the reset itself.
+  assign fan_ready = queue_ready & core_rst_n;
+
   // edge setup
   logic        setup_valid;
   logic        setup_ready;
@@ -515,22 +520,26 @@
   );
 
   // configuration registers
+  logic config_awready;
+  logic config_wready;
+  logic config_arready;
+
   sutri_config u_config (
     .cfg_clk        (cfg_clk),
     .rst_n          (config_rst_n),
     .test_mode      (test_mode),
     .s_axi_awvalid  (s_axi_awvalid),
-    .s_axi_awready  (s_axi_awready),
+    .s_axi_awready  (config_awready),
     .s_axi_awaddr   (s_axi_awaddr),
     .s_axi_wvalid   (s_axi_wvalid),
-    .s_axi_wready   (s_axi_wready),
+    .s_axi_wready   (config_wready),
     .s_axi_wdata    (s_axi_wdata),
     .s_axi_wstrb    (s_axi_wstrb),
     .s_axi_bvalid   (s_axi_bvalid),
     .s_axi_bready   (s_axi_bready),
     .s_axi_bresp    (s_axi_bresp),
     .s_axi_arvalid  (s_axi_arvalid),
-    .s_axi_arready  (s_axi_arready),
+    .s_axi_arready  (config_arready),
     .s_axi_araddr   (s_axi_araddr),
     .s_axi_rvalid   (s_axi_rvalid),
     .s_axi_rready   (s_axi_rready),
@@ -553,6 +562,10 @@
     .paint_base     (paint_base)
   );
 
+  assign s_axi_awready = config_awready & config_rst_n;
+  assign s_axi_wready = config_wready & config_rst_n;
+  assign s_axi_arready = config_arready & config_rst_n;
+
   // The top's own chains are stitched after placement.
   assign scan_out[SCAN_CHAINS-1:4*SCAN_BANK+SCAN_COVER] = '0;
 
