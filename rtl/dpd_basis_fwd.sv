// ============================================================================
// dpd_basis_fwd.sv
// Forward input register, envelope bins and delay lines
// ============================================================================

module dpd_basis_fwd (
  input  logic          clk,
  input  logic          rst,

  input  logic [31:0]   fwd_in_tdata,
  input  logic          fwd_in_tvalid,

  output logic          line_valid,
  output logic [255:0]  sample_line,
  output logic [39:0]   bin_line
);

  // --------------------------------------------------------------------------
  // S1 input register
  // --------------------------------------------------------------------------

  logic        valid_s1;
  logic [31:0] sample_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s1 <= 1'b0;
    end else begin
      valid_s1 <= fwd_in_tvalid;
    end
  end

  // Data is registered raw, since the input delay leaves no room for an enable
  always_ff @(posedge clk) begin
    sample_s1 <= fwd_in_tdata;
  end

  // --------------------------------------------------------------------------
  // S2 nibble products
  // --------------------------------------------------------------------------

  // Each square is taken as four products of one nibble by the whole
  // component. A full 16x16 product does not fit one cycle at the slow corner.
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  assign sample_i = sample_s1[15:0];
  assign sample_q = sample_s1[31:16];

  logic               valid_s2;
  logic        [31:0] sample_s2;
  logic signed [20:0] i_part [4];
  logic signed [20:0] q_part [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s2 <= 1'b0;
    end else begin
      valid_s2 <= valid_s1;
    end
  end

  always_ff @(posedge clk) begin
    sample_s2 <= sample_s1;
    for (int n = 0; n < 3; n++) begin
      i_part[n] <= 21'(signed'({1'b0, sample_i[4*n +: 4]}) * sample_i);
      q_part[n] <= 21'(signed'({1'b0, sample_q[4*n +: 4]}) * sample_q);
    end
    i_part[3] <= 21'(signed'(sample_i[15:12]) * sample_i);
    q_part[3] <= 21'(signed'(sample_q[15:12]) * sample_q);
  end

  // --------------------------------------------------------------------------
  // S3 squares
  // --------------------------------------------------------------------------

  // Partial products can be negative, but each square lies in [0, 2^30],
  // so the sums are exact modulo 2^32.
  logic [31:0] i_square_next;
  logic [31:0] q_square_next;

  always_comb begin
    i_square_next = '0;
    q_square_next = '0;
    for (int n = 0; n < 4; n++) begin
      i_square_next = i_square_next + (32'(i_part[n]) << (4*n));
      q_square_next = q_square_next + (32'(q_part[n]) << (4*n));
    end
  end

  logic        valid_s3;
  logic [31:0] sample_s3;
  logic [30:0] i_square;
  logic [30:0] q_square;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s3 <= 1'b0;
    end else begin
      valid_s3 <= valid_s2;
    end
  end

  always_ff @(posedge clk) begin
    sample_s3 <= sample_s2;
    i_square  <= i_square_next[30:0];
    q_square  <= q_square_next[30:0];
  end

  // --------------------------------------------------------------------------
  // S4 envelope and bin
  // --------------------------------------------------------------------------

  logic [31:0] envelope;
  logic [6:0]  envelope_top;
  logic [4:0]  bin;

  assign envelope     = 32'(i_square) + 32'(q_square);
  assign envelope_top = 7'(envelope >> 25);

  // Full scale and above reads the last bin
  assign bin = (envelope_top[6] | envelope_top[5]) ? 5'd31 : envelope_top[4:0];

  // --------------------------------------------------------------------------
  // S4 delay lines, shifted once per beat
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid  <= 1'b0;
      sample_line <= '0;
      bin_line    <= '0;
    end else begin
      line_valid <= valid_s3;
      if (valid_s3) begin
        sample_line <= {sample_line[223:0], sample_s3};
        bin_line    <= {bin_line[34:0], bin};
      end
    end
  end

endmodule
