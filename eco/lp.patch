--- a/rtl/pcu_slice_state.sv
+++ b/rtl/pcu_slice_state.sv
@@ -2,7 +2,9 @@
 // book-valid and parameter-valid flags. A book change or a parameter commit
 // bumps its row at edge 4. The sweep clears pending when it picks a row and
 // cold when an unmarked refresh ends, and a bump of that row on the same
-// edge wins over either clear.
+// edge wins over either clear. The flags of each group of eight rows take a
+// clock only on the edges that can change one of them: reset, or a bump, a
+// pick or a cold clear of a row in the group.
 module pcu_slice_state (
   input  logic        clk,
   input  logic        reset,
@@ -27,12 +29,29 @@
   logic              bump;
   logic [11:0]       next_version;
   logic              wrap;
+  logic [7:0]        flag_clk;
 
   // one shared incrementer for the bumped row
   assign bump = book || commit;
   assign next_version = version[change_row] + 12'd1;
   assign wrap = next_version == 12'd0;
 
+  // one gate for the flags of eight rows
+  for (genvar group = 0; group < 8; group++) begin : g_flag_group
+    logic flag_change;
+
+    assign flag_change = reset || (bump && change_row[5:3] == 3'(group))
+                         || (pick && pick_row[5:3] == 3'(group))
+                         || (clear_cold && refresh_row[5:3] == 3'(group));
+
+    pcu_clock_gate u_flag_gate (
+      .clk         (clk),
+      .enable      (flag_change),
+      .test_enable (scan_en),
+      .gated_clk   (flag_clk[group])
+    );
+  end
+
   for (genvar row = 0; row < pcu_pkg::ROWS; row++) begin : g_row
     logic        bump_here;
     logic        version_clk;
@@ -57,7 +76,7 @@
 
     assign version[row] = version_q;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge flag_clk[row / 8]) begin
       if (reset) begin
         cold[row] <= 1'b1;
         pending[row] <= 1'b0;
