// ============================================================================
// dpd_fwd_path.sv
// Forward path: basis, branches, tables and sum
// ============================================================================

module dpd_fwd_path #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [31:0]                 fwd_in_tdata,
  input  logic                        fwd_in_tvalid,
  output logic [31:0]                 fwd_out_tdata,
  output logic                        fwd_out_tvalid,
  output logic                        out_page,

  input  logic                        bypass,
  input  logic                        page,
  input  logic [3*NUM_BRANCHES-1:0]   tap_bus,
  input  logic [3*NUM_BRANCHES-1:0]   delay_bus,

  input  logic [NUM_BRANCHES-1:0]     tw_req,
  input  logic [6*NUM_BRANCHES-1:0]   tw_addr,
  input  logic [28*NUM_BRANCHES-1:0]  tw_data,
  output logic [NUM_BRANCHES-1:0]     tw_gnt,

  input  logic                        ta_req,
  input  logic                        ta_we,
  input  logic [2:0]                  ta_sel,
  input  logic [5:0]                  ta_addr,
  input  logic [27:0]                 ta_wdata,
  output logic                        ta_gnt,
  output logic [27:0]                 ta_rdata
);

  // --------------------------------------------------------------------------
  // Basis
  // --------------------------------------------------------------------------

  logic         line_valid;
  logic [255:0] sample_line;
  logic [39:0]  bin_line;

  dpd_basis_fwd u_basis (
    .clk           (clk),
    .rst           (rst),
    .fwd_in_tdata  (fwd_in_tdata),
    .fwd_in_tvalid (fwd_in_tvalid),
    .line_valid    (line_valid),
    .sample_line   (sample_line),
    .bin_line      (bin_line)
  );

  // --------------------------------------------------------------------------
  // Branches and tables
  // --------------------------------------------------------------------------

  logic [31*NUM_BRANCHES-1:0] products_re;
  logic [31*NUM_BRANCHES-1:0] products_im;
  logic [28*NUM_BRANCHES-1:0] read_data;
  logic [NUM_BRANCHES-1:0]    ta_gnt_branch;

  for (genvar k = 0; k < NUM_BRANCHES; k++) begin : g_branch
    logic       read_request;
    logic [5:0] read_address;

    dpd_branch #(
      .CARRIES_BYPASS (k == 0)
    ) u_branch (
      .clk          (clk),
      .rst          (rst),
      .line_valid   (line_valid),
      .sample_line  (sample_line),
      .bin_line     (bin_line),
      .tap          (tap_bus[3*k +: 3]),
      .env_delay    (delay_bus[3*k +: 3]),
      .page         (page),
      .bypass       (bypass),
      .read_request (read_request),
      .read_address (read_address),
      .read_data    (read_data[28*k +: 28]),
      .product_re   (products_re[31*k +: 31]),
      .product_im   (products_im[31*k +: 31])
    );

    dpd_lut_ram u_lut (
      .clk          (clk),
      .rst          (rst),
      .read_request (read_request),
      .read_address (read_address),
      .read_data    (read_data[28*k +: 28]),
      .tw_req       (tw_req[k]),
      .tw_addr      (tw_addr[6*k +: 6]),
      .tw_data      (tw_data[28*k +: 28]),
      .tw_gnt       (tw_gnt[k]),
      .ta_req       (ta_req && (ta_sel == 3'(k))),
      .ta_we        (ta_we),
      .ta_addr      (ta_addr),
      .ta_wdata     (ta_wdata),
      .ta_gnt       (ta_gnt_branch[k])
    );
  end

  assign ta_gnt = |ta_gnt_branch;

  // --------------------------------------------------------------------------
  // Register port read data
  // --------------------------------------------------------------------------

  // Granted read in cycle c, macro inputs registered in c+1, data out in c+2
  logic       ta_read_s1;
  logic       ta_read_s2;
  logic [2:0] ta_sel_s1;
  logic [2:0] ta_sel_s2;

  logic [27:0] ta_read_word;

  always_comb begin
    ta_read_word = '0;
    for (int k = 0; k < NUM_BRANCHES; k++) begin
      if (ta_sel_s2 == 3'(k)) begin
        ta_read_word = read_data[28*k +: 28];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ta_read_s1 <= 1'b0;
      ta_read_s2 <= 1'b0;
      ta_rdata   <= '0;
    end else begin
      ta_read_s1 <= ta_gnt & !ta_we;
      ta_read_s2 <= ta_read_s1;
      if (ta_read_s2) begin
        ta_rdata <= ta_read_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    ta_sel_s1 <= ta_sel;
    ta_sel_s2 <= ta_sel_s1;
  end

  // --------------------------------------------------------------------------
  // Sum and output
  // --------------------------------------------------------------------------

  dpd_branch_sum #(
    .NUM_BRANCHES (NUM_BRANCHES)
  ) u_sum (
    .clk            (clk),
    .rst            (rst),
    .line_valid     (line_valid),
    .page           (page),
    .products_re    (products_re),
    .products_im    (products_im),
    .fwd_out_tdata  (fwd_out_tdata),
    .fwd_out_tvalid (fwd_out_tvalid),
    .out_page       (out_page)
  );

endmodule
