--- a/rtl/sutri_bank.sv
+++ b/rtl/sutri_bank.sv
@@ -4,6 +4,9 @@
 // cover block reports which lanes are inside the path and clears them. The
 // pipeline is never stalled, and a block read at the edge that writes the
 // previous block takes the forward register instead of the macro data.
+// A stencil block reads and writes only the rows that hold a covered lane,
+// so each row keeps its own forward hit, and a row that was not written is
+// never taken from the forward register.
 module sutri_bank
   import sutri_pkg::BANK_LANES;
   import sutri_pkg::BLOCK_W;
@@ -223,7 +226,7 @@
   logic                  s2_clk;
   logic [3:0]            s2_write;
   logic                  s2_report;
-  logic                  s2_hit;
+  logic [ROWS-1:0]       s2_hit;
   logic                  s2_upper;
   logic                  s2_zero;
   logic                  s2_sign;
@@ -233,10 +236,23 @@
   logic [BLOCK_BITS-1:0] s2_block;
   logic [BANK_LANES-1:0] s2_covered;
 
-  // forward compare
-  logic s1_hit;
+  // row accesses and forward compare
+  // A row is used by a cover block in its half, and by a stencil block in
+  // its half when one of its lanes is covered. A row hits when the block
+  // ahead wrote the same macro at the same word; at 16 lanes that block
+  // worked on the other half, so the compare never hits there. A hit on a
+  // row of the half that is not used is harmless, since that row is neither
+  // read nor written.
+  logic [ROWS-1:0] s1_row_covered;
+  logic [3:0]      s1_access;
+  logic [3:0]      s1_hit;
+  logic            s1_same_word;
 
-  assign s1_hit = s1_valid & (|s2_write) & (s1_block == s2_block) & (s1_upper == s2_upper);
+  for (genvar r = 0; r < ROWS; r++) begin : g_row_covered
+    assign s1_row_covered[r] = |s1_covered[r * BLOCK_W +: BLOCK_W];
+  end
+
+  assign s1_same_word = s1_block == s2_block;
 
   sutri_clock_gate u_s2_gate (
     .clk       (clk),
@@ -247,7 +263,6 @@
   );
 
   always_ff @(posedge s2_clk) begin
-    s2_hit <= s1_hit;
     s2_zero <= s1_cover | clear_active;
     s2_sign <= s1_sign;
     s2_even_odd <= s1_even_odd;
@@ -279,8 +294,30 @@
       assign in_half = s1_upper == (m >= ROWS);
     end
 
-    assign s1_read[m] = s1_valid & in_half & ~s1_hit;
-    assign s2_write_next[m] = clear_active | (s1_valid & in_half);
+    assign s1_access[m] = s1_valid & in_half & (s1_cover | s1_row_covered[m % ROWS]);
+    assign s1_hit[m] = in_half & s2_write[m] & s1_same_word;
+    assign s1_read[m] = s1_access[m] & ~s1_hit[m];
+    assign s2_write_next[m] = clear_active | s1_access[m];
+  end
+
+  // Each row's hit is taken in S2 from the macro of that row in the
+  // block's half.
+  for (genvar r = 0; r < ROWS; r++) begin : g_hit
+    logic hit_next;
+
+    if (HALVES == 1) begin : g_full
+      assign hit_next = s1_hit[r];
+    end else begin : g_half
+      assign hit_next = s1_hit[r] | s1_hit[r + ROWS];
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        s2_hit[r] <= 1'b0;
+      end else begin
+        s2_hit[r] <= hit_next;
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -309,7 +346,7 @@
       assign stored_word = s2_upper ? read_word[r + ROWS] : read_word[r];
     end
 
-    assign count_word[r] = s2_hit ? forward_word[r] : stored_word;
+    assign count_word[r] = s2_hit[r] ? forward_word[r] : stored_word;
   end
 
   for (genvar lane = 0; lane < BANK_LANES; lane++) begin : g_lane
@@ -328,24 +365,41 @@
   end
 
   // forward register
-  logic forward_clk;
+  // Each row is loaded only when it is written, to save its clock. A row
+  // skipped by the block in S2 is kept from the next block by the compare's
+  // write term, not by this gate.
+  for (genvar r = 0; r < ROWS; r++) begin : g_forward
+    logic              forward_enable;
+    logic              forward_clk;
+    logic [WORD_W-1:0] forward_row;
 
-  sutri_clock_gate u_forward_gate (
-    .clk       (clk),
-    .rst_n     (rst_n),
-    .enable    (|s2_write),
-    .test_mode (test_mode),
-    .gated_clk (forward_clk)
-  );
+    if (HALVES == 1) begin : g_full
+      assign forward_enable = s2_write[r];
+    end else begin : g_half
+      assign forward_enable = s2_write[r] | s2_write[r + ROWS];
+    end
+
+    sutri_clock_gate u_forward_gate (
+      .clk       (clk),
+      .rst_n     (rst_n),
+      .enable    (forward_enable),
+      .test_mode (test_mode),
+      .gated_clk (forward_clk)
+    );
+
+    always_ff @(posedge forward_clk) begin
+      forward_row <= next_word[r];
+    end
 
-  always_ff @(posedge forward_clk) begin
-    forward_word <= next_word;
+    assign forward_word[r] = forward_row;
   end
 
   // count macros
   for (genvar m = 0; m < 4; m++) begin : g_macro
     sutri_sram_128x64 u_sram (
       .clk        (clk),
+      .rst_n      (rst_n),
+      .test_mode  (test_mode),
       .read_en    (s1_read[m]),
       .read_addr  (s1_block),
       .read_data  (read_word[m]),
--- a/rtl/sutri_fan_queue.sv
+++ b/rtl/sutri_fan_queue.sv
@@ -3,6 +3,7 @@
 // from the count of words taken and not yet read, so a word taken at the
 // last edge always finds an entry. A word written at one edge is read from
 // the next edge on, because a read at the write edge returns the old word.
+// The macros are clocked only on a push (write) and a pop (read).
 module sutri_fan_queue (
   input  logic         clk,
   input  logic         rst_n,
@@ -61,6 +62,8 @@
   // storage
   sutri_sram_64x64 u_low (
     .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
     .read_en    (read_go),
     .read_addr  (read_pointer),
     .read_data  (entry_data[63:0]),
@@ -71,6 +74,8 @@
 
   sutri_sram_64x64 u_high (
     .clk        (clk),
+    .rst_n      (rst_n),
+    .test_mode  (test_mode),
     .read_en    (read_go),
     .read_addr  (read_pointer),
     .read_data  (entry_data[127:64]),
--- a/rtl/sutri_sram_128x64.sv
+++ b/rtl/sutri_sram_128x64.sv
@@ -1,5 +1,9 @@
+// Each port has its own clock gate, because the macro draws its clock pin's
+// energy at every edge whether or not the port is enabled.
 module sutri_sram_128x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        read_en,
   input  logic [6:0]  read_addr,
   output logic [63:0] read_data,
@@ -8,12 +12,31 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  sutri_clock_gate u_read_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (read_en),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
+  sutri_clock_gate u_write_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (write_en),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_en),
     .raddr_in  (read_addr),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_en),
     .waddr_in  (write_addr),
     .wdata_in  (write_data),
--- a/rtl/sutri_sram_64x64.sv
+++ b/rtl/sutri_sram_64x64.sv
@@ -1,5 +1,9 @@
+// Each port has its own clock gate, because the macro draws its clock pin's
+// energy at every edge whether or not the port is enabled.
 module sutri_sram_64x64 (
   input  logic        clk,
+  input  logic        rst_n,
+  input  logic        test_mode,
   input  logic        read_en,
   input  logic [5:0]  read_addr,
   output logic [63:0] read_data,
@@ -8,12 +12,31 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+
+  sutri_clock_gate u_read_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (read_en),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
+  sutri_clock_gate u_write_gate (
+    .clk       (clk),
+    .rst_n     (rst_n),
+    .enable    (write_en),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read_en),
     .raddr_in  (read_addr),
     .rdata_out (read_data),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_en),
     .waddr_in  (write_addr),
     .wdata_in  (write_data),
