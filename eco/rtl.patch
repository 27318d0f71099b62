Release 1.1: the BIST results are kept across a core reset.

diff -ru a/rtl/wfs_mbist.sv b/rtl/wfs_mbist.sv
--- a/rtl/wfs_mbist.sv
+++ b/rtl/wfs_mbist.sv
@@ -263,7 +263,6 @@
       .WIDTH (48)
     ) collar (
       .clk       (gclk),
-      .rst_n     (rst_n),
       .clear     (state == QUIET),
       .check     (check_small),
       .expected  (expected_compare),
@@ -279,7 +278,6 @@
       .WIDTH (64)
     ) collar (
       .clk       (gclk),
-      .rst_n     (rst_n),
       .clear     (state == QUIET),
       .check     (check_compare),
       .expected  (expected_compare),
@@ -294,7 +292,6 @@
     .WIDTH (64)
   ) noise_state_collar (
     .clk       (gclk),
-    .rst_n     (rst_n),
     .clear     (state == QUIET),
     .check     (check_small),
     .expected  (expected_compare),
diff -ru a/rtl/wfs_mbist_collar.sv b/rtl/wfs_mbist_collar.sv
--- a/rtl/wfs_mbist_collar.sv
+++ b/rtl/wfs_mbist_collar.sv
@@ -3,7 +3,6 @@
   parameter int WIDTH = 64
 ) (
   input  logic             clk,
-  input  logic             rst_n,
   input  logic             clear,
   input  logic             check,
   input  logic             expected,
@@ -17,11 +16,10 @@
 
   assign mismatch = check & (rdata != {WIDTH{expected}});
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      fail <= 1'b0;
-      fail_addr <= '0;
-    end else if (clear) begin
+  // The result has no reset, so that a core reset after a run leaves it for
+  // the TAP to read. Each run clears it before its first compare.
+  always_ff @(posedge clk) begin
+    if (clear) begin
       fail <= 1'b0;
       fail_addr <= '0;
     end else if (mismatch && !fail) begin
