// ============================================================================
// dpd_branch_sum.sv
// Branch sum, rounding, saturation and output register
// ============================================================================

module dpd_branch_sum #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      line_valid,
  input  logic                      page,
  input  logic [31*NUM_BRANCHES-1:0] products_re,
  input  logic [31*NUM_BRANCHES-1:0] products_im,

  output logic [31:0]               fwd_out_tdata,
  output logic                      fwd_out_tvalid,
  output logic                      out_page
);

  localparam int GROUPS = (NUM_BRANCHES + 2) / 3;

  // --------------------------------------------------------------------------
  // Beat and page pipeline, S5 to S16
  // --------------------------------------------------------------------------

  // Index 0 is S5 and index 11 is S16
  logic [11:0] valid_pipe;
  logic [11:0] page_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[10:0], line_valid};
    end
  end

  always_ff @(posedge clk) begin
    page_pipe <= {page_pipe[10:0], page};
  end

  // --------------------------------------------------------------------------
  // S11 group sums
  // --------------------------------------------------------------------------

  logic signed [32:0] group_re [GROUPS];
  logic signed [32:0] group_im [GROUPS];
  logic signed [32:0] group_re_next [GROUPS];
  logic signed [32:0] group_im_next [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_re_next[g] = '0;
      group_im_next[g] = '0;
    end
    for (int k = 0; k < NUM_BRANCHES; k++) begin
      group_re_next[k/3] = group_re_next[k/3] + 33'(signed'(products_re[31*k +: 31]));
      group_im_next[k/3] = group_im_next[k/3] + 33'(signed'(products_im[31*k +: 31]));
    end
  end

  always_ff @(posedge clk) begin
    group_re <= group_re_next;
    group_im <= group_im_next;
  end

  // --------------------------------------------------------------------------
  // S12 branch sum and rounding constant
  // --------------------------------------------------------------------------

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;
  logic signed [33:0] sum_re_next;
  logic signed [33:0] sum_im_next;

  // Rounding constant rides in the adder tree
  always_comb begin
    sum_re_next = 34'sd2048;
    sum_im_next = 34'sd2048;
    for (int g = 0; g < GROUPS; g++) begin
      sum_re_next = sum_re_next + group_re[g];
      sum_im_next = sum_im_next + group_im[g];
    end
  end

  always_ff @(posedge clk) begin
    sum_re <= sum_re_next;
    sum_im <= sum_im_next;
  end

  // --------------------------------------------------------------------------
  // S13 round half up and saturate to Q1.15
  // --------------------------------------------------------------------------

  logic signed [21:0] scaled_re;
  logic signed [21:0] scaled_im;
  logic        [15:0] out_re;
  logic        [15:0] out_im;

  assign scaled_re = 22'(sum_re >>> 12);
  assign scaled_im = 22'(sum_im >>> 12);

  always_comb begin
    if (scaled_re > 22'sd32767) begin
      out_re = 16'h7fff;
    end else if (scaled_re < -22'sd32768) begin
      out_re = 16'h8000;
    end else begin
      out_re = scaled_re[15:0];
    end
    if (scaled_im > 22'sd32767) begin
      out_im = 16'h7fff;
    end else if (scaled_im < -22'sd32768) begin
      out_im = 16'h8000;
    end else begin
      out_im = scaled_im[15:0];
    end
  end

  logic [31:0] result_s13;

  always_ff @(posedge clk) begin
    result_s13 <= {out_im, out_re};
  end

  // --------------------------------------------------------------------------
  // S14 to S16 transport
  // --------------------------------------------------------------------------

  // Three plain stages carry the result across the die to the east edge
  logic [31:0] result_s14;
  logic [31:0] result_s15;
  logic [31:0] result_s16;

  always_ff @(posedge clk) begin
    result_s14 <= result_s13;
    result_s15 <= result_s14;
    result_s16 <= result_s15;
  end

  // --------------------------------------------------------------------------
  // S17 output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      fwd_out_tvalid <= 1'b0;
      fwd_out_tdata  <= '0;
      out_page       <= 1'b0;
    end else begin
      fwd_out_tvalid <= valid_pipe[11];
      if (valid_pipe[11]) begin
        fwd_out_tdata <= result_s16;
        out_page      <= page_pipe[11];
      end
    end
  end

endmodule
