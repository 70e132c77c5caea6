// ============================================================================
// pensford_dpd.sv
// Pensford-DPD predistorter macro top level
// ============================================================================

module pensford_dpd #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [31:0] fwd_in_tdata,
  input  logic        fwd_in_tvalid,
  input  logic [31:0] fb_in_tdata,
  input  logic        fb_in_tvalid,
  output logic [31:0] fwd_out_tdata,
  output logic        fwd_out_tvalid,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // Scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int K = NUM_BRANCHES;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_rst_sync;
  logic       apb_rst_sync;
  logic [2:0] core_rst_pipe;
  logic [1:0] apb_rst_pipe;
  logic       core_rst;
  logic       apb_rst;

  dpd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  dpd_reset_sync u_apb_reset_sync (
    .clk       (apb_pclk),
    .rst_n     (apb_presetn),
    .test_mode (test_mode),
    .rst       (apb_rst_sync)
  );

  // Three plain stages carry the core reset across the die at 1 GHz
  always_ff @(posedge clk) begin
    core_rst_pipe <= {core_rst_pipe[1:0], core_rst_sync};
  end

  assign core_rst = core_rst_pipe[2];

  // Plain stages keep the asynchronous assertion off the APB registers
  always_ff @(posedge apb_pclk) begin
    apb_rst_pipe <= {apb_rst_pipe[0], apb_rst_sync};
  end

  assign apb_rst = apb_rst_pipe[1];

  // ==========================================================================
  // APB slave and crossing
  // ==========================================================================

  logic        reg_req;
  logic        reg_we;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_err;

  dpd_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_rst     (apb_rst),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .core_rst    (core_rst),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_err     (reg_err)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic           bypass;
  logic           adapt;
  logic           auto_refresh;
  logic [15:0]    fb_delay;
  logic [15:0]    update_stride;
  logic [7:0]     solve_interval;
  logic [3:0]     lambda_shift;
  logic [23:0]    diag_min;
  logic [3*K-1:0] tap_bus;
  logic [3*K-1:0] delay_bus;
  logic           carrier_req;
  logic [1:0]     carrier_value;
  logic           solve_cmd;
  logic           init_cmd;
  logic [1:0]     init_store;

  logic           init_done;
  logic           change_pending;
  logic           update_busy;
  logic           solve_busy;
  logic           rebuild_busy;
  logic           diag_low;
  logic           log_overflow;
  logic [1:0]     active_cfg;
  logic [1:0]     est_cfg;
  logic           page;
  logic [31:0]    flip_beat;
  logic [31:0]    update_count;
  logic [31:0]    solve_count;
  logic [5:0]     log_count;
  logic [63:0]    log_head;
  logic           log_pop;
  logic           table_hold;

  logic           ta_req;
  logic           ta_we;
  logic [2:0]     ta_sel;
  logic [5:0]     ta_addr;
  logic [27:0]    ta_wdata;
  logic           ta_gnt;
  logic [27:0]    ta_rdata;

  logic [3:0]     sa_start;
  logic           sa_we;
  logic [7:0]     sa_addr;
  logic           sa_half;
  logic [31:0]    sa_wdata;
  logic [3:0]     sa_done;
  logic [127:0]   sa_rdata;

  dpd_regs #(
    .NUM_BRANCHES (K)
  ) u_regs (
    .clk              (clk),
    .rst              (core_rst),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_err          (reg_err),
    .bypass           (bypass),
    .adapt            (adapt),
    .auto_refresh     (auto_refresh),
    .fb_delay         (fb_delay),
    .update_stride    (update_stride),
    .solve_interval   (solve_interval),
    .lambda_shift     (lambda_shift),
    .diag_min         (diag_min),
    .tap_bus          (tap_bus),
    .delay_bus        (delay_bus),
    .carrier_req      (carrier_req),
    .carrier_value    (carrier_value),
    .solve_cmd        (solve_cmd),
    .init_cmd         (init_cmd),
    .init_store       (init_store),
    .init_done        (init_done),
    .change_busy      (change_pending),
    .update_busy      (update_busy),
    .solve_busy       (solve_busy),
    .rebuild_busy     (rebuild_busy),
    .diag_low_set     (diag_low),
    .log_overflow_set (log_overflow),
    .active_cfg       (active_cfg),
    .est_cfg          (est_cfg),
    .page             (page),
    .flip_beat        (flip_beat),
    .update_count     (update_count),
    .solve_count      (solve_count),
    .log_count        (log_count),
    .log_head         (log_head),
    .log_pop          (log_pop),
    .table_hold       (table_hold),
    .ta_req           (ta_req),
    .ta_we            (ta_we),
    .ta_sel           (ta_sel),
    .ta_addr          (ta_addr),
    .ta_wdata         (ta_wdata),
    .ta_gnt           (ta_gnt),
    .ta_rdata         (ta_rdata),
    .sa_start         (sa_start),
    .sa_we            (sa_we),
    .sa_addr          (sa_addr),
    .sa_half          (sa_half),
    .sa_wdata         (sa_wdata),
    .sa_done          (sa_done),
    .sa_rdata         (sa_rdata)
  );

  // ==========================================================================
  // Forward path
  // ==========================================================================

  logic            out_page;
  logic            path_tvalid;
  logic [K-1:0]    tw_req;
  logic [6*K-1:0]  tw_addr;
  logic [28*K-1:0] tw_data;
  logic [K-1:0]    tw_gnt;

  dpd_fwd_path #(
    .NUM_BRANCHES (K)
  ) u_fwd (
    .clk            (clk),
    .rst            (core_rst),
    .fwd_in_tdata   (fwd_in_tdata),
    .fwd_in_tvalid  (fwd_in_tvalid),
    .fwd_out_tdata  (fwd_out_tdata),
    .fwd_out_tvalid (path_tvalid),
    .out_page       (out_page),
    .bypass         (bypass),
    .page           (page),
    .tap_bus        (tap_bus),
    .delay_bus      (delay_bus),
    .tw_req         (tw_req),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tw_gnt         (tw_gnt),
    .ta_req         (ta_req),
    .ta_we          (ta_we),
    .ta_sel         (ta_sel),
    .ta_addr        (ta_addr),
    .ta_wdata       (ta_wdata),
    .ta_gnt         (ta_gnt),
    .ta_rdata       (ta_rdata)
  );

  assign fwd_out_tvalid = path_tvalid;

  // ==========================================================================
  // Feedback, captures and log
  // ==========================================================================

  logic            drop;
  logic [31:0]     out_beat;
  logic            snap_valid;
  logic            snap_release;
  logic [32*K-1:0] snap_sample;
  logic [15*K-1:0] snap_envelope;
  logic [31:0]     snap_output;
  logic [31:0]     snap_beat;
  logic            drop_log_valid;
  logic [31:0]     drop_log_beat;
  logic            drop_log_ready;
  logic            push_valid;
  logic [3:0]      push_type;
  logic [1:0]      push_cfg;
  logic [31:0]     push_beat;
  logic [23:0]     push_count;
  logic            push_ready;
  logic            flip;
  logic [1:0]      flip_cfg;
  logic            flip_page;

  dpd_basis_fb #(
    .NUM_BRANCHES (K)
  ) u_fb (
    .clk            (clk),
    .rst            (core_rst),
    .fb_in_tdata    (fb_in_tdata),
    .fb_in_tvalid   (fb_in_tvalid),
    .out_tdata      (fwd_out_tdata),
    .out_tvalid     (fwd_out_tvalid),
    .out_page       (out_page),
    .adapt          (adapt),
    .update_stride  (update_stride),
    .fb_delay       (fb_delay),
    .tap_bus        (tap_bus),
    .delay_bus      (delay_bus),
    .change_pending (change_pending),
    .drop           (drop),
    .est_cfg        (est_cfg),
    .update_count   (update_count[23:0]),
    .snap_valid     (snap_valid),
    .snap_release   (snap_release),
    .snap_sample    (snap_sample),
    .snap_envelope  (snap_envelope),
    .snap_output    (snap_output),
    .snap_beat      (snap_beat),
    .drop_log_valid (drop_log_valid),
    .drop_log_beat  (drop_log_beat),
    .drop_log_ready (drop_log_ready),
    .push_valid     (push_valid),
    .push_type      (push_type),
    .push_cfg       (push_cfg),
    .push_beat      (push_beat),
    .push_count     (push_count),
    .push_ready     (push_ready),
    .flip           (flip),
    .flip_cfg       (flip_cfg),
    .flip_page      (flip_page),
    .out_beat       (out_beat),
    .flip_beat      (flip_beat),
    .log_pop        (log_pop),
    .log_head       (log_head),
    .log_count      (log_count),
    .log_overflow   (log_overflow)
  );

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic regressor_clock_request;
  logic regressor_enable;
  logic regressor_clk;
  logic qr_start;
  logic qr_busy;
  logic qr_done;
  logic qr_enable;
  logic qr_clk;
  logic bs_start;
  logic bs_busy;
  logic bs_done;
  logic bs_rejected;
  logic bs_enable;
  logic bs_clk;
  logic rebuild_enable;
  logic rebuild_gate_enable;
  logic rebuild_clk;
  logic vec_take;
  logic vec_release;

  // The back-substitution lowers busy as it raises done. Its enable
  // includes done to give the edge that clears it.
  assign regressor_enable    = regressor_clock_request || vec_take || vec_release ||
                               update_busy || drop || core_rst;
  assign qr_enable           = qr_start || qr_busy || core_rst;
  assign bs_enable           = bs_start || bs_busy || bs_done || core_rst;
  assign rebuild_gate_enable = rebuild_enable || core_rst;

  dpd_clock_gate u_regressor_gate (
    .clk         (clk),
    .enable      (regressor_enable),
    .test_enable (scan_en),
    .gated_clk   (regressor_clk)
  );

  dpd_clock_gate u_qr_gate (
    .clk         (clk),
    .enable      (qr_enable),
    .test_enable (scan_en),
    .gated_clk   (qr_clk)
  );

  dpd_clock_gate u_backsub_gate (
    .clk         (clk),
    .enable      (bs_enable),
    .test_enable (scan_en),
    .gated_clk   (bs_clk)
  );

  dpd_clock_gate u_rebuild_gate (
    .clk         (clk),
    .enable      (rebuild_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (rebuild_clk)
  );

  // ==========================================================================
  // Regressor
  // ==========================================================================

  logic        vec_ready;
  logic [31:0] vec_beat;
  logic [4:0]  vec_idx;
  logic [47:0] vec_data;

  dpd_regressor #(
    .NUM_BRANCHES (K)
  ) u_regressor (
    .clk            (regressor_clk),
    .rst            (core_rst),
    .snap_valid     (snap_valid),
    .snap_release   (snap_release),
    .snap_sample    (snap_sample),
    .snap_envelope  (snap_envelope),
    .snap_output    (snap_output),
    .snap_beat      (snap_beat),
    .drop           (drop),
    .drop_log_valid (drop_log_valid),
    .drop_log_beat  (drop_log_beat),
    .drop_log_ready (drop_log_ready),
    .vec_ready      (vec_ready),
    .vec_beat       (vec_beat),
    .vec_take       (vec_take),
    .vec_release    (vec_release),
    .vec_idx        (vec_idx),
    .vec_data       (vec_data),
    .clock_request  (regressor_clock_request)
  );

  // ==========================================================================
  // Estimator
  // ==========================================================================

  logic        qr_st_req;
  logic        qr_st_we;
  logic [7:0]  qr_st_addr;
  logic [47:0] qr_st_wdata;
  logic        bs_st_req;
  logic        bs_st_we;
  logic [7:0]  bs_st_addr;
  logic [47:0] bs_st_wdata;
  logic [47:0] est_rdata;

  dpd_qr_array #(
    .NUM_BRANCHES (K)
  ) u_qr (
    .clk          (qr_clk),
    .rst          (core_rst),
    .start        (qr_start),
    .busy         (qr_busy),
    .done         (qr_done),
    .lambda_shift (lambda_shift),
    .vec_idx      (vec_idx),
    .vec_data     (vec_data),
    .st_req       (qr_st_req),
    .st_we        (qr_st_we),
    .st_addr      (qr_st_addr),
    .st_wdata     (qr_st_wdata),
    .st_rdata     (est_rdata)
  );

  dpd_backsub #(
    .NUM_BRANCHES (K)
  ) u_backsub (
    .clk      (bs_clk),
    .rst      (core_rst),
    .start    (bs_start),
    .busy     (bs_busy),
    .done     (bs_done),
    .rejected (bs_rejected),
    .diag_min (diag_min),
    .st_req   (bs_st_req),
    .st_we    (bs_st_we),
    .st_addr  (bs_st_addr),
    .st_wdata (bs_st_wdata),
    .st_rdata (est_rdata)
  );

  // One store port for both, which never run together
  logic        est_req;
  logic        est_we;
  logic [7:0]  est_addr;
  logic [47:0] est_wdata;

  assign est_req   = qr_st_req | bs_st_req;
  assign est_we    = bs_st_req ? bs_st_we : qr_st_we;
  assign est_addr  = bs_st_req ? bs_st_addr : qr_st_addr;
  assign est_wdata = bs_st_req ? bs_st_wdata : qr_st_wdata;

  // ==========================================================================
  // Cache controller
  // ==========================================================================

  logic [3:0]   ctl_req;
  logic [3:0]   ctl_we;
  logic [31:0]  ctl_addr;
  logic [191:0] ctl_wdata;
  logic [3:0]   ctl_gnt;
  logic [191:0] store_rdata;

  dpd_cache_ctrl #(
    .NUM_BRANCHES (K)
  ) u_cache (
    .clk            (clk),
    .rst            (core_rst),
    .rebuild_clk    (rebuild_clk),
    .rebuild_enable (rebuild_enable),
    .carrier_req    (carrier_req),
    .carrier_value  (carrier_value),
    .solve_cmd      (solve_cmd),
    .init_cmd       (init_cmd),
    .init_store     (init_store),
    .auto_refresh   (auto_refresh),
    .solve_interval (solve_interval),
    .init_done      (init_done),
    .change_pending (change_pending),
    .update_busy    (update_busy),
    .solve_busy     (solve_busy),
    .rebuild_busy   (rebuild_busy),
    .table_hold     (table_hold),
    .active_cfg     (active_cfg),
    .est_cfg        (est_cfg),
    .page           (page),
    .update_count   (update_count),
    .solve_count    (solve_count),
    .diag_low       (diag_low),
    .drop           (drop),
    .out_beat       (out_beat),
    .push_valid     (push_valid),
    .push_type      (push_type),
    .push_cfg       (push_cfg),
    .push_beat      (push_beat),
    .push_count     (push_count),
    .push_ready     (push_ready),
    .flip           (flip),
    .flip_cfg       (flip_cfg),
    .flip_page      (flip_page),
    .vec_ready      (vec_ready),
    .vec_beat       (vec_beat),
    .vec_take       (vec_take),
    .vec_release    (vec_release),
    .qr_start       (qr_start),
    .qr_done        (qr_done),
    .bs_start       (bs_start),
    .bs_done        (bs_done),
    .bs_rejected    (bs_rejected),
    .st_req         (ctl_req),
    .st_we          (ctl_we),
    .st_addr        (ctl_addr),
    .st_wdata       (ctl_wdata),
    .st_gnt         (ctl_gnt),
    .st_rdata       (store_rdata),
    .tw_req         (tw_req),
    .tw_addr        (tw_addr),
    .tw_data        (tw_data),
    .tw_gnt         (tw_gnt)
  );

  // ==========================================================================
  // Configuration stores
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_store
    dpd_cfg_ram u_store (
      .clk       (clk),
      .rst       (core_rst),
      .est_req   (est_req && (est_cfg == 2'(s))),
      .est_we    (est_we),
      .est_addr  (est_addr),
      .est_wdata (est_wdata),
      .ctl_req   (ctl_req[s]),
      .ctl_we    (ctl_we[s]),
      .ctl_addr  (ctl_addr[8*s +: 8]),
      .ctl_wdata (ctl_wdata[48*s +: 48]),
      .ctl_gnt   (ctl_gnt[s]),
      .rdata     (store_rdata[48*s +: 48]),
      .apb_start (sa_start[s]),
      .apb_we    (sa_we),
      .apb_addr  (sa_addr),
      .apb_half  (sa_half),
      .apb_wdata (sa_wdata),
      .apb_done  (sa_done[s]),
      .apb_rdata (sa_rdata[32*s +: 32])
    );
  end

  assign est_rdata = store_rdata[48*est_cfg +: 48];

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
