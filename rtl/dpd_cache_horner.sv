// ============================================================================
// dpd_cache_horner.sv
// Table rebuild coefficients and Horner evaluator
// ============================================================================

module dpd_cache_horner #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                            clk,
  input  logic                            rst,

  input  logic                            coef_write,
  input  logic [$clog2(3*NUM_BRANCHES)-1:0] coef_index,
  input  logic [47:0]                     coef_data,

  input  logic                            eval_valid,
  input  logic [2:0]                      eval_branch,
  input  logic [4:0]                      eval_bin,

  output logic                            result_valid,
  output logic [2:0]                      result_branch,
  output logic [4:0]                      result_bin,
  output logic [27:0]                     result_gain,
  output logic                            busy
);

  localparam int K = NUM_BRANCHES;
  localparam int N = 3 * K;

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------

  logic [47:0] coef [N];

  always_ff @(posedge clk) begin
    if (coef_write) begin
      coef[coef_index] <= coef_data;
    end
  end

  // --------------------------------------------------------------------------
  // Select
  // --------------------------------------------------------------------------

  logic        valid_1;
  logic [2:0]  branch_1;
  logic [4:0]  bin_1;
  logic [5:0]  point_1;
  logic [47:0] w0_1;
  logic [47:0] w1_1;
  logic [47:0] w2_1;
  logic [47:0] select_w0;
  logic [47:0] select_w1;
  logic [47:0] select_w2;

  always_comb begin
    select_w0 = '0;
    select_w1 = '0;
    select_w2 = '0;
    for (int k = 0; k < K; k++) begin
      if (eval_branch == 3'(k)) begin
        select_w0 = coef[3*k];
        select_w1 = coef[3*k+1];
        select_w2 = coef[3*k+2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= eval_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (eval_valid) begin
      branch_1 <= eval_branch;
      bin_1    <= eval_bin;
      point_1  <= {eval_bin, 1'b1};
      w0_1     <= select_w0;
      w1_1     <= select_w1;
      w2_1     <= select_w2;
    end
  end

  // --------------------------------------------------------------------------
  // Horner steps
  // --------------------------------------------------------------------------

  // Per component: h1 = w1 + rnd(eb w2, 6), h0 = w0 + rnd(eb h1, 6)
  logic        valid_2;
  logic [2:0]  branch_2;
  logic [4:0]  bin_2;
  logic [5:0]  point_2;
  logic [47:0] w0_2;
  logic signed [25:0] h1_re_2;
  logic signed [25:0] h1_im_2;
  logic signed [31:0] step1_re;
  logic signed [31:0] step1_im;

  // The addend is shifted up so that one carry-save tree does the multiply,
  // the rounding and the sum.
  assign step1_re = $signed(w2_1[23:0]) * $signed({1'b0, point_1}) + ($signed(32'($signed(w1_1[23:0]))) <<< 6) + 32'sd32;
  assign step1_im = $signed(w2_1[47:24]) * $signed({1'b0, point_1}) + ($signed(32'($signed(w1_1[47:24]))) <<< 6) + 32'sd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      branch_2 <= branch_1;
      bin_2    <= bin_1;
      point_2  <= point_1;
      w0_2     <= w0_1;
      h1_re_2  <= 26'(step1_re >>> 6);
      h1_im_2  <= 26'(step1_im >>> 6);
    end
  end

  logic        valid_3;
  logic [2:0]  branch_3;
  logic [4:0]  bin_3;
  logic signed [27:0] h0_re_3;
  logic signed [27:0] h0_im_3;
  logic signed [33:0] step0_re;
  logic signed [33:0] step0_im;

  assign step0_re = h1_re_2 * $signed({1'b0, point_2}) + ($signed(34'($signed(w0_2[23:0]))) <<< 6) + 34'sd32;
  assign step0_im = h1_im_2 * $signed({1'b0, point_2}) + ($signed(34'($signed(w0_2[47:24]))) <<< 6) + 34'sd32;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      branch_3 <= branch_2;
      bin_3    <= bin_2;
      h0_re_3  <= 28'(step0_re >>> 6);
      h0_im_3  <= 28'(step0_im >>> 6);
    end
  end

  // --------------------------------------------------------------------------
  // Round to Q2.12 and saturate
  // --------------------------------------------------------------------------

  logic signed [27:0] gain_re;
  logic signed [27:0] gain_im;
  logic [13:0]        gain_re_sat;
  logic [13:0]        gain_im_sat;

  assign gain_re = (h0_re_3 + 28'sd32) >>> 6;
  assign gain_im = (h0_im_3 + 28'sd32) >>> 6;

  always_comb begin
    if (gain_re > 28'sd8191) begin
      gain_re_sat = 14'h1fff;
    end else if (gain_re < -28'sd8192) begin
      gain_re_sat = 14'h2000;
    end else begin
      gain_re_sat = gain_re[13:0];
    end
    if (gain_im > 28'sd8191) begin
      gain_im_sat = 14'h1fff;
    end else if (gain_im < -28'sd8192) begin
      gain_im_sat = 14'h2000;
    end else begin
      gain_im_sat = gain_im[13:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      result_branch <= branch_3;
      result_bin    <= bin_3;
      result_gain   <= {gain_im_sat, gain_re_sat};
    end
  end

  assign busy = valid_1 || valid_2 || valid_3 || result_valid;

endmodule
