diff -ru a/rtl/dpd_branch_sum.sv b/rtl/dpd_branch_sum.sv
--- a/rtl/dpd_branch_sum.sv
+++ b/rtl/dpd_branch_sum.sv
@@ -16,7 +16,8 @@
 
   output logic [31:0]               fwd_out_tdata,
   output logic                      fwd_out_tvalid,
-  output logic                      out_page
+  output logic                      out_page,
+  output logic                      clip_set
 );
 
   localparam int GROUPS = (NUM_BRANCHES + 2) / 3;
@@ -90,6 +91,15 @@
     sum_im <= sum_im_next;
   end
 
+  // A valid S12 beat whose component lies outside Q1.15 after the shift,
+  // which S13 clamps: bits 33 to 27 of the sum are then not all equal
+  logic clip_re;
+  logic clip_im;
+
+  assign clip_re  = !((&sum_re[33:27]) || !(|sum_re[33:27]));
+  assign clip_im  = !((&sum_im[33:27]) || !(|sum_im[33:27]));
+  assign clip_set = valid_pipe[7] && (clip_re || clip_im);
+
   // --------------------------------------------------------------------------
   // S13 round half up and saturate to Q1.15
   // --------------------------------------------------------------------------
diff -ru a/rtl/dpd_fwd_path.sv b/rtl/dpd_fwd_path.sv
--- a/rtl/dpd_fwd_path.sv
+++ b/rtl/dpd_fwd_path.sv
@@ -14,6 +14,7 @@
   output logic [31:0]                 fwd_out_tdata,
   output logic                        fwd_out_tvalid,
   output logic                        out_page,
+  output logic                        clip_set,
 
   input  logic                        bypass,
   input  logic                        page,
@@ -159,7 +160,8 @@
     .products_im    (products_im),
     .fwd_out_tdata  (fwd_out_tdata),
     .fwd_out_tvalid (fwd_out_tvalid),
-    .out_page       (out_page)
+    .out_page       (out_page),
+    .clip_set       (clip_set)
   );
 
 endmodule
diff -ru a/rtl/dpd_regs.sv b/rtl/dpd_regs.sv
--- a/rtl/dpd_regs.sv
+++ b/rtl/dpd_regs.sv
@@ -40,6 +40,7 @@
   input  logic                      rebuild_busy,
   input  logic                      diag_low_set,
   input  logic                      log_overflow_set,
+  input  logic                      out_clip_set,
   input  logic [1:0]                active_cfg,
   input  logic [1:0]                est_cfg,
   input  logic                      page,
@@ -71,7 +72,7 @@
   localparam int K  = NUM_BRANCHES;
   localparam int BW = $clog2(NUM_BRANCHES);
 
-  localparam logic [31:0] ID_VALUE = 32'h50440100 + 32'(K);
+  localparam logic [31:0] ID_VALUE = 32'h50440200 + 32'(K);
 
   // Below 7 updates per solve, K = 6 misses 200 update cycles per branch
   localparam logic [7:0] SOLVE_INTERVAL_MIN = 8'd7;
@@ -145,6 +146,7 @@
   logic [23:0] diag_min_raw;
   logic        diag_low;
   logic        log_overflow;
+  logic        out_clip;
   logic [2:0]  tap [K];
   logic [2:0]  env_delay [K];
   logic        write_strobe;
@@ -164,6 +166,7 @@
       diag_min_raw       <= 24'h000400;
       diag_low           <= 1'b0;
       log_overflow       <= 1'b0;
+      out_clip           <= 1'b0;
       carrier_req        <= 1'b0;
       solve_cmd          <= 1'b0;
       init_cmd           <= 1'b0;
@@ -185,6 +188,9 @@
         if (reg_wdata[6]) begin
           log_overflow <= 1'b0;
         end
+        if (reg_wdata[7]) begin
+          out_clip <= 1'b0;
+        end
       end
       if (diag_low_set) begin
         diag_low <= 1'b1;
@@ -192,6 +198,9 @@
       if (log_overflow_set) begin
         log_overflow <= 1'b1;
       end
+      if (out_clip_set) begin
+        out_clip <= 1'b1;
+      end
 
       if (write_strobe) begin
         case (reg_index)
@@ -280,7 +289,7 @@
     end
   end
 
-  assign status_value = {19'd0, page, est_cfg, active_cfg, 1'b0, log_overflow, diag_low,
+  assign status_value = {19'd0, page, est_cfg, active_cfg, out_clip, log_overflow, diag_low,
                          rebuild_busy, solve_busy, update_busy, change_busy, init_done};
 
   always_comb begin
diff -ru a/rtl/pensford_dpd.sv b/rtl/pensford_dpd.sv
--- a/rtl/pensford_dpd.sv
+++ b/rtl/pensford_dpd.sv
@@ -164,6 +164,7 @@
   logic [31:0]    sa_wdata;
   logic [3:0]     sa_done;
   logic [127:0]   sa_rdata;
+  logic           out_clip_set;
 
   dpd_regs #(
     .NUM_BRANCHES (K)
@@ -199,6 +200,7 @@
     .rebuild_busy     (rebuild_busy),
     .diag_low_set     (diag_low),
     .log_overflow_set (log_overflow),
+    .out_clip_set     (out_clip_set),
     .active_cfg       (active_cfg),
     .est_cfg          (est_cfg),
     .page             (page),
@@ -246,6 +248,7 @@
     .fwd_out_tdata  (fwd_out_tdata),
     .fwd_out_tvalid (path_tvalid),
     .out_page       (out_page),
+    .clip_set       (out_clip_set),
     .bypass         (bypass),
     .page           (page),
     .tap_bus        (tap_bus),
