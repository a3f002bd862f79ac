diff -ru a/rtl/combiner_lane.sv b/rtl/combiner_lane.sv
--- a/rtl/combiner_lane.sv
+++ b/rtl/combiner_lane.sv
@@ -28,6 +28,7 @@
   output logic         out_phase,
   output logic [1:0]   out_line,
   output logic         out_last,
+  output logic         out_saturated,
 
   output logic         cal_valid,
   output logic         cal_set,
@@ -83,7 +84,7 @@
   logic lane_clk;
 
   assign lane_busy = slot | operand_image | operand_cal | stage3_image | stage3_cal | stage4_image | stage4_cal
-                   | stage5_image | stage5_cal;
+                   | stage5_image | stage5_cal | out_saturated;
 
   clock_gate u_lane_gate (
     .clk         (clk),
@@ -384,6 +385,13 @@
 
   // The sums already carry 2^12, so an exact tie shows as zero low bits, and
   // clearing the quotient LSB turns half up into half to even without a carry
+  function automatic logic out_of_range(logic [WIDTH-1:0] value);
+    logic [WIDTH-14:0] quotient;
+
+    quotient = value[WIDTH-1:13];
+    return quotient[WIDTH-14:15] != {(WIDTH-28){quotient[15]}};
+  endfunction
+
   function automatic logic [15:0] round_saturate(logic [WIDTH-1:0] value);
     logic [WIDTH-14:0] quotient;
     logic              tie;
@@ -391,7 +399,7 @@
     quotient = value[WIDTH-1:13];
     tie      = (value[12:0] == 13'd0);
 
-    if (quotient[WIDTH-14:15] == {(WIDTH-28){quotient[15]}}) begin
+    if (!out_of_range(value)) begin
       return {quotient[15:1], quotient[0] & ~tie};
     end else if (quotient[WIDTH-14]) begin
       return 16'h8000;
@@ -411,6 +419,21 @@
   assign out_line  = stage5_line;
   assign out_last  = stage5_last;
 
+  // ---------------------------------------------------------------------------
+  // Saturation flag
+  // ---------------------------------------------------------------------------
+
+  // The flag keeps the lane clock running for one more edge, so that it
+  // falls in the cycle after a saturated sample. It only loads the result
+  // registers and adds nothing to the path into up_data.
+  always_ff @(posedge lane_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_saturated <= 1'b0;
+    end else begin
+      out_saturated <= stage5_image & (out_of_range(stage5_real) | out_of_range(stage5_imag));
+    end
+  end
+
   assign cal_valid = stage5_cal;
   assign cal_line  = stage5_line;
   assign cal_first = stage5_first;
diff -ru a/rtl/lazurite.sv b/rtl/lazurite.sv
--- a/rtl/lazurite.sv
+++ b/rtl/lazurite.sv
@@ -258,6 +258,7 @@
   logic [LANES-1:0]      out_phase;
   logic [LANES*2-1:0]    out_line;
   logic [LANES-1:0]      out_last;
+  logic [LANES-1:0]      out_saturated;
 
   logic [LANES-1:0]      lane_cal_valid;
   logic [LANES-1:0]      lane_cal_set;
@@ -288,6 +289,7 @@
       .out_phase  (out_phase[lane]),
       .out_line   (out_line[lane*2 +: 2]),
       .out_last   (out_last[lane]),
+      .out_saturated (out_saturated[lane]),
       .cal_valid  (lane_cal_valid[lane]),
       .cal_set    (lane_cal_set[lane]),
       .cal_line   (lane_cal_line[lane*2 +: 2]),
@@ -396,6 +398,7 @@
     .solve_done      (solve_done),
     .solve_line      (solve_line),
     .singular        (singular),
+    .saturated       (out_saturated),
     .cfg_cal_start   (cfg_cal_start),
     .cfg_abort       (cfg_abort),
     .cfg_code_p1     (cfg_code_p1),
diff -ru a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,6 +26,7 @@
   input  logic         solve_done,
   input  logic [1:0]   solve_line,
   input  logic [3:0]   singular,
+  input  logic [LANES-1:0] saturated,
 
   output logic         cfg_cal_start,
   output logic         cfg_abort,
@@ -38,9 +39,10 @@
   localparam logic [9:0]  ADDRESS_STATUS  = 10'h002;
   localparam logic [9:0]  ADDRESS_TAGERR  = 10'h003;
   localparam logic [9:0]  ADDRESS_CODE    = 10'h004;
+  localparam logic [9:0]  ADDRESS_SATCNT  = 10'h005;
   localparam logic [6:0]  ADDRESS_WEIGHTS = 7'h02;
 
-  localparam logic [31:0] ID_VALUE        = {16'h4C43, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE        = {16'h4C43, 8'h02, 8'(LANES)};
 
   // ---------------------------------------------------------------------------
   // Request handshake
@@ -61,7 +63,7 @@
   logic gated_clk;
 
   assign gate_enable = (request_sync ^ xfer_ack) | access | cfg_cal_start | cfg_abort
-                     | tag_error | solve_done;
+                     | tag_error | solve_done | (|saturated);
 
   clock_gate u_gate (
     .clk         (clk),
@@ -89,11 +91,13 @@
   logic write_ctrl;
   logic write_tagerr;
   logic write_code;
+  logic write_satcnt;
   logic write_cal_start;
 
   assign write_ctrl      = access & xfer_write & (xfer_addr == ADDRESS_CTRL);
   assign write_tagerr    = access & xfer_write & (xfer_addr == ADDRESS_TAGERR);
   assign write_code      = access & xfer_write & (xfer_addr == ADDRESS_CODE);
+  assign write_satcnt    = access & xfer_write & (xfer_addr == ADDRESS_SATCNT);
   assign write_cal_start = write_ctrl & xfer_wdata[0];
 
   // ---------------------------------------------------------------------------
@@ -137,6 +141,36 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Saturated-sample counter
+  // ---------------------------------------------------------------------------
+
+  logic [1:0]  saturated_samples;
+  logic [16:0] saturation_sum;
+  logic [15:0] saturation_count;
+
+  always_comb begin
+    saturated_samples = 2'd0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      saturated_samples = saturated_samples + 2'(saturated[lane]);
+    end
+  end
+
+  assign saturation_sum = {1'b0, saturation_count} + 17'(saturated_samples);
+
+  // A sample counted in the cycle of the clearing write is kept
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturation_count <= 16'd0;
+    end else if (write_satcnt) begin
+      saturation_count <= 16'(saturated_samples);
+    end else if (saturation_sum[16]) begin
+      saturation_count <= 16'hFFFF;
+    end else begin
+      saturation_count <= saturation_sum[15:0];
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Lines solved since the last calibration request
   // ---------------------------------------------------------------------------
 
@@ -183,6 +217,7 @@
       ADDRESS_STATUS: read_data = status;
       ADDRESS_TAGERR: read_data = {16'd0, tag_errors};
       ADDRESS_CODE:   read_data = {28'd0, code};
+      ADDRESS_SATCNT: read_data = {16'd0, saturation_count};
       default:        read_data = (xfer_addr[9:3] == ADDRESS_WEIGHTS) ? weight_word : 32'd0;
     endcase
   end
