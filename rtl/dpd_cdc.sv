// ============================================================================
// dpd_cdc.sv
// Register access crossing between apb_pclk and clk
// ============================================================================

module dpd_cdc (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic        clk,
  input  logic        core_rst,

  // APB side
  input  logic        launch,
  input  logic        launch_we,
  input  logic [13:0] launch_addr,
  input  logic [31:0] launch_wdata,
  output logic        waiting,
  output logic [31:0] reply_rdata,
  output logic        reply_err,
  output logic        core_in_reset,
  output logic        link_reset,

  // Core side
  output logic        reg_req,
  output logic        reg_we,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // --------------------------------------------------------------------------
  // Reset exchange
  // --------------------------------------------------------------------------

  // Each side resets its toggle only after the other side has been seen in
  // reset, by way of a round trip through both synchronizers. A toggle that
  // falls before the far side is in reset would read as a new request or a
  // finished access. The round trip is about 3 apb_pclk plus 3 clk cycles,
  // well inside the minimum reset lengths of 6 apb_pclk and 32 clk cycles.
  logic apb_rst_core;
  logic apb_rst_back;
  logic core_rst_back;

  dpd_sync u_core_rst_apb (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (core_rst),
    .q   (core_in_reset)
  );

  dpd_sync u_core_rst_back (
    .clk (clk),
    .rst (1'b0),
    .d   (core_in_reset),
    .q   (core_rst_back)
  );

  dpd_sync u_apb_rst_core (
    .clk (clk),
    .rst (1'b0),
    .d   (apb_rst),
    .q   (apb_rst_core)
  );

  dpd_sync u_apb_rst_back (
    .clk (apb_pclk),
    .rst (1'b0),
    .d   (apb_rst_core),
    .q   (apb_rst_back)
  );

  logic link_reset_core;
  logic quiet_core;

  assign link_reset      = core_in_reset | apb_rst_back;
  assign link_reset_core = core_rst_back | apb_rst_core;
  assign quiet_core      = link_reset_core | core_rst;

  // --------------------------------------------------------------------------
  // APB side request
  // --------------------------------------------------------------------------

  logic        req_toggle;
  logic        ack_seen;
  logic        hold_we;
  logic [13:0] hold_addr;
  logic [31:0] hold_wdata;

  always_ff @(posedge apb_pclk) begin
    if (link_reset) begin
      req_toggle <= 1'b0;
    end else if (launch) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (launch) begin
      hold_we    <= launch_we;
      hold_addr  <= launch_addr;
      hold_wdata <= launch_wdata;
    end
  end

  assign waiting = req_toggle ^ ack_seen;

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  logic req_seen;
  logic ack_toggle;
  logic busy;
  logic start;

  dpd_sync u_req_sync (
    .clk (clk),
    .rst (link_reset_core),
    .d   (req_toggle),
    .q   (req_seen)
  );

  assign start = !busy & (req_seen ^ ack_toggle);

  always_ff @(posedge clk) begin
    if (quiet_core) begin
      busy    <= 1'b0;
      reg_req <= 1'b0;
    end else begin
      reg_req <= start;
      if (start) begin
        busy <= 1'b1;
      end else if (reg_ack) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_reset_core) begin
      ack_toggle <= 1'b0;
    end else if (busy & reg_ack & !core_rst) begin
      ack_toggle <= !ack_toggle;
    end
  end

  // Address and data have been stable since the toggle was launched
  always_ff @(posedge clk) begin
    if (start) begin
      reg_we    <= hold_we;
      reg_addr  <= hold_addr;
      reg_wdata <= hold_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (busy & reg_ack) begin
      reply_rdata <= reg_rdata;
      reply_err   <= reg_err;
    end
  end

  // --------------------------------------------------------------------------
  // APB side reply
  // --------------------------------------------------------------------------

  dpd_sync u_ack_sync (
    .clk (apb_pclk),
    .rst (link_reset),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

endmodule
