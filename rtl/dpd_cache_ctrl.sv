// ============================================================================
// dpd_cache_ctrl.sv
// Store init, estimator scheduling, carrier change and flip
// ============================================================================

module dpd_cache_ctrl #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rebuild_clk,
  output logic                       rebuild_enable,

  input  logic                       carrier_req,
  input  logic [1:0]                 carrier_value,
  input  logic                       solve_cmd,
  input  logic                       init_cmd,
  input  logic [1:0]                 init_store,
  input  logic                       auto_refresh,
  input  logic [7:0]                 solve_interval,

  output logic                       init_done,
  output logic                       change_pending,
  output logic                       update_busy,
  output logic                       solve_busy,
  output logic                       rebuild_busy,
  output logic                       table_hold,
  output logic [1:0]                 active_cfg,
  output logic [1:0]                 est_cfg,
  output logic                       page,
  output logic [31:0]                update_count,
  output logic [31:0]                solve_count,
  output logic                       diag_low,

  output logic                       drop,
  input  logic [31:0]                out_beat,
  output logic                       push_valid,
  output logic [3:0]                 push_type,
  output logic [1:0]                 push_cfg,
  output logic [31:0]                push_beat,
  output logic [23:0]                push_count,
  input  logic                       push_ready,
  output logic                       flip,
  output logic [1:0]                 flip_cfg,
  output logic                       flip_page,

  input  logic                       vec_ready,
  input  logic [31:0]                vec_beat,
  output logic                       vec_take,
  output logic                       vec_release,

  output logic                       qr_start,
  input  logic                       qr_done,
  output logic                       bs_start,
  input  logic                       bs_done,
  input  logic                       bs_rejected,

  output logic [3:0]                 st_req,
  output logic [3:0]                 st_we,
  output logic [31:0]                st_addr,
  output logic [191:0]               st_wdata,
  input  logic [3:0]                 st_gnt,
  input  logic [191:0]               st_rdata,

  output logic [NUM_BRANCHES-1:0]    tw_req,
  output logic [6*NUM_BRANCHES-1:0]  tw_addr,
  output logic [28*NUM_BRANCHES-1:0] tw_data,
  input  logic [NUM_BRANCHES-1:0]    tw_gnt
);

  localparam int K  = NUM_BRANCHES;
  localparam int N  = 3 * K;
  localparam int CW = $clog2(N);

  localparam logic [3:0] LOG_FOLDED   = 4'd1;
  localparam logic [3:0] LOG_SOLVED   = 4'd5;
  localparam logic [3:0] LOG_REJECTED = 4'd6;

  localparam logic [7:0]  P_BASE     = 8'd192;
  localparam logic [7:0]  W_BASE     = 8'd224;
  localparam logic [47:0] DELTA      = 48'd16384;
  localparam logic [47:0] UNITY_W    = 48'd262144;
  localparam logic [27:0] UNITY_GAIN = 28'd4096;

  typedef enum logic [1:0] {
    EST_IDLE,
    EST_UPDATE,
    EST_SOLVE
  } est_state_t;

  typedef enum logic [2:0] {
    RB_IDLE,
    RB_WAIT,
    RB_READ,
    RB_EVAL,
    RB_DRAIN,
    RB_FLIP
  } rebuild_state_t;

  est_state_t     est_state;
  rebuild_state_t rb_state;
  logic           rb_change;
  logic [1:0]     rb_cfg;

  // --------------------------------------------------------------------------
  // Store initialization
  // --------------------------------------------------------------------------

  // Reset fills all four stores and both pages of every table. A command
  // fills one store only, once the estimator and the cache are idle.
  logic       init_active;
  logic       init_all;
  logic [3:0] init_mask;
  logic [3:0] init_pending;
  logic [7:0] init_addr;
  logic [7:0] diag_addr;
  logic [4:0] diag_row;
  logic [47:0] init_word;
  logic       init_step;
  logic [1:0] init_select;
  logic       init_launch;
  logic       store_done;
  logic       table_active;
  logic [5:0] table_addr;
  logic [K-1:0] table_written;
  logic [K-1:0] table_written_next;

  always_comb begin
    if ((init_addr == diag_addr) && (diag_row < 5'(N))) begin
      init_word = DELTA;
    end else if (init_addr == P_BASE) begin
      init_word = DELTA;
    end else if (init_addr == W_BASE) begin
      init_word = UNITY_W;
    end else begin
      init_word = '0;
    end
  end

  assign init_step = init_active && ((st_gnt | ~init_mask) == 4'hf);

  // next command init to launch
  always_comb begin
    init_select = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (init_pending[s]) begin
        init_select = 2'(s);
      end
    end
  end

  assign init_launch = !init_active && init_done && (init_pending != 4'd0) &&
                       (est_state == EST_IDLE) && !change_pending &&
                       !((rb_state == RB_READ) && (rb_cfg == init_select));

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active  <= 1'b1;
      init_all     <= 1'b1;
      init_mask    <= 4'hf;
      init_pending <= '0;
      init_addr    <= '0;
      diag_addr    <= '0;
      diag_row     <= '0;
      store_done   <= 1'b0;
    end else begin
      if (init_cmd) begin
        init_pending[init_store] <= 1'b1;
      end

      if (init_launch) begin
        init_active               <= 1'b1;
        init_mask                 <= 4'(1 << init_select);
        init_pending[init_select] <= 1'b0;
        init_addr                 <= '0;
        diag_addr                 <= '0;
        diag_row                  <= '0;
      end else if (init_step) begin
        init_addr <= init_addr + 8'd1;
        if ((init_addr == diag_addr) && (diag_row < 5'(N))) begin
          diag_addr <= diag_addr + 8'(N) - {3'd0, diag_row};
          diag_row  <= diag_row + 5'd1;
        end
        if (init_addr == 8'hff) begin
          init_active <= 1'b0;
          init_mask   <= '0;
          store_done  <= 1'b1;
        end
      end

      if (store_done && !table_active) begin
        init_all <= 1'b0;
      end
    end
  end

  assign init_done = !init_all;

  // table pages, every branch in step
  assign table_written_next = table_written | tw_gnt;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_active  <= 1'b1;
      table_addr    <= '0;
      table_written <= '0;
    end else if (table_active) begin
      if (table_written_next == {K{1'b1}}) begin
        table_written <= '0;
        table_addr    <= table_addr + 6'd1;
        if (table_addr == 6'd63) begin
          table_active <= 1'b0;
        end
      end else begin
        table_written <= table_written_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Estimator scheduling
  // --------------------------------------------------------------------------

  logic [7:0]  interval_count;
  logic        solve_pending;
  logic        solve_due;
  logic        est_blocked;
  logic        est_move;
  logic        start_update;
  logic        start_solve;
  logic [31:0] update_beat;
  logic        refresh_request;

  assign solve_due   = (interval_count >= solve_interval) || solve_pending;
  assign est_blocked = change_pending || push_valid || init_active || (init_pending != 4'd0) ||
                       ((rb_state == RB_READ) && (rb_cfg == est_cfg));
  assign est_move    = init_done && (est_state == EST_IDLE) && (est_cfg != active_cfg);

  assign start_solve  = init_done && (est_state == EST_IDLE) && !est_move && !est_blocked && solve_due;
  assign start_update = init_done && (est_state == EST_IDLE) && !est_move && !est_blocked && !solve_due && vec_ready;

  assign qr_start    = start_update;
  assign bs_start    = start_solve;
  assign vec_take    = start_update;
  assign vec_release = (est_state == EST_UPDATE) && qr_done;
  assign update_busy = (est_state == EST_UPDATE);
  assign solve_busy  = (est_state == EST_SOLVE);

  assign refresh_request = (est_state == EST_SOLVE) && bs_done && !bs_rejected &&
                           auto_refresh && (est_cfg == active_cfg) && !change_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      est_state      <= EST_IDLE;
      est_cfg        <= '0;
      interval_count <= '0;
      solve_pending  <= 1'b0;
      update_beat    <= '0;
      update_count   <= '0;
      solve_count    <= '0;
      diag_low       <= 1'b0;
      push_valid     <= 1'b0;
      push_type      <= '0;
      push_cfg       <= '0;
      push_beat      <= '0;
      push_count     <= '0;
    end else begin
      diag_low <= 1'b0;

      if (push_valid && push_ready) begin
        push_valid <= 1'b0;
      end

      if (solve_cmd) begin
        solve_pending <= 1'b1;
      end

      if (init_launch && (init_select == est_cfg)) begin
        interval_count <= '0;
      end

      case (est_state)
        EST_IDLE: begin
          if (est_move) begin
            est_cfg        <= active_cfg;
            interval_count <= '0;
            solve_pending  <= 1'b0;
          end else if (start_solve) begin
            est_state     <= EST_SOLVE;
            solve_pending <= solve_cmd;
          end else if (start_update) begin
            est_state   <= EST_UPDATE;
            update_beat <= vec_beat;
          end
        end
        EST_UPDATE: begin
          if (qr_done) begin
            est_state    <= EST_IDLE;
            update_count <= update_count + 32'd1;
            if (interval_count != 8'hff) begin
              interval_count <= interval_count + 8'd1;
            end
            push_valid <= 1'b1;
            push_type  <= LOG_FOLDED;
            push_cfg   <= est_cfg;
            push_beat  <= update_beat;
            push_count <= update_count[23:0] + 24'd1;
          end
        end
        EST_SOLVE: begin
          if (bs_done) begin
            est_state      <= EST_IDLE;
            solve_count    <= solve_count + 32'd1;
            interval_count <= '0;
            diag_low       <= bs_rejected;
            push_valid     <= 1'b1;
            push_type      <= bs_rejected ? LOG_REJECTED : LOG_SOLVED;
            push_cfg       <= est_cfg;
            push_beat      <= out_beat;
            push_count     <= update_count[23:0];
          end
        end
        default: begin
          est_state <= EST_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Carrier change and refresh
  // --------------------------------------------------------------------------

  logic        held_valid;
  logic [1:0]  held_cfg;
  logic        start_change;
  logic [1:0]  change_cfg;
  logic        change_done;
  logic        solve_on_target;
  logic [CW-1:0] read_issue;
  logic [CW-1:0] read_count;
  logic        read_grant;
  logic [2:0]  return_valid;
  logic [CW-1:0] return_index [3];
  logic [2:0]  eval_branch;
  logic [4:0]  eval_bin;
  logic        eval_valid;
  logic        eval_last;
  logic [1:0]  settle;
  logic        writes_idle;
  logic        horner_busy;
  logic [2:0]  guard;

  assign change_done  = (rb_state == RB_FLIP) && rb_change;
  assign start_change = (carrier_req && (!change_pending || change_done)) ||
                        (change_done && held_valid && !carrier_req);
  assign change_cfg   = carrier_req ? carrier_value : held_cfg;

  assign solve_on_target = (est_state == EST_SOLVE) && (est_cfg == rb_cfg);
  assign read_grant      = (rb_state == RB_READ) && (read_issue != CW'(N)) && st_gnt[rb_cfg];
  assign eval_valid      = (rb_state == RB_EVAL);
  assign eval_last       = (eval_bin == 5'd31) && (eval_branch == 3'(K - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_state       <= RB_IDLE;
      rb_change      <= 1'b0;
      rb_cfg         <= '0;
      held_valid     <= 1'b0;
      held_cfg       <= '0;
      change_pending <= 1'b0;
      drop           <= 1'b0;
      active_cfg     <= '0;
      page           <= 1'b0;
      flip           <= 1'b0;
      flip_cfg       <= '0;
      flip_page      <= 1'b0;
      read_issue     <= '0;
      read_count     <= '0;
      eval_branch    <= '0;
      eval_bin       <= '0;
      settle         <= '0;
      guard          <= '0;
    end else begin
      drop <= 1'b0;
      flip <= 1'b0;

      if (guard != 3'd0) begin
        guard <= guard - 3'd1;
      end

      if (carrier_req && change_pending && !change_done) begin
        held_valid <= 1'b1;
        held_cfg   <= carrier_value;
      end

      if (start_change) begin
        rb_state       <= RB_WAIT;
        rb_change      <= 1'b1;
        rb_cfg         <= change_cfg;
        change_pending <= 1'b1;
        drop           <= !change_pending;
        held_valid     <= 1'b0;
      end else if (refresh_request) begin
        rb_state  <= RB_WAIT;
        rb_change <= 1'b0;
        rb_cfg    <= est_cfg;
      end else begin
        case (rb_state)
          RB_WAIT: begin
            read_issue <= '0;
            read_count <= '0;
            if (!solve_on_target && !init_active) begin
              rb_state <= RB_READ;
            end
          end
          RB_READ: begin
            eval_branch <= '0;
            eval_bin    <= '0;
            if (read_grant) begin
              read_issue <= read_issue + 1'b1;
            end
            if (return_valid[2]) begin
              read_count <= read_count + 1'b1;
              if (read_count == CW'(N - 1)) begin
                rb_state <= RB_EVAL;
              end
            end
          end
          RB_EVAL: begin
            settle <= '0;
            if (eval_branch == 3'(K - 1)) begin
              eval_branch <= '0;
              eval_bin    <= eval_bin + 5'd1;
            end else begin
              eval_branch <= eval_branch + 3'd1;
            end
            if (eval_last) begin
              rb_state <= RB_DRAIN;
            end
          end
          RB_DRAIN: begin
            // Two idle cycles after the last grant let the table macro
            // complete its write before the page turns.
            if (horner_busy || !writes_idle) begin
              settle <= '0;
            end else if (settle == 2'd2) begin
              rb_state <= RB_FLIP;
            end else begin
              settle <= settle + 2'd1;
            end
          end
          RB_FLIP: begin
            page      <= !page;
            flip      <= 1'b1;
            flip_cfg  <= rb_change ? rb_cfg : active_cfg;
            flip_page <= !page;
            guard     <= 3'd4;
            rb_state  <= RB_IDLE;
            if (rb_change) begin
              active_cfg     <= rb_cfg;
              change_pending <= 1'b0;
            end
          end
          default: begin
            rb_state <= RB_IDLE;
          end
        endcase
      end

      // the flip of a change and the start of the next one share a cycle
      if (start_change && change_done) begin
        page       <= !page;
        flip       <= 1'b1;
        flip_cfg   <= rb_cfg;
        flip_page  <= !page;
        guard      <= 3'd4;
        active_cfg <= rb_cfg;
      end
    end
  end

  assign rebuild_busy = (rb_state != RB_IDLE);
  assign table_hold   = (guard != 3'd0);

  // read return tags
  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= '0;
    end else if (start_change || refresh_request) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    return_index[0] <= read_issue;
    return_index[1] <= return_index[0];
    return_index[2] <= return_index[1];
  end

  // --------------------------------------------------------------------------
  // Rebuild datapath
  // --------------------------------------------------------------------------

  logic        result_valid;
  logic [2:0]  result_branch;
  logic [4:0]  result_bin;
  logic [27:0] result_gain;

  dpd_cache_horner #(
    .NUM_BRANCHES (NUM_BRANCHES)
  ) u_horner (
    .clk           (rebuild_clk),
    .rst           (rst),
    .coef_write    (return_valid[2] && (rb_state == RB_READ)),
    .coef_index    (return_index[2]),
    .coef_data     (st_rdata[48*rb_cfg +: 48]),
    .eval_valid    (eval_valid),
    .eval_branch   (eval_branch),
    .eval_bin      (eval_bin),
    .result_valid  (result_valid),
    .result_branch (result_branch),
    .result_bin    (result_bin),
    .result_gain   (result_gain),
    .busy          (horner_busy)
  );

  assign rebuild_enable = (rb_state == RB_READ) || (rb_state == RB_EVAL) || horner_busy;

  // --------------------------------------------------------------------------
  // Table write ports
  // --------------------------------------------------------------------------

  // One pending word per branch is enough because a branch gets a new
  // result only every K cycles, longer than a table write can wait.
  logic [K-1:0]    write_pending;
  logic [5:0]      write_addr [K];
  logic [27:0]     write_data [K];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= '0;
    end else begin
      for (int k = 0; k < K; k++) begin
        if (result_valid && (result_branch == 3'(k))) begin
          write_pending[k] <= 1'b1;
        end else if (tw_gnt[k] && !table_active) begin
          write_pending[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < K; k++) begin
      if (result_valid && (result_branch == 3'(k))) begin
        write_addr[k] <= {!page, result_bin};
        write_data[k] <= result_gain;
      end
    end
  end

  assign writes_idle = (write_pending == '0);

  always_comb begin
    for (int k = 0; k < K; k++) begin
      if (table_active) begin
        tw_req[k]             = !table_written[k];
        tw_addr[6*k +: 6]     = table_addr;
        tw_data[28*k +: 28]   = (k == 0) ? UNITY_GAIN : 28'd0;
      end else begin
        tw_req[k]             = write_pending[k];
        tw_addr[6*k +: 6]     = write_addr[k];
        tw_data[28*k +: 28]   = write_data[k];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Store ports
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (init_active && init_mask[s]) begin
        st_req[s]             = 1'b1;
        st_we[s]              = 1'b1;
        st_addr[8*s +: 8]     = init_addr;
        st_wdata[48*s +: 48]  = init_word;
      end else begin
        st_req[s]             = (rb_state == RB_READ) && (rb_cfg == 2'(s)) && (read_issue != CW'(N));
        st_we[s]              = 1'b0;
        st_addr[8*s +: 8]     = W_BASE + 8'(read_issue);
        st_wdata[48*s +: 48]  = '0;
      end
    end
  end

endmodule
