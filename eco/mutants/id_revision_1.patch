diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -72,7 +72,7 @@
   localparam int K  = NUM_BRANCHES;
   localparam int BW = $clog2(NUM_BRANCHES);
 
-  localparam logic [31:0] ID_VALUE = 32'h50440200 + 32'(K);
+  localparam logic [31:0] ID_VALUE = 32'h50440100 + 32'(K);
 
   // Below 7 updates per solve, K = 6 misses 200 update cycles per branch
   localparam logic [7:0] SOLVE_INTERVAL_MIN = 8'd7;
