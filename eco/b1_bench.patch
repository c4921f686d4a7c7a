B1 testbench: IRQ_MASK bit 8, the hit-overflow status, and a case folder of its own (+case_root)

--- a/tb/czt_recon_tb.sv
+++ b/tb/czt_recon_tb.sv
@@ -35,6 +35,7 @@
   localparam logic [31:0] WINDOW_RESET = 32'h0040_0010;
   localparam logic [31:0] DEPTH_RESET = 32'h0000_4000;
   localparam logic [31:0] ALL_LANES = (32'd1 << LANES) - 1;
+  localparam logic [31:0] IRQ_OVERFLOW = 32'h0000_0100;
 
   // Run-time watchdog
   localparam longint WATCHDOG_CYCLES = 200_000;
@@ -110,6 +111,8 @@
 
   typedef string string_queue_t [$];
   string test_name = "workload";
+  bit b1_stepping = 1'b0;
+  string case_root = "tests/cases/";
   string case_list = "";
   string case_name = "";
   int unsigned seed = 1;
@@ -313,7 +316,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name};
+    folder = {case_root, name};
     case_name = name;
     if (!file_exists({folder, "/config.hex"})) begin
       fail({"case not found: ", folder});
@@ -362,7 +365,7 @@
   task automatic load_rewrite();
     string folder;
     logic [31:0] value [1];
-    folder = {"tests/cases/", case_name};
+    folder = {case_root, case_name};
     if (!file_exists({folder, "/rewrite.hex"})) begin
       fail({"case without a second window: ", folder});
       return;
@@ -1472,7 +1475,7 @@
     apb_write(WINDOW, 32'h0123_0456);
     apb_check(WINDOW, 32'h0123_0456);
     apb_write(IRQ_MASK, 32'hFFFF_FFFF);
-    apb_check(IRQ_MASK, ALL_LANES);
+    apb_check(IRQ_MASK, b1_stepping ? ALL_LANES | IRQ_OVERFLOW : ALL_LANES);
     apb_write(IRQ_MASK, 32'h0);
     apb_check(IRQ_MASK, 32'h0);
     apb_write(CTRL, 32'hFFFF_FFFF);
@@ -2029,6 +2032,50 @@
     check_events_counter();
   endtask
 
+  // Hit-overflow status of the B1 stepping, set by a seventh anode or cathode
+  task automatic run_overflow();
+    clear_case();
+    for (int lane = 0; lane < lane_count; lane++) begin
+      add_side_event(lane, lane % 2, 7);
+      add_side_event(lane, 2, 9);
+    end
+    apb_write(CTRL, ALL_LANES);
+    ready_mode = READY_HIGH;
+
+    for (int lane = 0; lane < lane_count; lane++) begin
+      $display("phase overflow on lane %0d", lane);
+      feed_limit[lane] = 1;
+      feed_on[lane] = 1'b1;
+      while (source_event[lane] < 1)
+        @(posedge clk);
+      repeat (10) @(posedge clk);
+      apb_check(IRQ_STATUS, IRQ_OVERFLOW);
+      if (irq !== 1'b0)
+        fail("irq high with IRQ_MASK 0");
+      apb_write(IRQ_MASK, IRQ_OVERFLOW);
+      repeat (8) @(posedge pclk);
+      if (irq !== 1'b1)
+        fail("irq low with the overflow status and its mask set");
+      apb_write(IRQ_STATUS, ALL_LANES);
+      apb_check(IRQ_STATUS, IRQ_OVERFLOW);
+      apb_write(IRQ_STATUS, IRQ_OVERFLOW);
+      apb_check(IRQ_STATUS, 32'h0);
+      repeat (8) @(posedge pclk);
+      if (irq !== 1'b0)
+        fail("irq high after the overflow status is cleared");
+      apb_write(IRQ_MASK, 32'h0);
+
+      $display("phase steering drops leave the overflow status clear on lane %0d", lane);
+      feed_limit[lane] = 2;
+      while (source_event[lane] < 2)
+        @(posedge clk);
+      repeat (10) @(posedge clk);
+      apb_check(IRQ_STATUS, 32'h0);
+    end
+    wait_all_done("overflow");
+    check_events_counter();
+  endtask
+
   // Interrupts from reserved-side hits
   task automatic run_irq();
     logic [31:0] data;
@@ -2410,6 +2457,7 @@
       "irq": run_irq();
       "window_write": run_window_write();
       "drops_clear": run_drops_clear();
+      "overflow": run_overflow();
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -2419,6 +2467,8 @@
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_list));
     void'($value$plusargs("seed=%d", seed));
+    b1_stepping = $test$plusargs("b1");
+    void'($value$plusargs("case_root=%s", case_root));
     random_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0)
       random_state = 1;
@@ -2431,7 +2481,7 @@
     foreach (test_names[i])
       if (!(test_names[i] inside {"workload", "random", "full_rate", "disable", "registers", "directed", "latency",
                                   "reset_core", "reset_apb", "reset_both", "reset_instant", "irq", "window_write",
-                                  "drops_clear"})) begin
+                                  "drops_clear", "overflow"})) begin
         fail({"unknown test ", test_names[i]});
         end_run();
       end
