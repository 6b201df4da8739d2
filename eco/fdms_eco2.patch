diff -ruN a/rtl/fdms.sv b/rtl/fdms.sv
--- a/rtl/fdms.sv
+++ b/rtl/fdms.sv
@@ -78,6 +78,7 @@
   logic [11:0] bundle_height;
   logic [1:0]  bundle_phase;
   logic        bundle_option;
+  logic        bundle_swap;
   logic [6:0]  status_set;
 
   fdms_apb_regs u_apb_regs (
@@ -99,7 +100,8 @@
     .bundle_width         (bundle_width),
     .bundle_height        (bundle_height),
     .bundle_phase         (bundle_phase),
-    .bundle_option        (bundle_option)
+    .bundle_option        (bundle_option),
+    .bundle_swap          (bundle_swap)
   );
 
   // CLOCK DOMAIN CROSSINGS
@@ -107,6 +109,7 @@
   logic [11:0] next_height;
   logic [1:0]  next_phase;
   logic        next_option;
+  logic        next_swap;
   logic        next_valid;
   logic [6:0]  status_event;
 
@@ -119,12 +122,14 @@
     .bundle_height        (bundle_height),
     .bundle_phase         (bundle_phase),
     .bundle_option        (bundle_option),
+    .bundle_swap          (bundle_swap),
     .transfer_acknowledge (transfer_acknowledge),
     .core_ready           (core_ready),
     .next_width           (next_width),
     .next_height          (next_height),
     .next_phase           (next_phase),
     .next_option          (next_option),
+    .next_swap            (next_swap),
     .next_valid           (next_valid)
   );
 
@@ -210,6 +215,7 @@
   logic [11:0] line_last_row;
   logic [1:0]  line_phase;
   logic        line_option;
+  logic        line_swap;
   logic [10:0] line_width;
 
   fdms_line_timing u_line_timing (
@@ -224,6 +230,7 @@
     .next_height        (next_height),
     .next_phase         (next_phase),
     .next_option        (next_option),
+    .next_swap          (next_swap),
     .next_valid         (next_valid),
     .stream_valid       (line_valid),
     .stream_first       (line_first),
@@ -235,6 +242,7 @@
     .stream_last_row    (line_last_row),
     .stream_phase       (line_phase),
     .stream_option      (line_option),
+    .stream_swap        (line_swap),
     .stream_width       (line_width),
     .status_event       (status_event)
   );
@@ -589,6 +597,7 @@
   logic [11:0]     delayed_last_row;
   logic [1:0]      delayed_phase;
   logic            delayed_option;
+  logic            delayed_swap;
 
   for (genvar row = 0; row < 5; row++) begin : g_output_rows
     assign output_rows[row] = column_rows[6 - row];
@@ -608,6 +617,7 @@
     .in_last_row  (line_last_row),
     .in_phase     (line_phase),
     .in_option    (line_option),
+    .in_swap      (line_swap),
     .out_valid    (delayed_valid),
     .out_ahead    (delayed_ahead),
     .out_first    (delayed_first),
@@ -616,7 +626,8 @@
     .out_line     (delayed_line),
     .out_last_row (delayed_last_row),
     .out_phase    (delayed_phase),
-    .out_option   (delayed_option)
+    .out_option   (delayed_option),
+    .out_swap     (delayed_swap)
   );
 
   // OUTPUT INTERPOLATION
@@ -749,6 +760,7 @@
   logic [9:0] median_red;
   logic [9:0] median_green;
   logic [9:0] median_blue;
+  logic       median_swap;
 
   fdms_median u_median (
     .clk          (clk),
@@ -757,12 +769,14 @@
     .in_valid     (neighbourhood_valid),
     .in_ahead     (neighbourhood_ahead),
     .in_option    (delayed_option),
+    .in_swap      (delayed_swap),
     .red_diff     (red_difference),
     .blue_diff    (blue_difference),
     .centre_green (centre_green),
     .red          (median_red),
     .green        (median_green),
     .blue         (median_blue),
+    .swap         (median_swap),
     .out_valid    ()
   );
 
@@ -793,6 +807,7 @@
     .red             (median_red),
     .green           (median_green),
     .blue            (median_blue),
+    .swap            (median_swap),
     .out_red         (out_red),
     .out_green       (out_green),
     .out_blue        (out_blue),
diff -ruN a/rtl/fdms_apb_regs.sv b/rtl/fdms_apb_regs.sv
--- a/rtl/fdms_apb_regs.sv
+++ b/rtl/fdms_apb_regs.sv
@@ -24,7 +24,8 @@
   output logic [10:0] bundle_width,
   output logic [11:0] bundle_height,
   output logic [1:0]  bundle_phase,
-  output logic        bundle_option
+  output logic        bundle_option,
+  output logic        bundle_swap
 );
 
   // ADDRESS MAP
@@ -146,6 +147,7 @@
   logic [11:0] staging_height;
   logic [1:0]  staging_phase;
   logic        staging_option;
+  logic        staging_swap;
 
   fdms_clock_gate u_staging_gate (
     .clk         (pclk),
@@ -160,6 +162,7 @@
       staging_height <= HEIGHT_RESET;
       staging_phase <= '0;
       staging_option <= 1'b0;
+      staging_swap <= 1'b0;
     end else begin
       if (write_width)
         staging_width <= pwdata[10:0];
@@ -167,8 +170,10 @@
         staging_height <= pwdata[11:0];
       if (write_phase)
         staging_phase <= pwdata[1:0];
-      if (write_option)
+      if (write_option) begin
         staging_option <= pwdata[0];
+        staging_swap <= pwdata[1];
+      end
     end
   end
 
@@ -189,6 +194,7 @@
   logic [11:0] committed_height;
   logic [1:0]  committed_phase;
   logic        committed_option;
+  logic        committed_swap;
   logic        committed_valid;
 
   fdms_clock_gate u_committed_gate (
@@ -204,12 +210,14 @@
       committed_height <= '0;
       committed_phase <= '0;
       committed_option <= 1'b0;
+      committed_swap <= 1'b0;
       committed_valid <= 1'b0;
     end else begin
       committed_width <= staging_width;
       committed_height <= staging_height;
       committed_phase <= staging_phase;
       committed_option <= staging_option;
+      committed_swap <= staging_swap;
       committed_valid <= 1'b1;
     end
   end
@@ -270,6 +278,7 @@
     bundle_height <= committed_height;
     bundle_phase <= committed_phase;
     bundle_option <= committed_option;
+    bundle_swap <= committed_swap;
   end
 
   // STATUS
@@ -319,8 +328,8 @@
       ADDRESS_ACTIVE_WIDTH:  read_value = 32'(committed_width);
       ADDRESS_ACTIVE_HEIGHT: read_value = 32'(committed_height);
       ADDRESS_ACTIVE_PHASE:  read_value = 32'(committed_phase);
-      ADDRESS_OPTION:        read_value = 32'(staging_option);
-      ADDRESS_ACTIVE_OPTION: read_value = 32'(committed_option);
+      ADDRESS_OPTION:        read_value = 32'({staging_swap, staging_option});
+      ADDRESS_ACTIVE_OPTION: read_value = 32'({committed_swap, committed_option});
       default:               read_value = '0;
     endcase
   end
diff -ruN a/rtl/fdms_config_sync.sv b/rtl/fdms_config_sync.sv
--- a/rtl/fdms_config_sync.sv
+++ b/rtl/fdms_config_sync.sv
@@ -10,6 +10,7 @@
   input  logic [11:0] bundle_height,
   input  logic [1:0]  bundle_phase,
   input  logic        bundle_option,
+  input  logic        bundle_swap,
   output logic        transfer_acknowledge,
   output logic        core_ready,
 
@@ -18,6 +19,7 @@
   output logic [11:0] next_height,
   output logic [1:0]  next_phase,
   output logic        next_option,
+  output logic        next_swap,
   output logic        next_valid
 );
 
@@ -67,12 +69,14 @@
       next_height <= '0;
       next_phase <= '0;
       next_option <= 1'b0;
+      next_swap <= 1'b0;
       next_valid <= 1'b0;
     end else begin
       next_width <= bundle_width;
       next_height <= bundle_height;
       next_phase <= bundle_phase;
       next_option <= bundle_option;
+      next_swap <= bundle_swap;
       next_valid <= 1'b1;
     end
   end
diff -ruN a/rtl/fdms_line_timing.sv b/rtl/fdms_line_timing.sv
--- a/rtl/fdms_line_timing.sv
+++ b/rtl/fdms_line_timing.sv
@@ -17,6 +17,7 @@
   input  logic [11:0] next_height,
   input  logic [1:0]  next_phase,
   input  logic        next_option,
+  input  logic        next_swap,
   input  logic        next_valid,
 
   // LINE STREAM
@@ -30,6 +31,7 @@
   output logic [11:0] stream_last_row,
   output logic [1:0]  stream_phase,
   output logic        stream_option,
+  output logic        stream_swap,
   output logic [10:0] stream_width,
 
   // STATUS EVENTS
@@ -207,6 +209,7 @@
       stream_last_row <= '0;
       stream_phase <= '0;
       stream_option <= 1'b0;
+      stream_swap <= 1'b0;
       stream_width <= '0;
     end else begin
       stream_valid <= stream_ahead;
@@ -229,6 +232,7 @@
         stream_last_row <= next_height - 12'd1;
         stream_phase <= next_phase;
         stream_option <= next_option;
+        stream_swap <= next_swap;
         stream_width <= next_width;
       end
     end
diff -ruN a/rtl/fdms_median.sv b/rtl/fdms_median.sv
--- a/rtl/fdms_median.sv
+++ b/rtl/fdms_median.sv
@@ -6,12 +6,14 @@
   input  logic             in_valid,
   input  logic             in_ahead,
   input  logic             in_option,     // median_bypass tag of the line
+  input  logic             in_swap,       // swap_red_blue tag of the line
   input  logic [8:0][10:0] red_diff,      // R-G, two's complement, index row * 3 + column
   input  logic [8:0][10:0] blue_diff,     // B-G, same packing
   input  logic [9:0]       centre_green,
   output logic [9:0]       red,
   output logic [9:0]       green,
   output logic [9:0]       blue,
+  output logic             swap,          // swap_red_blue tag of red and blue
   output logic             out_valid
 );
 
@@ -47,9 +49,10 @@
   // IN_AHEAD LEADS IN_VALID BY ONE CYCLE
   assert property (@(posedge clk) disable iff (!rst_n) operand_enable == in_valid);
 
-  // The line tag comes from the raw delay line without a register of this stream, so it must not change
-  // while the line's pixels come in.
+  // The line tags come from the raw delay line without a register of this stream, so they must not
+  // change while the line's pixels come in.
   assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> $stable(in_option));
+  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> $stable(in_swap));
 
   logic operand_clk;
   logic middle_clk;
@@ -81,12 +84,14 @@
   logic [8:0][10:0] blue_window;
   logic [9:0]       operand_green;
   logic             operand_option;
+  logic             operand_swap;
 
   always_ff @(posedge operand_clk) begin
     red_window <= red_diff;
     blue_window <= blue_diff;
     operand_green <= centre_green;
     operand_option <= in_option;
+    operand_swap <= in_swap;
   end
 
   // MEDIANS
@@ -94,6 +99,7 @@
   logic [10:0] blue_median;
   logic [9:0]  middle_green;
   logic        middle_option;
+  logic        middle_swap;
   logic [9:0]  middle_red_bypass;
   logic [9:0]  middle_blue_bypass;
 
@@ -116,6 +122,7 @@
   always_ff @(posedge middle_clk) begin
     middle_green <= operand_green;
     middle_option <= operand_option;
+    middle_swap <= operand_swap;
   end
 
   // BYPASS
@@ -131,6 +138,7 @@
     red <= middle_option ? middle_red_bypass : add_green(middle_green, red_median);
     green <= middle_green;
     blue <= middle_option ? middle_blue_bypass : add_green(middle_green, blue_median);
+    swap <= middle_swap;
   end
 
 endmodule
diff -ruN a/rtl/fdms_output_stage.sv b/rtl/fdms_output_stage.sv
--- a/rtl/fdms_output_stage.sv
+++ b/rtl/fdms_output_stage.sv
@@ -15,6 +15,7 @@
   input  logic [9:0]  red,
   input  logic [9:0]  green,
   input  logic [9:0]  blue,
+  input  logic        swap,
 
   // RGB OUTPUT
   output logic [9:0]  out_red,
@@ -73,9 +74,9 @@
       out_green <= '0;
       out_blue <= '0;
     end else begin
-      out_red <= clearing ? 10'd0 : red;
+      out_red <= clearing ? 10'd0 : swap ? blue : red;
       out_green <= clearing ? 10'd0 : green;
-      out_blue <= clearing ? 10'd0 : blue;
+      out_blue <= clearing ? 10'd0 : swap ? red : blue;
     end
   end
 
diff -ruN a/rtl/fdms_raw_delay.sv b/rtl/fdms_raw_delay.sv
--- a/rtl/fdms_raw_delay.sv
+++ b/rtl/fdms_raw_delay.sv
@@ -15,6 +15,7 @@
   input  logic [11:0]     in_last_row,
   input  logic [1:0]      in_phase,
   input  logic            in_option,
+  input  logic            in_swap,
 
   // COLUMN STREAM OUT
   output logic            out_valid,
@@ -25,7 +26,8 @@
   output logic [12:0]     out_line,
   output logic [11:0]     out_last_row,
   output logic [1:0]      out_phase,
-  output logic            out_option
+  output logic            out_option,
+  output logic            out_swap
 );
 
   // VALID CHAIN
@@ -92,6 +94,7 @@
     out_last_row <= in_last_row;
     out_phase <= in_phase;
     out_option <= in_option;
+    out_swap <= in_swap;
   end
 
   // OUTPUT
