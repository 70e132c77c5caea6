diff -ru a/rtl/dpd_branch_sum.sv b/rtl/dpd_branch_sum.sv
--- a/rtl/dpd_branch_sum.sv
+++ b/rtl/dpd_branch_sum.sv
@@ -96,8 +96,8 @@
   logic clip_re;
   logic clip_im;
 
-  assign clip_re  = !((&sum_re[33:27]) || !(|sum_re[33:27]));
-  assign clip_im  = !((&sum_im[33:27]) || !(|sum_im[33:27]));
+  assign clip_re  = !sum_re[33] && (|sum_re[32:27]);
+  assign clip_im  = !sum_im[33] && (|sum_im[32:27]);
   assign clip_set = valid_pipe[7] && (clip_re || clip_im);
 
   // --------------------------------------------------------------------------
