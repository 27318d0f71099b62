--- a/rtl/maltonic_wfs.sv
+++ b/rtl/maltonic_wfs.sv
@@ -132,6 +132,7 @@
     .trst_n         (trst_n),
     .tms            (tms),
     .tdi            (tdi),
+    .scan_en        (scan_en),
     .tdo            (tdo),
     .tdo_en         (tdo_en),
     .bist_req       (bist_req),
--- a/rtl/wfs_tap.sv
+++ b/rtl/wfs_tap.sv
@@ -4,6 +4,7 @@
   input  logic         trst_n,
   input  logic         tms,
   input  logic         tdi,
+  input  logic         scan_en,
   output logic         tdo,
   output logic         tdo_en,
   output logic         bist_req,
@@ -14,7 +15,7 @@
   input  logic [107:0] bist_fail_addr
 );
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2574_6001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3574_6001;
   localparam int STATUS_BITS = 123;
 
   // Instructions
@@ -59,6 +60,7 @@
   logic                     refused_seen;
   logic                     aborted;
   logic                     start_bist;
+  logic                     request_rst_n;
 
   // CONTROLLER
   always_comb begin
@@ -133,31 +135,48 @@
 
   assign start_bist = (state == UPDATE_IR) & (instruction_shift == BIST_START);
 
+  // A scan shift (scan_mode and scan_en both high) clears the request and
+  // the done flag as trst_n does, since the shift overwrites the BIST
+  // results and the sequencer's state. tck is held while scan_en is high in
+  // scan mode, so this reset never ends near a tck edge. A run in scan mode
+  // with scan_en low, SCAN_CONFIG written back to 0 and a core reset leave
+  // the flag as they found it.
+  assign request_rst_n = trst_n & ~(scan_mode & scan_en);
+
   // Test-Logic-Reset clears the request like trst_n, because trst_n may be
   // tied high on the board. A refusal outranks done, since the core reset
   // that caused it has also cleared the results.
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
+  always_ff @(posedge tck or negedge request_rst_n) begin
+    if (!request_rst_n) begin
       bist_req <= 1'b0;
       done_flag <= 1'b0;
-      aborted <= 1'b0;
     end else if (state == TEST_LOGIC_RESET) begin
       bist_req <= 1'b0;
       done_flag <= 1'b0;
-      aborted <= 1'b0;
     end else if (start_bist) begin
       bist_req <= 1'b1;
       done_flag <= 1'b0;
-      aborted <= 1'b0;
     end else if (refused_seen) begin
       bist_req <= 1'b0;
-      aborted <= aborted | bist_req;
     end else if (done_seen) begin
       bist_req <= 1'b0;
       done_flag <= done_flag | bist_req;
     end
   end
 
+  // ABORTED keeps trst_n alone, so that a refusal seen before a scan test is
+  // still shown after it.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n)
+      aborted <= 1'b0;
+    else if (state == TEST_LOGIC_RESET)
+      aborted <= 1'b0;
+    else if (start_bist)
+      aborted <= 1'b0;
+    else if (refused_seen)
+      aborted <= aborted | bist_req;
+  end
+
   // DATA REGISTERS
   // The results are read only while the done flag is set, because only then
   // are they known to be stable in the core domain.
