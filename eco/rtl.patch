diff -u a/rtl/pmi_capacity.sv b/rtl/pmi_capacity.sv
--- a/rtl/pmi_capacity.sv
+++ b/rtl/pmi_capacity.sv
@@ -586,7 +586,7 @@
       logic               r;
       logic               s;
       half  = 13'((14'd1 << sh_e[j]) >> 1);
-      below = half - 13'd1;
+      below = 13'(((14'd1 << sh_e[j]) - 14'd1) >> 1);
       y     = sh_x[j] >>> sh_e[j];
       r     = |(sh_x[j][12:0] & half);
       s     = |(sh_x[j][12:0] & below);
diff -u a/rtl/pmi_capacity_adj.sv b/rtl/pmi_capacity_adj.sv
--- a/rtl/pmi_capacity_adj.sv
+++ b/rtl/pmi_capacity_adj.sv
@@ -446,13 +446,13 @@
   always_ff @(posedge e4_clk) begin
     e_adj4 <= e_new;
     half4  <= 14'((15'd1 << e_new) >> 1);
-    below4 <= 14'((15'd1 << e_new) >> 1) - 14'd1;
+    below4 <= 14'(((15'd1 << e_new) - 15'd1) >> 1);
   end
 
   always_ff @(posedge e3_clk) begin
     e_adj3 <= e_new;
     half3  <= 14'((15'd1 << e_new) >> 1);
-    below3 <= 14'((15'd1 << e_new) >> 1) - 14'd1;
+    below3 <= 14'(((15'd1 << e_new) - 15'd1) >> 1);
   end
 
   // ==================================================================
diff -u a/rtl/pmi_power.sv b/rtl/pmi_power.sv
--- a/rtl/pmi_power.sv
+++ b/rtl/pmi_power.sv
@@ -408,7 +408,7 @@
   // gap-free blocks, which the ring, the reads and the hold rely on
   logic beat_due;
 
-  always_ff @(posedge clk) beat_due <= in_valid & ~(beam_vec == 3'd7 && beam_base[3:2] == 2'd3);
+  always_ff @(posedge clk) beat_due <= rst_n_unit & in_valid & ~(beam_vec == 3'd7 && beam_base[3:2] == 2'd3);
 
   always_ff @(posedge clk) begin
     if (rst_n_unit) begin
