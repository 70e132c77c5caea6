diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -198,7 +198,7 @@
       if (log_overflow_set) begin
         log_overflow <= 1'b1;
       end
-      if (out_clip_set) begin
+      if (out_clip_set && !(write_strobe && (reg_index == R_STATUS) && reg_wdata[7])) begin
         out_clip <= 1'b1;
       end
 
