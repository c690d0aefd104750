--- a/rtl/pcu_tod_cross.sv
+++ b/rtl/pcu_tod_cross.sv
@@ -1,8 +1,9 @@
 // Time-of-day crossing from clk_tod to clk_core.
 // The clk_tod side samples the count into a held word on every edge outside its reset and flips a toggle
 // with each sample. The core side synchronizes the toggle and loads the word and its valid bit when the
-// toggle has moved. The held valid bit also crosses as a level, which clears the core valid bit while the
-// time-of-day side is in reset, whatever phase the toggle stopped in.
+// toggle has moved after the core's own reset has settled. The held valid bit also crosses as a level,
+// which clears the core valid bit while the time-of-day side is in reset, whatever phase the toggle
+// stopped in.
 module pcu_tod_cross (
   input  logic        clk_tod,
   input  logic        tod_rst,
@@ -20,6 +21,8 @@
   logic        held_toggle;
   logic        toggle_synced;
   logic        toggle_seen;
+  logic [1:0]  settle_count;
+  logic        settled;
   logic        valid_level;
   logic        capture;
   logic        stamp_clk;
@@ -68,6 +71,19 @@
     .data_out (valid_level)
   );
 
+  // After a core reset the synchronized toggle can still show a move that the clk_tod side made before
+  // the release. For three cycles the core follows the toggle without loading, until the synchronizer
+  // holds a value sampled after the release, so the first word it loads was sampled after the release.
+  always_ff @(posedge clk_core) begin
+    if (core_rst) begin
+      settle_count <= '0;
+    end else if (!settled) begin
+      settle_count <= settle_count + 2'd1;
+    end
+  end
+
+  assign settled = settle_count == 2'd3;
+
   always_ff @(posedge clk_core) begin
     if (core_rst) begin
       toggle_seen <= 1'b0;
@@ -76,7 +92,7 @@
     end
   end
 
-  assign capture = toggle_synced != toggle_seen;
+  assign capture = settled && toggle_synced != toggle_seen;
 
   // The stamp loads only together with a valid sample.
   // The held word and the toggle change on the same clk_tod edge and then stay for a whole clk_tod
