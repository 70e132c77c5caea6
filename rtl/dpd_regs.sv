// ============================================================================
// dpd_regs.sv
// Core-side register file and memory windows
// ============================================================================

module dpd_regs #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      reg_req,
  input  logic                      reg_we,
  input  logic [13:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic                      reg_ack,
  output logic [31:0]               reg_rdata,
  output logic                      reg_err,

  output logic                      bypass,
  output logic                      adapt,
  output logic                      auto_refresh,
  output logic [15:0]               fb_delay,
  output logic [15:0]               update_stride,
  output logic [7:0]                solve_interval,
  output logic [3:0]                lambda_shift,
  output logic [23:0]               diag_min,
  output logic [3*NUM_BRANCHES-1:0] tap_bus,
  output logic [3*NUM_BRANCHES-1:0] delay_bus,
  output logic                      carrier_req,
  output logic [1:0]                carrier_value,
  output logic                      solve_cmd,
  output logic                      init_cmd,
  output logic [1:0]                init_store,

  input  logic                      init_done,
  input  logic                      change_busy,
  input  logic                      update_busy,
  input  logic                      solve_busy,
  input  logic                      rebuild_busy,
  input  logic                      diag_low_set,
  input  logic                      log_overflow_set,
  input  logic [1:0]                active_cfg,
  input  logic [1:0]                est_cfg,
  input  logic                      page,
  input  logic [31:0]               flip_beat,
  input  logic [31:0]               update_count,
  input  logic [31:0]               solve_count,
  input  logic [5:0]                log_count,
  input  logic [63:0]               log_head,
  output logic                      log_pop,
  input  logic                      table_hold,

  output logic                      ta_req,
  output logic                      ta_we,
  output logic [2:0]                ta_sel,
  output logic [5:0]                ta_addr,
  output logic [27:0]               ta_wdata,
  input  logic                      ta_gnt,
  input  logic [27:0]               ta_rdata,

  output logic [3:0]                sa_start,
  output logic                      sa_we,
  output logic [7:0]                sa_addr,
  output logic                      sa_half,
  output logic [31:0]               sa_wdata,
  input  logic [3:0]                sa_done,
  input  logic [127:0]              sa_rdata
);

  localparam int K  = NUM_BRANCHES;
  localparam int BW = $clog2(NUM_BRANCHES);

  localparam logic [31:0] ID_VALUE = 32'h50440100 + 32'(K);

  // Below 7 updates per solve, K = 6 misses 200 update cycles per branch
  localparam logic [7:0] SOLVE_INTERVAL_MIN = 8'd7;

  // register index, bits 7:2 of the address
  localparam logic [5:0] R_ID             = 6'h00;
  localparam logic [5:0] R_CTRL           = 6'h01;
  localparam logic [5:0] R_STATUS         = 6'h02;
  localparam logic [5:0] R_CARRIER        = 6'h03;
  localparam logic [5:0] R_FB_DELAY       = 6'h04;
  localparam logic [5:0] R_UPDATE_STRIDE  = 6'h05;
  localparam logic [5:0] R_SOLVE_INTERVAL = 6'h06;
  localparam logic [5:0] R_LAMBDA_SHIFT   = 6'h07;
  localparam logic [5:0] R_DIAG_MIN       = 6'h08;
  localparam logic [5:0] R_COMMAND        = 6'h09;
  localparam logic [5:0] R_FLIP_BEAT      = 6'h0a;
  localparam logic [5:0] R_UPDATE_COUNT   = 6'h0b;
  localparam logic [5:0] R_SOLVE_COUNT    = 6'h0c;
  localparam logic [5:0] R_LOG_COUNT      = 6'h0d;
  localparam logic [5:0] R_LOG_DATA0      = 6'h0e;
  localparam logic [5:0] R_LOG_DATA1      = 6'h0f;
  localparam logic [5:0] R_BRANCH         = 6'h10;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_TABLE,
    S_TABLE_READ,
    S_STORE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic       window_store;
  logic       window_table;
  logic       window_reg;
  logic [5:0] reg_index;
  logic [3:0] table_index;
  logic [1:0] store_index;
  logic       branch_hit;
  logic       reg_hit;
  logic       decode_error;
  logic [5:0] branch_offset;

  assign window_store  = reg_addr[13];
  assign window_table  = (reg_addr[13:12] == 2'b01);
  assign window_reg    = (reg_addr[13:8] == 6'd0);
  assign reg_index     = reg_addr[7:2];
  assign table_index   = reg_addr[11:8];
  assign store_index   = reg_addr[12:11];
  assign branch_offset = reg_index - R_BRANCH;
  assign branch_hit    = (reg_index >= R_BRANCH) && (branch_offset < 6'(K));
  assign reg_hit       = (reg_index < R_BRANCH) || branch_hit;

  assign decode_error = (reg_addr[1:0] != 2'b00) ||
                        (window_table && (table_index >= 4'(K))) ||
                        (!window_store && !window_table && !(window_reg && reg_hit));

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [2:0]  ctrl_value;
  logic [1:0]  carrier_last;
  logic [7:0]  solve_interval_raw;
  logic [3:0]  lambda_shift_raw;
  logic [23:0] diag_min_raw;
  logic        diag_low;
  logic        log_overflow;
  logic [2:0]  tap [K];
  logic [2:0]  env_delay [K];
  logic        write_strobe;
  logic        read_strobe;

  assign write_strobe = (state == S_DECODE) && reg_we && !decode_error && window_reg;
  assign read_strobe  = (state == S_DECODE) && !reg_we && !decode_error && window_reg;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctrl_value         <= 3'b001;
      carrier_last       <= '0;
      fb_delay           <= '0;
      update_stride      <= 16'h0400;
      solve_interval_raw <= 8'd8;
      lambda_shift_raw   <= 4'd7;
      diag_min_raw       <= 24'h000400;
      diag_low           <= 1'b0;
      log_overflow       <= 1'b0;
      carrier_req        <= 1'b0;
      solve_cmd          <= 1'b0;
      init_cmd           <= 1'b0;
      init_store         <= '0;
      for (int k = 0; k < K; k++) begin
        tap[k]       <= '0;
        env_delay[k] <= '0;
      end
    end else begin
      carrier_req <= 1'b0;
      solve_cmd   <= 1'b0;
      init_cmd    <= 1'b0;

      // set wins over a clear in the same cycle
      if (write_strobe && (reg_index == R_STATUS)) begin
        if (reg_wdata[5]) begin
          diag_low <= 1'b0;
        end
        if (reg_wdata[6]) begin
          log_overflow <= 1'b0;
        end
      end
      if (diag_low_set) begin
        diag_low <= 1'b1;
      end
      if (log_overflow_set) begin
        log_overflow <= 1'b1;
      end

      if (write_strobe) begin
        case (reg_index)
          R_CTRL: begin
            ctrl_value <= reg_wdata[2:0];
          end
          R_CARRIER: begin
            carrier_last  <= reg_wdata[1:0];
            carrier_req   <= 1'b1;
          end
          R_FB_DELAY: begin
            fb_delay <= reg_wdata[15:0];
          end
          R_UPDATE_STRIDE: begin
            update_stride <= reg_wdata[15:0];
          end
          R_SOLVE_INTERVAL: begin
            solve_interval_raw <= (reg_wdata[7:0] < SOLVE_INTERVAL_MIN) ? SOLVE_INTERVAL_MIN
                                                                         : reg_wdata[7:0];
          end
          R_LAMBDA_SHIFT: begin
            lambda_shift_raw <= reg_wdata[3:0];
          end
          R_DIAG_MIN: begin
            diag_min_raw <= reg_wdata[23:0];
          end
          R_COMMAND: begin
            solve_cmd  <= reg_wdata[0];
            init_cmd   <= reg_wdata[1];
            init_store <= reg_wdata[5:4];
          end
          default: begin
            if (branch_hit) begin
              tap[branch_offset[BW-1:0]]       <= reg_wdata[2:0];
              env_delay[branch_offset[BW-1:0]] <= reg_wdata[6:4];
            end
          end
        endcase
      end
    end
  end

  assign bypass        = ctrl_value[0];
  assign adapt         = ctrl_value[1];
  assign auto_refresh  = ctrl_value[2];
  assign carrier_value = carrier_last;

  for (genvar k = 0; k < K; k++) begin : g_branch
    assign tap_bus[3*k +: 3]   = tap[k];
    assign delay_bus[3*k +: 3] = env_delay[k];
  end

  // clamped values
  always_ff @(posedge clk) begin
    if (rst) begin
      solve_interval <= 8'd8;
      lambda_shift   <= 4'd7;
      diag_min       <= 24'h000400;
    end else begin
      solve_interval <= solve_interval_raw;
      if (lambda_shift_raw < 4'd2) begin
        lambda_shift <= 4'd2;
      end else if (lambda_shift_raw > 4'd12) begin
        lambda_shift <= 4'd12;
      end else begin
        lambda_shift <= lambda_shift_raw;
      end
      diag_min <= (diag_min_raw < 24'd256) ? 24'd256 : diag_min_raw;
    end
  end

  // --------------------------------------------------------------------------
  // Read mux
  // --------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] read_value;
  logic [31:0] branch_value;

  always_comb begin
    branch_value = '0;
    for (int k = 0; k < K; k++) begin
      if (branch_offset == 6'(k)) begin
        branch_value = {25'd0, env_delay[k], 1'b0, tap[k]};
      end
    end
  end

  assign status_value = {19'd0, page, est_cfg, active_cfg, 1'b0, log_overflow, diag_low,
                         rebuild_busy, solve_busy, update_busy, change_busy, init_done};

  always_comb begin
    case (reg_index)
      R_ID:             read_value = ID_VALUE;
      R_CTRL:           read_value = {29'd0, ctrl_value};
      R_STATUS:         read_value = status_value;
      R_CARRIER:        read_value = {30'd0, carrier_last};
      R_FB_DELAY:       read_value = {16'd0, fb_delay};
      R_UPDATE_STRIDE:  read_value = {16'd0, update_stride};
      R_SOLVE_INTERVAL: read_value = {24'd0, solve_interval_raw};
      R_LAMBDA_SHIFT:   read_value = {28'd0, lambda_shift_raw};
      R_DIAG_MIN:       read_value = {8'd0, diag_min_raw};
      R_FLIP_BEAT:      read_value = flip_beat;
      R_UPDATE_COUNT:   read_value = update_count;
      R_SOLVE_COUNT:    read_value = solve_count;
      R_LOG_COUNT:      read_value = {26'd0, log_count};
      R_LOG_DATA0:      read_value = log_head[31:0];
      R_LOG_DATA1:      read_value = log_head[63:32];
      default:          read_value = branch_value;
    endcase
  end

  assign log_pop = read_strobe && (reg_index == R_LOG_DATA1);

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  logic [1:0] read_wait;

  assign ta_we    = reg_we;
  assign ta_sel   = table_index[2:0];
  assign ta_addr  = reg_addr[7:2];
  assign ta_wdata = reg_wdata[27:0];
  assign ta_req   = (state == S_TABLE) && !(reg_we && table_hold);

  assign sa_we    = reg_we;
  assign sa_addr  = reg_addr[10:3];
  assign sa_half  = reg_addr[2];
  assign sa_wdata = reg_wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= S_IDLE;
      reg_ack   <= 1'b0;
      reg_err   <= 1'b0;
      reg_rdata <= '0;
      read_wait <= '0;
      sa_start  <= '0;
    end else begin
      reg_ack  <= 1'b0;
      sa_start <= '0;
      case (state)
        S_IDLE: begin
          if (reg_req) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          if (!init_done) begin
            state <= S_DECODE;
          end else if (decode_error) begin
            state     <= S_IDLE;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b1;
            reg_rdata <= '0;
          end else if (window_store) begin
            state                 <= S_STORE;
            sa_start[store_index] <= 1'b1;
          end else if (window_table) begin
            state <= S_TABLE;
          end else begin
            state     <= S_IDLE;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b0;
            reg_rdata <= reg_we ? 32'd0 : read_value;
          end
        end
        S_TABLE: begin
          read_wait <= '0;
          if (ta_req && ta_gnt) begin
            if (reg_we) begin
              state     <= S_IDLE;
              reg_ack   <= 1'b1;
              reg_err   <= 1'b0;
              reg_rdata <= '0;
            end else begin
              state <= S_TABLE_READ;
            end
          end
        end
        S_TABLE_READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            state     <= S_IDLE;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b0;
            reg_rdata <= {4'd0, ta_rdata};
          end
        end
        S_STORE: begin
          if (sa_done[store_index]) begin
            state     <= S_IDLE;
            reg_ack   <= 1'b1;
            reg_err   <= 1'b0;
            reg_rdata <= reg_we ? 32'd0 : sa_rdata[32*store_index +: 32];
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

endmodule
