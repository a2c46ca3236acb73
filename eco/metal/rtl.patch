diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index 589e547..ba2e644 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -41,7 +41,7 @@ module reg_file (
   localparam logic [7:0] ADDR_REVISION = 8'h0E;
 
   localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0104;
 
   logic [31:0] llr_table;
   logic [3:0] offset;
@@ -53,6 +53,7 @@ module reg_file (
   logic [31:0] cycle_total;
   logic [14:0] corrected;
   logic write;
+  logic clear;
   logic failed;
 
   // Write the configuration registers
@@ -87,10 +88,12 @@ module reg_file (
   end
 
   // Add each finished decode to the counters
+  // A write to CODEWORDS clears the four counters, and wins over a decode that stops in the same cycle.
   assign failed = ~converged;
+  assign clear = write & (acc_addr == ADDR_CODEWORDS);
 
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst | clear) begin
       codewords <= '0;
       failures <= '0;
       iteration_total <= '0;
