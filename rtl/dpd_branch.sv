// ============================================================================
// dpd_branch.sv
// Branch tap select, table address and complex multiply
// ============================================================================

module dpd_branch #(
  parameter bit CARRIES_BYPASS = 1'b0
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                line_valid,
  input  logic [255:0]        sample_line,
  input  logic [39:0]         bin_line,
  input  logic [2:0]          tap,
  input  logic [2:0]          env_delay,
  input  logic                page,
  input  logic                bypass,

  output logic                read_request,
  output logic [5:0]          read_address,
  input  logic [27:0]         read_data,

  output logic signed [30:0]  product_re,
  output logic signed [30:0]  product_im
);

  // --------------------------------------------------------------------------
  // S4 select and table address
  // --------------------------------------------------------------------------

  // In bypass the first branch multiplies x(n) by unity and every other
  // branch by zero, so bypass needs no sample copy beside the pipeline.
  logic [2:0]  tap_used;
  logic [31:0] sample_selected;
  logic [4:0]  bin_selected;

  assign tap_used        = (CARRIES_BYPASS && bypass) ? 3'd0 : tap;
  assign sample_selected = sample_line[32*tap_used +: 32];
  assign bin_selected    = bin_line[5*env_delay +: 5];

  assign read_request = line_valid & !bypass;
  assign read_address = {page, bin_selected};

  // --------------------------------------------------------------------------
  // S5 to S7 sample and gain alignment
  // --------------------------------------------------------------------------

  localparam logic [27:0] BYPASS_GAIN = CARRIES_BYPASS ? 28'h0001000 : 28'h0000000;

  logic        valid_s5;
  logic        valid_s6;
  logic        bypass_s5;
  logic        bypass_s6;
  logic [31:0] sample_s5;
  logic [31:0] sample_s6;
  logic [31:0] sample_s7;
  logic [27:0] gain_s7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s5 <= 1'b0;
      valid_s6 <= 1'b0;
    end else begin
      valid_s5 <= line_valid;
      valid_s6 <= valid_s5;
    end
  end

  always_ff @(posedge clk) begin
    bypass_s5 <= bypass;
    bypass_s6 <= bypass_s5;
    sample_s5 <= sample_selected;
    sample_s6 <= sample_s5;
    sample_s7 <= sample_s6;
  end

  // Macro output is used only in the cycle after its read
  always_ff @(posedge clk) begin
    if (valid_s6) begin
      gain_s7 <= bypass_s6 ? BYPASS_GAIN : read_data;
    end
  end

  // --------------------------------------------------------------------------
  // S8 nibble products
  // --------------------------------------------------------------------------

  // Each sample component is cut into four nibbles, the top one signed, so
  // that every product in this stage has only four rows.
  logic signed [4:0]  i_nibble [4];
  logic signed [4:0]  q_nibble [4];
  logic signed [13:0] gain_i;
  logic signed [13:0] gain_q;

  always_comb begin
    for (int n = 0; n < 3; n++) begin
      i_nibble[n] = {1'b0, sample_s7[4*n +: 4]};
      q_nibble[n] = {1'b0, sample_s7[16 + 4*n +: 4]};
    end
    i_nibble[3] = 5'(signed'(sample_s7[15:12]));
    q_nibble[3] = 5'(signed'(sample_s7[31:28]));
  end

  assign gain_i = gain_s7[13:0];
  assign gain_q = gain_s7[27:14];

  logic signed [18:0] i_gain_i [4];
  logic signed [18:0] i_gain_q [4];
  logic signed [18:0] q_gain_i [4];
  logic signed [18:0] q_gain_q [4];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      i_gain_i[n] <= 19'(i_nibble[n] * gain_i);
      i_gain_q[n] <= 19'(i_nibble[n] * gain_q);
      q_gain_i[n] <= 19'(q_nibble[n] * gain_i);
      q_gain_q[n] <= 19'(q_nibble[n] * gain_q);
    end
  end

  // --------------------------------------------------------------------------
  // S9 byte sums
  // --------------------------------------------------------------------------

  logic signed [23:0] i_gain_i_wide [4];
  logic signed [23:0] i_gain_q_wide [4];
  logic signed [23:0] q_gain_i_wide [4];
  logic signed [23:0] q_gain_q_wide [4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      i_gain_i_wide[n] = 24'(i_gain_i[n]);
      i_gain_q_wide[n] = 24'(i_gain_q[n]);
      q_gain_i_wide[n] = 24'(q_gain_i[n]);
      q_gain_q_wide[n] = 24'(q_gain_q[n]);
    end
  end

  logic signed [23:0] re_high;
  logic signed [23:0] re_low;
  logic signed [23:0] im_high;
  logic signed [23:0] im_low;

  always_ff @(posedge clk) begin
    re_high <= ((i_gain_i_wide[3] - q_gain_q_wide[3]) <<< 4) + i_gain_i_wide[2] - q_gain_q_wide[2];
    re_low  <= ((i_gain_i_wide[1] - q_gain_q_wide[1]) <<< 4) + i_gain_i_wide[0] - q_gain_q_wide[0];
    im_high <= ((i_gain_q_wide[3] + q_gain_i_wide[3]) <<< 4) + i_gain_q_wide[2] + q_gain_i_wide[2];
    im_low  <= ((i_gain_q_wide[1] + q_gain_i_wide[1]) <<< 4) + i_gain_q_wide[0] + q_gain_i_wide[0];
  end

  // --------------------------------------------------------------------------
  // S10 complex product
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    product_re <= 31'((32'(re_high) <<< 8) + 32'(re_low));
    product_im <= 31'((32'(im_high) <<< 8) + 32'(im_low));
  end

endmodule
