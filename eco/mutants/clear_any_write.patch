diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -188,7 +188,7 @@
         if (reg_wdata[6]) begin
           log_overflow <= 1'b0;
         end
-        if (reg_wdata[7]) begin
+        if (1'b1) begin
           out_clip <= 1'b0;
         end
       end
