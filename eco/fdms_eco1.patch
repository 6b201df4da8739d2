diff -ruN a/rtl/fdms.sv b/rtl/fdms.sv
--- a/rtl/fdms.sv
+++ b/rtl/fdms.sv
@@ -77,6 +77,7 @@
   logic [10:0] bundle_width;
   logic [11:0] bundle_height;
   logic [1:0]  bundle_phase;
+  logic        bundle_option;
   logic [6:0]  status_set;
 
   fdms_apb_regs u_apb_regs (
@@ -97,13 +98,15 @@
     .core_ready           (core_ready),
     .bundle_width         (bundle_width),
     .bundle_height        (bundle_height),
-    .bundle_phase         (bundle_phase)
+    .bundle_phase         (bundle_phase),
+    .bundle_option        (bundle_option)
   );
 
   // CLOCK DOMAIN CROSSINGS
   logic [10:0] next_width;
   logic [11:0] next_height;
   logic [1:0]  next_phase;
+  logic        next_option;
   logic        next_valid;
   logic [6:0]  status_event;
 
@@ -115,11 +118,13 @@
     .bundle_width         (bundle_width),
     .bundle_height        (bundle_height),
     .bundle_phase         (bundle_phase),
+    .bundle_option        (bundle_option),
     .transfer_acknowledge (transfer_acknowledge),
     .core_ready           (core_ready),
     .next_width           (next_width),
     .next_height          (next_height),
     .next_phase           (next_phase),
+    .next_option          (next_option),
     .next_valid           (next_valid)
   );
 
@@ -204,6 +209,7 @@
   logic [12:0] line_index;
   logic [11:0] line_last_row;
   logic [1:0]  line_phase;
+  logic        line_option;
   logic [10:0] line_width;
 
   fdms_line_timing u_line_timing (
@@ -217,6 +223,7 @@
     .next_width         (next_width),
     .next_height        (next_height),
     .next_phase         (next_phase),
+    .next_option        (next_option),
     .next_valid         (next_valid),
     .stream_valid       (line_valid),
     .stream_first       (line_first),
@@ -227,6 +234,7 @@
     .stream_line        (line_index),
     .stream_last_row    (line_last_row),
     .stream_phase       (line_phase),
+    .stream_option      (line_option),
     .stream_width       (line_width),
     .status_event       (status_event)
   );
@@ -580,6 +588,7 @@
   logic [12:0]     delayed_line;
   logic [11:0]     delayed_last_row;
   logic [1:0]      delayed_phase;
+  logic            delayed_option;
 
   for (genvar row = 0; row < 5; row++) begin : g_output_rows
     assign output_rows[row] = column_rows[6 - row];
@@ -598,6 +607,7 @@
     .in_line      (line_index),
     .in_last_row  (line_last_row),
     .in_phase     (line_phase),
+    .in_option    (line_option),
     .out_valid    (delayed_valid),
     .out_ahead    (delayed_ahead),
     .out_first    (delayed_first),
@@ -605,7 +615,8 @@
     .out_rows     (delayed_rows),
     .out_line     (delayed_line),
     .out_last_row (delayed_last_row),
-    .out_phase    (delayed_phase)
+    .out_phase    (delayed_phase),
+    .out_option   (delayed_option)
   );
 
   // OUTPUT INTERPOLATION
@@ -745,6 +756,7 @@
     .scan_en      (scan_en),
     .in_valid     (neighbourhood_valid),
     .in_ahead     (neighbourhood_ahead),
+    .in_option    (delayed_option),
     .red_diff     (red_difference),
     .blue_diff    (blue_difference),
     .centre_green (centre_green),
diff -ruN a/rtl/fdms_apb_regs.sv b/rtl/fdms_apb_regs.sv
--- a/rtl/fdms_apb_regs.sv
+++ b/rtl/fdms_apb_regs.sv
@@ -23,7 +23,8 @@
   input  logic        core_ready,            // clk domain
   output logic [10:0] bundle_width,
   output logic [11:0] bundle_height,
-  output logic [1:0]  bundle_phase
+  output logic [1:0]  bundle_phase,
+  output logic        bundle_option
 );
 
   // ADDRESS MAP
@@ -37,6 +38,8 @@
   localparam logic [11:0] ADDRESS_ACTIVE_WIDTH  = 12'h01C;
   localparam logic [11:0] ADDRESS_ACTIVE_HEIGHT = 12'h020;
   localparam logic [11:0] ADDRESS_ACTIVE_PHASE  = 12'h024;
+  localparam logic [11:0] ADDRESS_OPTION        = 12'h030;
+  localparam logic [11:0] ADDRESS_ACTIVE_OPTION = 12'h034;
 
   localparam logic [31:0] ID_VALUE     = 32'h4644_4D53;  // "FDMS"
   localparam logic [10:0] WIDTH_RESET  = 11'd1024;
@@ -87,7 +90,9 @@
       ADDRESS_CONFIG_STATE,
       ADDRESS_ACTIVE_WIDTH,
       ADDRESS_ACTIVE_HEIGHT,
-      ADDRESS_ACTIVE_PHASE:  read_known = 1'b1;
+      ADDRESS_ACTIVE_PHASE,
+      ADDRESS_OPTION,
+      ADDRESS_ACTIVE_OPTION: read_known = 1'b1;
       default:               read_known = 1'b0;
     endcase
   end
@@ -98,7 +103,8 @@
       ADDRESS_WIDTH,
       ADDRESS_HEIGHT,
       ADDRESS_PHASE,
-      ADDRESS_STATUS:  write_known = 1'b1;
+      ADDRESS_STATUS,
+      ADDRESS_OPTION:  write_known = 1'b1;
       default:         write_known = 1'b0;
     endcase
   end
@@ -108,6 +114,7 @@
   logic write_height;
   logic write_phase;
   logic write_status;
+  logic write_option;
 
   always_ff @(posedge pclk or negedge apb_reset_n) begin
     if (!apb_reset_n) begin
@@ -118,6 +125,7 @@
       write_height <= 1'b0;
       write_phase <= 1'b0;
       write_status <= 1'b0;
+      write_option <= 1'b0;
     end else begin
       pready <= 1'b1;
       pslverr <= access_next & (pwrite ? ~write_known : ~read_known);
@@ -126,6 +134,7 @@
       write_height <= access_next & pwrite & (paddr == ADDRESS_HEIGHT);
       write_phase <= access_next & pwrite & (paddr == ADDRESS_PHASE);
       write_status <= access_next & pwrite & (paddr == ADDRESS_STATUS);
+      write_option <= access_next & pwrite & (paddr == ADDRESS_OPTION);
     end
   end
 
@@ -136,10 +145,11 @@
   logic [10:0] staging_width;
   logic [11:0] staging_height;
   logic [1:0]  staging_phase;
+  logic        staging_option;
 
   fdms_clock_gate u_staging_gate (
     .clk         (pclk),
-    .enable      (write_width | write_height | write_phase | ~apb_reset_n),
+    .enable      (write_width | write_height | write_phase | write_option | ~apb_reset_n),
     .test_enable (scan_en),
     .gated_clk   (staging_clk)
   );
@@ -149,6 +159,7 @@
       staging_width <= WIDTH_RESET;
       staging_height <= HEIGHT_RESET;
       staging_phase <= '0;
+      staging_option <= 1'b0;
     end else begin
       if (write_width)
         staging_width <= pwdata[10:0];
@@ -156,6 +167,8 @@
         staging_height <= pwdata[11:0];
       if (write_phase)
         staging_phase <= pwdata[1:0];
+      if (write_option)
+        staging_option <= pwdata[0];
     end
   end
 
@@ -175,6 +188,7 @@
   logic [10:0] committed_width;
   logic [11:0] committed_height;
   logic [1:0]  committed_phase;
+  logic        committed_option;
   logic        committed_valid;
 
   fdms_clock_gate u_committed_gate (
@@ -189,11 +203,13 @@
       committed_width <= '0;
       committed_height <= '0;
       committed_phase <= '0;
+      committed_option <= 1'b0;
       committed_valid <= 1'b0;
     end else begin
       committed_width <= staging_width;
       committed_height <= staging_height;
       committed_phase <= staging_phase;
+      committed_option <= staging_option;
       committed_valid <= 1'b1;
     end
   end
@@ -253,6 +269,7 @@
     bundle_width <= committed_width;
     bundle_height <= committed_height;
     bundle_phase <= committed_phase;
+    bundle_option <= committed_option;
   end
 
   // STATUS
@@ -302,6 +319,8 @@
       ADDRESS_ACTIVE_WIDTH:  read_value = 32'(committed_width);
       ADDRESS_ACTIVE_HEIGHT: read_value = 32'(committed_height);
       ADDRESS_ACTIVE_PHASE:  read_value = 32'(committed_phase);
+      ADDRESS_OPTION:        read_value = 32'(staging_option);
+      ADDRESS_ACTIVE_OPTION: read_value = 32'(committed_option);
       default:               read_value = '0;
     endcase
   end
diff -ruN a/rtl/fdms_config_sync.sv b/rtl/fdms_config_sync.sv
--- a/rtl/fdms_config_sync.sv
+++ b/rtl/fdms_config_sync.sv
@@ -9,6 +9,7 @@
   input  logic [10:0] bundle_width,
   input  logic [11:0] bundle_height,
   input  logic [1:0]  bundle_phase,
+  input  logic        bundle_option,
   output logic        transfer_acknowledge,
   output logic        core_ready,
 
@@ -16,6 +17,7 @@
   output logic [10:0] next_width,
   output logic [11:0] next_height,
   output logic [1:0]  next_phase,
+  output logic        next_option,
   output logic        next_valid
 );
 
@@ -64,11 +66,13 @@
       next_width <= '0;
       next_height <= '0;
       next_phase <= '0;
+      next_option <= 1'b0;
       next_valid <= 1'b0;
     end else begin
       next_width <= bundle_width;
       next_height <= bundle_height;
       next_phase <= bundle_phase;
+      next_option <= bundle_option;
       next_valid <= 1'b1;
     end
   end
diff -ruN a/rtl/fdms_line_timing.sv b/rtl/fdms_line_timing.sv
--- a/rtl/fdms_line_timing.sv
+++ b/rtl/fdms_line_timing.sv
@@ -16,6 +16,7 @@
   input  logic [10:0] next_width,
   input  logic [11:0] next_height,
   input  logic [1:0]  next_phase,
+  input  logic        next_option,
   input  logic        next_valid,
 
   // LINE STREAM
@@ -28,6 +29,7 @@
   output logic [12:0] stream_line,
   output logic [11:0] stream_last_row,
   output logic [1:0]  stream_phase,
+  output logic        stream_option,
   output logic [10:0] stream_width,
 
   // STATUS EVENTS
@@ -204,6 +206,7 @@
       stream_line <= '0;
       stream_last_row <= '0;
       stream_phase <= '0;
+      stream_option <= 1'b0;
       stream_width <= '0;
     end else begin
       stream_valid <= stream_ahead;
@@ -225,6 +228,7 @@
       if (frame_accept) begin
         stream_last_row <= next_height - 12'd1;
         stream_phase <= next_phase;
+        stream_option <= next_option;
         stream_width <= next_width;
       end
     end
diff -ruN a/rtl/fdms_median.sv b/rtl/fdms_median.sv
--- a/rtl/fdms_median.sv
+++ b/rtl/fdms_median.sv
@@ -5,6 +5,7 @@
   input  logic             scan_en,
   input  logic             in_valid,
   input  logic             in_ahead,
+  input  logic             in_option,     // median_bypass tag of the line
   input  logic [8:0][10:0] red_diff,      // R-G, two's complement, index row * 3 + column
   input  logic [8:0][10:0] blue_diff,     // B-G, same packing
   input  logic [9:0]       centre_green,
@@ -46,6 +47,10 @@
   // IN_AHEAD LEADS IN_VALID BY ONE CYCLE
   assert property (@(posedge clk) disable iff (!rst_n) operand_enable == in_valid);
 
+  // The line tag comes from the raw delay line without a register of this stream, so it must not change
+  // while the line's pixels come in.
+  assert property (@(posedge clk) disable iff (!rst_n) in_valid |-> $stable(in_option));
+
   logic operand_clk;
   logic middle_clk;
   logic result_clk;
@@ -75,17 +80,22 @@
   logic [8:0][10:0] red_window;
   logic [8:0][10:0] blue_window;
   logic [9:0]       operand_green;
+  logic             operand_option;
 
   always_ff @(posedge operand_clk) begin
     red_window <= red_diff;
     blue_window <= blue_diff;
     operand_green <= centre_green;
+    operand_option <= in_option;
   end
 
   // MEDIANS
   logic [10:0] red_median;
   logic [10:0] blue_median;
   logic [9:0]  middle_green;
+  logic        middle_option;
+  logic [9:0]  middle_red_bypass;
+  logic [9:0]  middle_blue_bypass;
 
   fdms_median9 #(
     .WIDTH (11)
@@ -105,13 +115,22 @@
 
   always_ff @(posedge middle_clk) begin
     middle_green <= operand_green;
+    middle_option <= operand_option;
+  end
+
+  // BYPASS
+  // The centre differences are added back one stage early, so the bypass is one select in front of the
+  // result bank and adds no stage.
+  always_ff @(posedge middle_clk) begin
+    middle_red_bypass <= add_green(operand_green, red_window[4]);
+    middle_blue_bypass <= add_green(operand_green, blue_window[4]);
   end
 
   // RECONSTRUCTION
   always_ff @(posedge result_clk) begin
-    red <= add_green(middle_green, red_median);
+    red <= middle_option ? middle_red_bypass : add_green(middle_green, red_median);
     green <= middle_green;
-    blue <= add_green(middle_green, blue_median);
+    blue <= middle_option ? middle_blue_bypass : add_green(middle_green, blue_median);
   end
 
 endmodule
diff -ruN a/rtl/fdms_raw_delay.sv b/rtl/fdms_raw_delay.sv
--- a/rtl/fdms_raw_delay.sv
+++ b/rtl/fdms_raw_delay.sv
@@ -14,6 +14,7 @@
   input  logic [12:0]     in_line,
   input  logic [11:0]     in_last_row,
   input  logic [1:0]      in_phase,
+  input  logic            in_option,
 
   // COLUMN STREAM OUT
   output logic            out_valid,
@@ -23,7 +24,8 @@
   output logic [4:0][9:0] out_rows,
   output logic [12:0]     out_line,
   output logic [11:0]     out_last_row,
-  output logic [1:0]      out_phase
+  output logic [1:0]      out_phase,
+  output logic            out_option
 );
 
   // VALID CHAIN
@@ -89,6 +91,7 @@
     out_line <= in_line;
     out_last_row <= in_last_row;
     out_phase <= in_phase;
+    out_option <= in_option;
   end
 
   // OUTPUT
