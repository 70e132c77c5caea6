// ============================================================================
// dpd_cfg_ram.sv
// Configuration store macro and its port arbiter
// ============================================================================

module dpd_cfg_ram (
  input  logic        clk,
  input  logic        rst,

  input  logic        est_req,
  input  logic        est_we,
  input  logic [7:0]  est_addr,
  input  logic [47:0] est_wdata,

  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [7:0]  ctl_addr,
  input  logic [47:0] ctl_wdata,
  output logic        ctl_gnt,

  output logic [47:0] rdata,

  input  logic        apb_start,
  input  logic        apb_we,
  input  logic [7:0]  apb_addr,
  input  logic        apb_half,
  input  logic [31:0] apb_wdata,
  output logic        apb_done,
  output logic [31:0] apb_rdata
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_READ,
    APB_WAIT,
    APB_WRITE
  } apb_state_t;

  apb_state_t apb_state;

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  logic        apb_locked;
  logic        apb_read_grant;
  logic        apb_write_grant;
  logic        issue;
  logic        issue_we;
  logic [7:0]  issue_addr;
  logic [47:0] issue_wdata;
  logic [47:0] merged;
  logic [47:0] word;

  // The read-modify-write holds the controller off from its read to its
  // write, so that no other requester can slip in between the two halves.
  assign apb_locked      = (apb_state == APB_WAIT) || (apb_state == APB_WRITE);
  assign ctl_gnt         = ctl_req && !est_req && !apb_locked;
  assign apb_read_grant  = (apb_state == APB_READ) && !est_req && !ctl_req;
  assign apb_write_grant = (apb_state == APB_WRITE) && !est_req;

  // Bits 63:48 of a store word are never written, so they read 0
  assign merged = apb_half ? {apb_wdata[15:0], apb_rdata} : {apb_rdata[15:0], apb_wdata};

  always_comb begin
    issue       = 1'b1;
    issue_we    = 1'b0;
    issue_addr  = apb_addr;
    issue_wdata = merged;
    if (est_req) begin
      issue_we    = est_we;
      issue_addr  = est_addr;
      issue_wdata = est_wdata;
    end else if (apb_write_grant) begin
      issue_we = 1'b1;
    end else if (ctl_gnt) begin
      issue_we    = ctl_we;
      issue_addr  = ctl_addr;
      issue_wdata = ctl_wdata;
    end else if (!apb_read_grant) begin
      issue = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [47:0] macro_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        read_issued;
  logic        read_returned;
  logic [2:0]  apb_read_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce      <= 1'b0;
      macro_we      <= 1'b0;
      read_issued   <= 1'b0;
      read_returned <= 1'b0;
      apb_read_pipe <= '0;
    end else begin
      macro_ce      <= issue;
      macro_we      <= issue && issue_we;
      read_issued   <= issue && !issue_we;
      read_returned <= read_issued;
      apb_read_pipe <= {apb_read_pipe[1:0], apb_read_grant};
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      macro_addr  <= issue_addr;
      macro_wdata <= issue_wdata;
    end
  end

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   ({16'd0, macro_wdata}),
    .rd_out  (macro_rdata)
  );

  always_ff @(posedge clk) begin
    if (read_returned) begin
      word <= macro_rdata[47:0];
    end
  end

  assign rdata = word;

  // --------------------------------------------------------------------------
  // APB read-modify-write
  // --------------------------------------------------------------------------

  // An estimator write to the same word between the read and the write
  // restarts the sequence, so the estimator's word is never overwritten
  // with a stale copy. For a write, apb_rdata keeps the half that stays.
  logic apb_collision;
  logic apb_retry;

  assign apb_collision = est_req && est_we && (est_addr == apb_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      apb_state <= APB_IDLE;
      apb_done  <= 1'b0;
      apb_retry <= 1'b0;
      apb_rdata <= '0;
    end else begin
      apb_done <= 1'b0;
      case (apb_state)
        APB_IDLE: begin
          if (apb_start) begin
            apb_state <= APB_READ;
          end
        end
        APB_READ: begin
          if (apb_read_grant) begin
            apb_state <= APB_WAIT;
            apb_retry <= 1'b0;
          end
        end
        APB_WAIT: begin
          if (!apb_read_pipe[2]) begin
            apb_retry <= apb_retry || apb_collision;
          end else begin
            if (apb_we && (apb_retry || apb_collision)) begin
              apb_state <= APB_READ;
            end else if (apb_we) begin
              apb_state <= APB_WRITE;
              apb_rdata <= apb_half ? word[31:0] : {16'd0, word[47:32]};
            end else begin
              apb_state <= APB_IDLE;
              apb_done  <= 1'b1;
              apb_rdata <= apb_half ? {16'd0, word[47:32]} : word[31:0];
            end
          end
        end
        APB_WRITE: begin
          if (apb_collision) begin
            apb_state <= APB_READ;
          end else if (apb_write_grant) begin
            apb_state <= APB_IDLE;
            apb_done  <= 1'b1;
          end
        end
        default: begin
          apb_state <= APB_IDLE;
        end
      endcase
    end
  end

endmodule
