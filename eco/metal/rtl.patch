diff -ruN a/rtl/sutri_config.sv b/rtl/sutri_config.sv
--- a/rtl/sutri_config.sv
+++ b/rtl/sutri_config.sv
@@ -66,7 +66,7 @@
 
   assign write_slot_area = (s_axi_awaddr[11:8] == 4'h1) & ~s_axi_awaddr[7] & (s_axi_awaddr[4:2] <= 3'd5) & (s_axi_awaddr[1:0] == 2'b00);
   assign write_commit = s_axi_awaddr == 12'h020;
-  assign write_ok = write_slot_area | write_commit;
+  assign write_ok = write_slot_area | (write_commit & s_axi_wstrb[0]);
 
   always_ff @(posedge cfg_clk) begin
     if (!rst_n) begin
diff -ruN a/rtl/sutri_counters.sv b/rtl/sutri_counters.sv
--- a/rtl/sutri_counters.sv
+++ b/rtl/sutri_counters.sv
@@ -18,6 +18,7 @@
   input  logic [7:0]  empty_tag,
   input  logic        idle,
   input  logic        clearing,
+  input  logic        queue_full,
 
   output logic [31:0] status,
   output logic [31:0] pass_started_count,
@@ -120,6 +121,6 @@
     end
   end
 
-  assign status = {8'b0, last_done, last_started, 6'b0, status_clearing, status_idle};
+  assign status = {8'b0, last_done, last_started, 5'b0, queue_full, status_clearing, status_idle};
 
 endmodule
diff -ruN a/rtl/sutri_fan_queue.sv b/rtl/sutri_fan_queue.sv
--- a/rtl/sutri_fan_queue.sv
+++ b/rtl/sutri_fan_queue.sv
@@ -17,7 +17,8 @@
   input  logic         entry_ready,
   output logic [127:0] entry_data,
 
-  output logic         empty
+  output logic         empty,
+  output logic         full
 );
 
   localparam int ADDR_W = $clog2(sutri_pkg::FANQ_DEPTH);
@@ -104,5 +105,7 @@
   end
 
   assign empty = (occupancy == '0) & ~entry_valid;
+  // The count never passes the depth, so its top bit alone marks a full queue.
+  assign full = occupancy[COUNT_W-1];
 
 endmodule
diff -ruN a/rtl/sutri_pfu.sv b/rtl/sutri_pfu.sv
--- a/rtl/sutri_pfu.sv
+++ b/rtl/sutri_pfu.sv
@@ -95,6 +95,7 @@
   logic [127:0] entry_data;
   // verilator lint_on UNUSEDSIGNAL
   logic         queue_empty;
+  logic         queue_full;
 
   sutri_fan_queue u_fan_queue (
     .clk           (clk),
@@ -107,7 +108,8 @@
     .entry_valid   (entry_valid),
     .entry_ready   (entry_ready),
     .entry_data    (entry_data),
-    .empty         (queue_empty)
+    .empty         (queue_empty),
+    .full          (queue_full)
   );
 
   // edge setup
@@ -501,6 +503,7 @@
     .empty_tag          (pnt_tag),
     .idle               (idle),
     .clearing           (~banks_cleared),
+    .queue_full         (queue_full),
     .status             (status),
     .pass_started_count (pass_started_count),
     .pass_done_count    (pass_done_count),
