diff -ru a/rtl/dpd_branch_sum.sv b/rtl/dpd_branch_sum.sv
--- a/rtl/dpd_branch_sum.sv
+++ b/rtl/dpd_branch_sum.sv
@@ -98,7 +98,7 @@
 
   assign clip_re  = !((&sum_re[33:27]) || !(|sum_re[33:27]));
   assign clip_im  = !((&sum_im[33:27]) || !(|sum_im[33:27]));
-  assign clip_set = valid_pipe[7] && (clip_re || clip_im);
+  assign clip_set = valid_pipe[7] && clip_re;
 
   // --------------------------------------------------------------------------
   // S13 round half up and saturate to Q1.15
