B1 hit-overflow status

--- a/rtl/czt_regfile.sv
+++ b/rtl/czt_regfile.sv
@@ -230,6 +230,8 @@
 
   logic [LANES-1:0] irq_status;
   logic [LANES-1:0] irq_mask;
+  logic             overflow_status;
+  logic             overflow_mask;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -239,6 +241,8 @@
       irq_mask     <= '0;
       irq_status   <= '0;
       irq_core     <= 1'b0;
+      overflow_mask   <= 1'b0;
+      overflow_status <= 1'b0;
     end else begin
       if (write_ctrl) begin
         lane_enable <= request_wdata[LANES-1:0];
@@ -249,6 +253,7 @@
       end
       if (write_irq_mask) begin
         irq_mask <= request_wdata[LANES-1:0];
+        overflow_mask <= request_wdata[8];
       end
       // set wins over a write-1-to-clear in the same cycle
       if (write_irq_status) begin
@@ -256,7 +261,12 @@
       end else begin
         irq_status <= irq_status | reserved_hit;
       end
-      irq_core <= ((irq_status & irq_mask) != '0);
+      if (write_irq_status) begin
+        overflow_status <= (overflow_status && !request_wdata[8]) || (drop_strip != '0);
+      end else begin
+        overflow_status <= overflow_status || (drop_strip != '0);
+      end
+      irq_core <= ((irq_status & irq_mask) != '0) || (overflow_status && overflow_mask);
     end
   end
 
@@ -304,8 +314,14 @@
       INDEX_CTRL:       register_rdata[LANES-1:0] = lane_enable;
       INDEX_STATUS:     register_rdata[LANES-1:0] = lane_idle;
       INDEX_WINDOW:     register_rdata = {4'h0, share_window, 4'h0, time_window};
-      INDEX_IRQ_STATUS: register_rdata[LANES-1:0] = irq_status;
-      INDEX_IRQ_MASK:   register_rdata[LANES-1:0] = irq_mask;
+      INDEX_IRQ_STATUS: begin
+        register_rdata[LANES-1:0] = irq_status;
+        register_rdata[8] = overflow_status;
+      end
+      INDEX_IRQ_MASK: begin
+        register_rdata[LANES-1:0] = irq_mask;
+        register_rdata[8] = overflow_mask;
+      end
       default: begin
         for (int lane = 0; lane < LANES; lane++) begin
           if (access_lane[lane]) begin
