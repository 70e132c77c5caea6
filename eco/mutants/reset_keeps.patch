diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -166,7 +166,6 @@
       diag_min_raw       <= 24'h000400;
       diag_low           <= 1'b0;
       log_overflow       <= 1'b0;
-      out_clip           <= 1'b0;
       carrier_req        <= 1'b0;
       solve_cmd          <= 1'b0;
       init_cmd           <= 1'b0;
