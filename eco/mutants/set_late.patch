diff -ru a/rtl/dpd_branch_sum.sv b/rtl/dpd_branch_sum.sv
--- a/rtl/dpd_branch_sum.sv
+++ b/rtl/dpd_branch_sum.sv
@@ -95,10 +95,15 @@
   // which S13 clamps: bits 33 to 27 of the sum are then not all equal
   logic clip_re;
   logic clip_im;
+  logic clip_now;
 
   assign clip_re  = !((&sum_re[33:27]) || !(|sum_re[33:27]));
   assign clip_im  = !((&sum_im[33:27]) || !(|sum_im[33:27]));
-  assign clip_set = valid_pipe[7] && (clip_re || clip_im);
+  assign clip_now = valid_pipe[7] && (clip_re || clip_im);
+
+  always_ff @(posedge clk) begin
+    clip_set <= clip_now;
+  end
 
   // --------------------------------------------------------------------------
   // S13 round half up and saturate to Q1.15
