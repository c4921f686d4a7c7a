B1 charge-sharing pairing

--- a/rtl/czt_match_loop.sv
+++ b/rtl/czt_match_loop.sv
@@ -46,6 +46,7 @@ module czt_match_loop (
   logic [35:0]       first;
   logic [5:0]        row_pick;
   logic [5:0]        col_pick;
+  logic [5:0]        col_retire;
   logic [35:0]       retire;
   logic [5:0]        column_left;
   logic              last;
@@ -98,6 +99,8 @@ module czt_match_loop (
       cathode_strip <= ranked_cathode_strip;
       cathode_energy <= ranked_cathode_energy;
       cathode_shared <= ranked_cathode_shared;
+    end else if (go) begin
+      cathode_shared <= cathode_shared & ~col_pick;
     end
   end
 
@@ -133,10 +136,14 @@ module czt_match_loop (
   end
 
   // Retire the picked row and column
+  // A shared cathode's column stays open at its first pairing, which clears its shared flag, and
+  // retires at its second.
+  assign col_retire = col_pick & ~cathode_shared;
+
   always_comb begin
     for (int i = 0; i < 6; i++) begin
       for (int j = 0; j < 6; j++) begin
-        retire[6 * i + j] = row_pick[i] || col_pick[j];
+        retire[6 * i + j] = row_pick[i] || col_retire[j];
       end
     end
   end
@@ -161,7 +168,7 @@ module czt_match_loop (
     end
   end
 
-  assign last = (pairings == 2'd3) || !(|(column_left & ~col_pick));
+  assign last = (pairings == 2'd3) || !(|(column_left & ~col_retire));
 
   // Pairing to the correction unit
   // pair_valid selects the lane's gain map for a read, so the reset clears it at a clock edge: the
--- a/rtl/czt_match_rank.sv
+++ b/rtl/czt_match_rank.sv
@@ -123,6 +123,7 @@ module czt_match_rank (
   end
 
   // Score one anode row against every cathode
+  // A shared cathode pairs only with the anodes of its adjacent pair.
   for (genvar j = 0; j < 6; j++) begin : g_column
     logic [12:0] energy_difference;
     logic [11:0] time_difference;
@@ -134,7 +135,8 @@ module czt_match_rank (
     assign time_difference = anode_time_row[0] - cathode_time_column[j];
     assign time_difference_reverse = cathode_time_column[j] - anode_time_row[0];
     assign in_window = (time_difference <= window) || (time_difference_reverse <= window);
-    assign row_valid[j] = anode_present_row[0] && cathode_present_column[j] && in_window;
+    assign row_valid[j] = anode_present_row[0] && cathode_present_column[j] && in_window
+                          && (!cathode_shared_column[j] || anode_adjacent_row[0][j]);
   end
 
   // Shift each scored row in, rotate the second copy while comparing
