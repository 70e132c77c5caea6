diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -289,7 +289,7 @@
     end
   end
 
-  assign status_value = {19'd0, page, est_cfg, active_cfg, out_clip, log_overflow, diag_low,
+  assign status_value = {19'd0, page, est_cfg, active_cfg, 1'b0, log_overflow, diag_low,
                          rebuild_busy, solve_busy, update_busy, change_busy, init_done};
 
   always_comb begin
