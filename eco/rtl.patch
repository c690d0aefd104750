--- a/rtl/pcu_pkg.sv
+++ b/rtl/pcu_pkg.sv
@@ -2,7 +2,7 @@
 package pcu_pkg;
 
   // sizing
-  parameter int TERMS = 16;
+  parameter int TERMS = 18;
   parameter int MAC_LANES = TERMS;
   parameter int SLICES = 4;
   parameter int ROWS = 64;
