// ============================================================================
// dpd_apb.sv
// APB3 slave in front of the register access crossing
// ============================================================================

module dpd_apb (
  input  logic        apb_pclk,
  input  logic        apb_rst,
  input  logic [13:0] apb_paddr,
  input  logic        apb_psel,
  // Transfers are taken from the setup phase, so the access phase needs no decode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        core_rst,
  output logic        reg_req,
  output logic        reg_we,
  output logic [13:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_err
);

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  logic        launch;
  logic        waiting;
  logic [31:0] reply_rdata;
  logic        reply_err;
  logic        core_in_reset;
  logic        link_reset;

  dpd_cdc u_cdc (
    .apb_pclk      (apb_pclk),
    .apb_rst       (apb_rst),
    .clk           (clk),
    .core_rst      (core_rst),
    .launch        (launch),
    .launch_we     (apb_pwrite),
    .launch_addr   (apb_paddr),
    .launch_wdata  (apb_pwdata),
    .waiting       (waiting),
    .reply_rdata   (reply_rdata),
    .reply_err     (reply_err),
    .core_in_reset (core_in_reset),
    .link_reset    (link_reset),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err)
  );

  // --------------------------------------------------------------------------
  // Transfer control
  // --------------------------------------------------------------------------

  // A transfer waits with PREADY low while the crossing is still leaving a reset
  logic busy;
  logic open_transfer;

  assign open_transfer = apb_psel & !busy & !apb_pready;
  assign launch        = open_transfer & !core_in_reset & !link_reset;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      busy        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      if ((busy | open_transfer) & core_in_reset) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (busy & !waiting) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= reply_err;
        apb_prdata  <= reply_rdata;
      end else if (launch) begin
        busy <= 1'b1;
      end
    end
  end

endmodule
