// ============================================================================
// dpd_lut_ram.sv
// Gain table macro wrapper with read-first arbitration
// ============================================================================

module dpd_lut_ram (
  input  logic        clk,
  input  logic        rst,

  input  logic        read_request,
  input  logic [5:0]  read_address,
  output logic [27:0] read_data,

  input  logic        tw_req,
  input  logic [5:0]  tw_addr,
  input  logic [27:0] tw_data,
  output logic        tw_gnt,

  input  logic        ta_req,
  input  logic        ta_we,
  input  logic [5:0]  ta_addr,
  input  logic [27:0] ta_wdata,
  output logic        ta_gnt
);

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // Forward reads first, then the rebuild writes, then the register port
  assign tw_gnt = tw_req & !read_request;
  assign ta_gnt = ta_req & !read_request & !tw_req;

  logic        access;
  logic        write;
  logic [5:0]  address;
  logic [27:0] write_data;

  assign access     = read_request | tw_req | ta_req;
  assign write      = !read_request & (tw_req | (ta_req & ta_we));
  assign address    = read_request ? read_address : (tw_req ? tw_addr : ta_addr);
  assign write_data = tw_req ? tw_data : ta_wdata;

  // --------------------------------------------------------------------------
  // Macro input register
  // --------------------------------------------------------------------------

  logic        ce_q;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [27:0] wd_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= access;
      we_q <= write;
    end
  end

  // Address and data load every cycle to keep enables off the port timing
  always_ff @(posedge clk) begin
    addr_q <= address;
    wd_q   <= write_data;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  fakeram7_64x28 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wd_q),
    .rd_out  (read_data)
  );

endmodule
