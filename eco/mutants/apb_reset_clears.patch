diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -41,6 +41,7 @@
   input  logic                      diag_low_set,
   input  logic                      log_overflow_set,
   input  logic                      out_clip_set,
+  input  logic                      apb_reset,
   input  logic [1:0]                active_cfg,
   input  logic [1:0]                est_cfg,
   input  logic                      page,
@@ -201,6 +202,9 @@
       if (out_clip_set) begin
         out_clip <= 1'b1;
       end
+      if (apb_reset) begin
+        out_clip <= 1'b0;
+      end
 
       if (write_strobe) begin
         case (reg_index)
diff -ru a/rtl/pensford_dpd.sv b/rtl/pensford_dpd.sv
--- a/rtl/pensford_dpd.sv
+++ b/rtl/pensford_dpd.sv
@@ -201,6 +201,7 @@
     .diag_low_set     (diag_low),
     .log_overflow_set (log_overflow),
     .out_clip_set     (out_clip_set),
+    .apb_reset        (apb_rst),
     .active_cfg       (active_cfg),
     .est_cfg          (est_cfg),
     .page             (page),
