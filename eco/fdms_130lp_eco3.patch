diff --git a/rtl/fdms_apb_regs.sv b/rtl/fdms_apb_regs.sv
index 83021c4..b65be4f 100644
--- a/rtl/fdms_apb_regs.sv
+++ b/rtl/fdms_apb_regs.sv
@@ -47,6 +47,7 @@ module fdms_apb_regs (
   localparam logic [11:0] HEIGHT_RESET = 12'd1024;
 
   // CROSSINGS FROM THE CORE
+  // Both synchronizers carry levels that the core holds through presetn, so they have no APB reset.
   logic acknowledge_sync;
   logic ready_sync;
 
@@ -55,7 +56,7 @@ module fdms_apb_regs (
     .RESET_VALUE (1'b0)
   ) u_acknowledge_sync (
     .clk      (pclk),
-    .reset_n  (apb_reset_n),
+    .reset_n  (1'b1),
     .async_in (transfer_acknowledge),
     .sync_out (acknowledge_sync)
   );
@@ -65,7 +66,7 @@ module fdms_apb_regs (
     .RESET_VALUE (1'b0)
   ) u_ready_sync (
     .clk      (pclk),
-    .reset_n  (apb_reset_n),
+    .reset_n  (1'b1),
     .async_in (core_ready),
     .sync_out (ready_sync)
   );
@@ -224,8 +225,7 @@ module fdms_apb_regs (
 
   // TRANSFER HANDSHAKE
   // A transfer also starts whenever the core holds no set while a committed one exists, which resends
-  // the set after a core reset. No transfer starts in the first three cycles after reset, while the
-  // acknowledge synchronizer still shows its reset value.
+  // the set after a core reset. No transfer starts in the first three cycles after reset.
   logic [1:0] settle_count;
   logic       transfer_busy;
   logic       transfer_pending;
diff --git a/tb/fdms_tb.sv b/tb/fdms_tb.sv
index bb655e9..4dfc0bd 100644
--- a/tb/fdms_tb.sv
+++ b/tb/fdms_tb.sv
@@ -36,6 +36,7 @@ module fdms_tb;
   int random_transfers = 24;
   int memory_count = 8;
   int load_repeats = 3;               // commits around which a frame starts next to the core's load
+  int first_read_slots = 8;           // clk phases of the presetn release before a first CONFIG_STATE read
 
   // REGISTER MAP
   localparam logic [11:0] ADDR_ID            = 12'h000;
@@ -1797,6 +1798,10 @@ module fdms_tb;
   endtask
 
   // APB RESET RUN
+  real clk_rise_ns = 0.0;
+
+  always @(posedge clk) clk_rise_ns = $realtime;
+
   task automatic run_reset_apb();
     int width_a, height_a, phase_a;
     int width_b, height_b, phase_b;
@@ -1805,6 +1810,7 @@ module fdms_tb;
     logic error;
     int waits;
     string text = "";
+    string first_reads = "";
 
     int case_errors = error_count;
 
@@ -1842,6 +1848,45 @@ module fdms_tb;
     if (replay_match() != 0) fail({"frame across presetn: ", alt_first[0]});
     check_register_file(STATE_CORE_READY, "after presetn alone");
 
+    // CONFIG_STATE read first after presetn, released in each eighth of the clk period: the core
+    // keeps its set, so core_ready reads 1 in the first access, which completes at the fourth pclk
+    // edge. Odd slots release in the low phase of pclk, so that the setup phase follows the first edge.
+    for (int slot = 0; slot < first_read_slots; slot++) begin
+      real release_ns;
+      real after_clk;
+      int  searched = 0;
+      int  completion_edge;
+
+      commit_set(width_a, height_a, phase_a, 1'b1);
+      reg_expect(ADDR_CONFIG_STATE, STATE_COMMITTED | STATE_CORE_READY, "CONFIG_STATE before presetn");
+
+      // pclk cycle whose release falls in the slot
+      forever begin
+        pclk_quarter();
+        if (slot % 2 == 1) #(pclk_period_ns / 2.0);
+        release_ns = $realtime + APB_RESET_CYCLES * pclk_period_ns;
+        after_clk = release_ns - clk_rise_ns;
+        after_clk -= $floor(after_clk / clk_period_ns) * clk_period_ns;
+        if (int'($floor(after_clk * first_read_slots / clk_period_ns)) == slot) break;
+        searched++;
+        if (searched == 100) begin
+          fail($sformatf("bench: no presetn release in clk slot %0d within %0d pclk cycles", slot, searched));
+          break;
+        end
+      end
+
+      apb_reset_pulse();
+      apb_raw(1'b0, ADDR_CONFIG_STATE, '0, 8, value, error, waits);
+      completion_edge = int'($ceil((apb_complete_ns - release_ns) / pclk_period_ns));
+      if (value !== STATE_CORE_READY || error !== 1'b0 || completion_edge != 4)
+        fail($sformatf("first CONFIG_STATE read after presetn released %0.2f ns after clk, %0.2f ns before pclk: 0x%08h at pclk edge %0d, pslverr %b, expected 0x%08h at edge 4",
+                       after_clk, pclk_phase(release_ns), value, completion_edge, error, STATE_CORE_READY));
+      reg_expect(ADDR_CONFIG_STATE, STATE_CORE_READY,
+                 $sformatf("second CONFIG_STATE read after presetn released %0.2f ns after clk", after_clk));
+      first_reads = {first_reads, $sformatf(" %0h", value)};
+    end
+    $display("first CONFIG_STATE read after presetn, by eighth of the clk period at the release:%s", first_reads);
+
     // frame start in the first clk cycle after presetn: the core keeps set A
     pclk_quarter();
     apb_reset_pulse();
