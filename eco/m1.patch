--- a/rtl/pcu_enumerator.sv
+++ b/rtl/pcu_enumerator.sv
@@ -291,8 +291,12 @@
     .score (score)
   );
 
+  // A score that meets both thresholds gives no action, so that overlapping
+  // thresholds never send an order.
   always_comb begin
-    if (score >= buy_threshold_q) begin
+    if (score >= buy_threshold_q && score <= sell_threshold_q) begin
+      action = ACTION_NONE;
+    end else if (score >= buy_threshold_q) begin
       action = ACTION_BUY;
     end else if (score <= sell_threshold_q) begin
       action = ACTION_SELL;
