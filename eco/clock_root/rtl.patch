diff --git a/rtl/mxu_clock_mux.v b/rtl/mxu_clock_mux.v
--- a/rtl/mxu_clock_mux.v
+++ b/rtl/mxu_clock_mux.v
@@ -11,20 +11,34 @@
 );
 
   wire select_n;
+  wire clk1_gated_n;
+  wire clk0_gated_n;
 
-  // The RVT library has no MUX2 cell, so an AO22 with an inverted select is
-  // used. The select must only change while both clocks are low.
+  // The RVT library has no MUX2 cell. Three NAND2 cells and an inverter are
+  // used, since each NAND2 arc is characterized without a condition on the
+  // other input, so an edge through the mux has one early and one late
+  // delay. The select must only change while both clocks are low.
   INVx1_ASAP7_75t_R u_select_inverter (
     .A (select),
     .Y (select_n)
   );
 
-  AO22x2_ASAP7_75t_R u_clock_and_or (
-    .A1 (clk1),
-    .A2 (select),
-    .B1 (clk0),
-    .B2 (select_n),
-    .Y  (clk_out)
+  NAND2x1_ASAP7_75t_R u_clk1_nand (
+    .A (clk1),
+    .B (select),
+    .Y (clk1_gated_n)
+  );
+
+  NAND2x1_ASAP7_75t_R u_clk0_nand (
+    .A (clk0),
+    .B (select_n),
+    .Y (clk0_gated_n)
+  );
+
+  NAND2x2_ASAP7_75t_R u_output_nand (
+    .A (clk1_gated_n),
+    .B (clk0_gated_n),
+    .Y (clk_out)
   );
 
 endmodule
