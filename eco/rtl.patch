diff --git a/design.json b/design.json
index 7285c49..067ee8b 100644
--- a/design.json
+++ b/design.json
@@ -13,6 +13,7 @@
     "rtl/lane.sv",
     "rtl/lastovo_datapath.sv",
     "rtl/monitor.sv",
+    "rtl/corrections.sv",
     "rtl/scheduler.sv",
     "rtl/loader.sv",
     "rtl/unloader.sv",
diff --git a/rtl/corrections.sv b/rtl/corrections.sv
new file mode 100644
index 0000000..e0ab67f
--- /dev/null
+++ b/rtl/corrections.sv
@@ -0,0 +1,58 @@
+// Corrected-bit count
+
+module corrections #(
+  parameter int LANES = 16
+) (
+  input  logic              clk,
+  input  logic              rst,
+  input  logic              clear,
+  input  logic [LANES-1:0]  hd_up,
+  input  logic [LANES-1:0]  hd_down,
+  output logic [14:0]       count
+);
+
+  localparam int QUADS = LANES / 4;
+
+  logic [LANES-1:0] up_held;
+  logic [LANES-1:0] down_held;
+  logic [QUADS-1:0][3:0] quad_delta;
+  logic [5:0] delta_sum;
+  logic [5:0] delta;
+
+  // Hold the lanes' reports
+  always_ff @(posedge clk) begin
+    up_held <= hd_up;
+    down_held <= hd_down;
+  end
+
+  // Count rises less falls in groups of four lanes
+  always_ff @(posedge clk) begin
+    for (int q = 0; q < QUADS; q++) begin
+      quad_delta[q] <= 4'(up_held[4 * q]) + 4'(up_held[4 * q + 1]) + 4'(up_held[4 * q + 2])
+                     + 4'(up_held[4 * q + 3]) - 4'(down_held[4 * q]) - 4'(down_held[4 * q + 1])
+                     - 4'(down_held[4 * q + 2]) - 4'(down_held[4 * q + 3]);
+    end
+  end
+
+  // Add the groups
+  always_comb begin
+    delta_sum = '0;
+    for (int q = 0; q < QUADS; q++) begin
+      delta_sum = delta_sum + 6'(signed'(quad_delta[q]));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    delta <= delta_sum;
+  end
+
+  // Accumulate the count of the codeword
+  always_ff @(posedge clk) begin
+    if (rst | clear) begin
+      count <= '0;
+    end else begin
+      count <= count + 15'(signed'(delta));
+    end
+  end
+
+endmodule
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 3355511..9553ffb 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -23,6 +23,7 @@ module lane #(
   output logic [3:0][3:0]           magnitude,
   output logic [3:0]                sign_toggle,
   output logic                      hd_toggle,
+  output logic                      hd_flipped,
 
   input  logic                      valid_c5,
   input  logic [RB-1:0]             res_c5,
@@ -250,6 +251,9 @@ module lane #(
     code_c5 <= code_c4;
   end
 
+  // Compare the hard decision with the read's
+  assign hd_flipped = hd_c5 ^ llr_table[4 * code_c5 + 3];
+
   // Collect the results in the write-back buffer
   always_ff @(posedge clk) begin
     for (int w = 0; w < 2; w++) begin
diff --git a/rtl/lastovo.sv b/rtl/lastovo.sv
index 0f3e4ba..f17adec 100644
--- a/rtl/lastovo.sv
+++ b/rtl/lastovo.sv
@@ -87,6 +87,9 @@ module lastovo #(
   logic [11:0] unsat;
   logic [3:0][LANES-1:0] par_rise;
   logic [3:0][LANES-1:0] par_fall;
+  logic [LANES-1:0] hd_up;
+  logic [LANES-1:0] hd_down;
+  logic [14:0] corrections;
   logic [255:0] chan_rdata;
   logic [255:0] sign_rdata;
   logic [255:0] chan_wdata;
@@ -228,7 +231,21 @@ module lastovo #(
     .chan_wdata(chan_wdata),
     .sign_wdata(sign_wdata),
     .par_rise(par_rise),
-    .par_fall(par_fall)
+    .par_fall(par_fall),
+    .hd_up(hd_up),
+    .hd_down(hd_down)
+  );
+
+  // Count the bits that the decode changed
+  corrections #(
+    .LANES(LANES)
+  ) u_corr (
+    .clk(clk),
+    .rst(rst),
+    .clear(vacant),
+    .hd_up(hd_up),
+    .hd_down(hd_down),
+    .count(corrections)
   );
 
   // Hold codes, hard decisions and edge signs
@@ -298,7 +315,8 @@ module lastovo #(
     .converged(converged),
     .iterations(iterations),
     .decode_cycles(decode_cycles),
-    .last_status({stat_frame_error, stat_gave_up, stat_converged, stat_unsat, stat_iterations})
+    .last_status({stat_frame_error, stat_gave_up, stat_converged, stat_unsat, stat_iterations}),
+    .corrections(corrections)
   );
 
   // Cross the register port into the core
diff --git a/rtl/lastovo_datapath.sv b/rtl/lastovo_datapath.sv
index 2d8653f..f19d0dc 100644
--- a/rtl/lastovo_datapath.sv
+++ b/rtl/lastovo_datapath.sv
@@ -39,7 +39,9 @@ module lastovo_datapath #(
   output logic [255:0]                 sign_wdata,
 
   output logic [3:0][LANES-1:0]        par_rise,
-  output logic [3:0][LANES-1:0]        par_fall
+  output logic [3:0][LANES-1:0]        par_fall,
+  output logic [LANES-1:0]             hd_up,
+  output logic [LANES-1:0]             hd_down
 );
 
   localparam int HALF = RES / 2;
@@ -48,12 +50,13 @@ module lastovo_datapath #(
   logic [7:1]         valid_c;
   logic [5:1][RB-1:0] res_c;
   logic [5:1]         buffer_c;
-  logic [2:1]         init_c;
+  logic [5:1]         init_c;
 
   logic [3:0][LANES-1:0][4:0] lane_message;
   logic [LANES-1:0][3:0][3:0] lane_magnitude;
   logic [LANES-1:0][3:0]      lane_sign_toggle;
   logic [LANES-1:0]           lane_hd_toggle;
+  logic [LANES-1:0]           lane_hd_flipped;
 
   // Track issued residues for the lanes and the writes
   always_ff @(posedge clk) begin
@@ -67,7 +70,7 @@ module lastovo_datapath #(
   always_ff @(posedge clk) begin
     res_c <= {res_c[4:1], iss_res};
     buffer_c <= {buffer_c[4:1], iss_wb};
-    init_c <= {init_c[1], iss_init};
+    init_c <= {init_c[4:1], iss_init};
   end
 
   // Lanes
@@ -121,6 +124,7 @@ module lastovo_datapath #(
       .magnitude   (lane_magnitude[l]),
       .sign_toggle (lane_sign_toggle[l]),
       .hd_toggle   (lane_hd_toggle[l]),
+      .hd_flipped  (lane_hd_flipped[l]),
       .valid_c5    (valid_c[5]),
       .res_c5      (res_c[5]),
       .buffer_c5   (buffer_c[5]),
@@ -131,6 +135,11 @@ module lastovo_datapath #(
     );
   end
 
+  // Report hard decisions that leave or return to the read's
+  // Load is left out, because it sets every hard decision to the read's.
+  assign hd_up = {LANES{valid_c[5] & ~init_c[5]}} & lane_hd_toggle & lane_hd_flipped;
+  assign hd_down = {LANES{valid_c[5] & ~init_c[5]}} & lane_hd_toggle & ~lane_hd_flipped;
+
   // Row groups
   for (genvar g = 0; g < 4; g++) begin : g_group
     logic                  group_clk;
diff --git a/rtl/reg_file.sv b/rtl/reg_file.sv
index fbf5e8a..589e547 100644
--- a/rtl/reg_file.sv
+++ b/rtl/reg_file.sv
@@ -23,7 +23,8 @@ module reg_file (
   input  logic         converged,
   input  logic [7:0]   iterations,
   input  logic [19:0]  decode_cycles,
-  input  logic [22:0]  last_status
+  input  logic [22:0]  last_status,
+  input  logic [14:0]  corrections
 );
 
   localparam logic [7:0] ADDR_ID = 8'h00;
@@ -36,8 +37,11 @@ module reg_file (
   localparam logic [7:0] ADDR_ITERATIONS = 8'h0A;
   localparam logic [7:0] ADDR_DEC_CYCLES = 8'h0B;
   localparam logic [7:0] ADDR_LAST_STATUS = 8'h0C;
+  localparam logic [7:0] ADDR_CORRECTED = 8'h0D;
+  localparam logic [7:0] ADDR_REVISION = 8'h0E;
 
   localparam logic [31:0] ID_VALUE = 32'h4C44_5043;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   logic [31:0] llr_table;
   logic [3:0] offset;
@@ -47,6 +51,7 @@ module reg_file (
   logic [31:0] failures;
   logic [31:0] iteration_total;
   logic [31:0] cycle_total;
+  logic [14:0] corrected;
   logic write;
   logic failed;
 
@@ -98,6 +103,15 @@ module reg_file (
     end
   end
 
+  // Keep the last decode's corrected-bit count
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      corrected <= '0;
+    end else if (stop) begin
+      corrected <= corrections;
+    end
+  end
+
   // Read a register
   always_comb begin
     case (acc_addr)
@@ -111,6 +125,8 @@ module reg_file (
       ADDR_ITERATIONS: acc_rdata = iteration_total;
       ADDR_DEC_CYCLES: acc_rdata = cycle_total;
       ADDR_LAST_STATUS: acc_rdata = 32'(last_status);
+      ADDR_CORRECTED: acc_rdata = 32'(corrected);
+      ADDR_REVISION: acc_rdata = REVISION_VALUE;
       default: acc_rdata = '0;
     endcase
   end
