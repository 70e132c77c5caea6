diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -180,7 +180,7 @@
       solve_cmd   <= 1'b0;
       init_cmd    <= 1'b0;
 
-      // set wins over a clear in the same cycle
+      // a set wins over a clear in the same cycle
       if (write_strobe && (reg_index == R_STATUS)) begin
         if (reg_wdata[5]) begin
           diag_low <= 1'b0;
