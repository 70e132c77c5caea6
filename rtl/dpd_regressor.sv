// ============================================================================
// dpd_regressor.sv
// Regression vector forming and double vector buffer
// ============================================================================

module dpd_regressor #(
  parameter int NUM_BRANCHES = 4
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       snap_valid,
  output logic                       snap_release,
  input  logic [32*NUM_BRANCHES-1:0] snap_sample,
  input  logic [15*NUM_BRANCHES-1:0] snap_envelope,
  input  logic [31:0]                snap_output,
  input  logic [31:0]                snap_beat,

  input  logic                       drop,
  output logic                       drop_log_valid,
  output logic [31:0]                drop_log_beat,
  input  logic                       drop_log_ready,

  output logic                       vec_ready,
  output logic [31:0]                vec_beat,
  input  logic                       vec_take,
  input  logic                       vec_release,
  input  logic [4:0]                 vec_idx,
  output logic [47:0]                vec_data,

  output logic                       clock_request
);

  localparam int K        = NUM_BRANCHES;
  localparam int N        = 3 * K;
  localparam int ELEMENTS = N + 1;
  localparam int BW       = $clog2(K);
  localparam int EW       = $clog2(ELEMENTS);

  // --------------------------------------------------------------------------
  // Vector buffers
  // --------------------------------------------------------------------------

  logic [47:0] buffer [2][ELEMENTS];
  logic [1:0]  buffer_full;
  logic [1:0]  buffer_busy;
  logic [1:0]  buffer_dropped;
  logic [31:0] buffer_beat [2];
  logic        head;
  logic        fill;
  logic        fill_free;
  logic        fill_choice;
  logic [1:0]  buffer_free;

  for (genvar b = 0; b < 2; b++) begin : g_free
    assign buffer_free[b] = !buffer_full[b] && !buffer_busy[b] && !buffer_dropped[b];
  end

  assign fill_choice = buffer_free[head] ? head : !head;
  assign fill_free   = buffer_free[fill_choice];

  assign vec_ready = buffer_full[head] && !buffer_busy[head];
  assign vec_beat  = buffer_beat[head];

  logic [47:0] read_word;

  always_comb begin
    read_word = '0;
    for (int e = 0; e < ELEMENTS; e++) begin
      if (vec_idx == 5'(e)) begin
        read_word = buffer[head][e];
      end
    end
  end

  always_ff @(posedge clk) begin
    vec_data <= read_word;
  end

  // --------------------------------------------------------------------------
  // Forming sequence
  // --------------------------------------------------------------------------

  // Squares of the K selected envelopes come first, so that every c2 is
  // written back before the element that uses it is issued.
  logic        forming;
  logic        issuing;
  logic        issue_square;
  logic [BW-1:0] issue_branch;
  logic [1:0]  issue_order;
  logic        issue_last;
  logic [EW-1:0] issue_element;
  logic [14:0] square [K];

  logic        op_valid;
  logic        op_square;
  logic        op_last;
  logic [BW-1:0] op_branch;
  logic [EW-1:0] op_element;
  logic signed [15:0] op_i;
  logic signed [15:0] op_q;
  logic [15:0] op_scale;

  logic        product_valid;
  logic        product_square;
  logic        product_last;
  logic [BW-1:0] product_branch;
  logic [EW-1:0] product_element;
  logic signed [24:0] high_i;
  logic signed [24:0] high_q;
  logic signed [25:0] partial_i;
  logic signed [25:0] partial_q;

  logic        finish;
  logic        start;

  assign start  = !forming && snap_valid && fill_free && !drop;
  assign finish = product_valid && product_last && !product_square && !drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      forming       <= 1'b0;
      issuing       <= 1'b0;
      issue_square  <= 1'b0;
      issue_branch  <= '0;
      issue_order   <= '0;
      issue_last    <= 1'b0;
      issue_element <= '0;
      fill          <= 1'b0;
    end else if (drop) begin
      forming <= 1'b0;
      issuing <= 1'b0;
    end else if (start) begin
      forming       <= 1'b1;
      issuing       <= 1'b1;
      issue_square  <= 1'b1;
      issue_branch  <= '0;
      issue_order   <= '0;
      issue_last    <= 1'b0;
      issue_element <= '0;
      fill          <= fill_choice;
    end else if (issuing) begin
      if (issue_square) begin
        if (issue_branch == BW'(K - 1)) begin
          issue_square <= 1'b0;
          issue_branch <= '0;
        end else begin
          issue_branch <= issue_branch + 1'b1;
        end
      end else if (issue_last) begin
        issuing <= 1'b0;
      end else begin
        issue_element <= issue_element + 1'b1;
        issue_last    <= (issue_element == EW'(N - 1));
        if (issue_order == 2'd2) begin
          issue_order  <= '0;
          issue_branch <= issue_branch + 1'b1;
        end else begin
          issue_order <= issue_order + 2'd1;
        end
      end
    end else if (finish) begin
      forming <= 1'b0;
    end
  end

  // operand select
  logic signed [15:0] select_i;
  logic signed [15:0] select_q;
  logic [14:0]        select_env;
  logic [15:0]        select_scale;

  logic [31:0] branch_sample;
  logic [14:0] branch_square;

  always_comb begin
    branch_sample = '0;
    select_env    = '0;
    branch_square = '0;
    for (int k = 0; k < K; k++) begin
      if (issue_branch == BW'(k)) begin
        branch_sample = snap_sample[32*k +: 32];
        select_env    = snap_envelope[15*k +: 15];
        branch_square = square[k];
      end
    end
  end

  always_comb begin
    select_i = $signed(branch_sample[15:0]);
    select_q = $signed(branch_sample[31:16]);
    if (issue_square) begin
      select_i     = $signed({1'b0, select_env});
      select_scale = {1'b0, select_env};
    end else if (issue_last) begin
      select_i     = $signed(snap_output[15:0]);
      select_q     = $signed(snap_output[31:16]);
      select_scale = 16'h8000;
    end else if (issue_order == 2'd0) begin
      select_scale = 16'h8000;
    end else if (issue_order == 2'd1) begin
      select_scale = {1'b0, select_env};
    end else begin
      select_scale = {1'b0, branch_square};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issuing && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (issuing) begin
      op_square  <= issue_square;
      op_last    <= issue_last;
      op_branch  <= issue_branch;
      op_element <= issue_element;
      op_i       <= select_i;
      op_q       <= select_q;
      op_scale   <= select_scale;
    end
  end

  // --------------------------------------------------------------------------
  // Multiply and round
  // --------------------------------------------------------------------------

  // The scale is split into bytes to fit the cycle. The rounding constant
  // rides on the low partial product.
  logic signed [24:0] low_i;
  logic signed [24:0] low_q;
  logic [14:0]        round_constant;

  assign round_constant = op_square ? 15'd16384 : 15'd2048;
  assign low_i          = op_i * $signed({1'b0, op_scale[7:0]});
  assign low_q          = op_q * $signed({1'b0, op_scale[7:0]});

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= op_valid && !drop;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      product_square  <= op_square;
      product_last    <= op_last;
      product_branch  <= op_branch;
      product_element <= op_element;
      high_i          <= op_i * $signed({1'b0, op_scale[15:8]});
      high_q          <= op_q * $signed({1'b0, op_scale[15:8]});
      partial_i       <= 26'(low_i) + 26'(round_constant);
      partial_q       <= 26'(low_q) + 26'(round_constant);
    end
  end

  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic [23:0]        rounded_i;
  logic [23:0]        rounded_q;
  logic [14:0]        square_value;

  assign product_i    = ($signed(33'(high_i)) <<< 8) + 33'(partial_i);
  assign product_q    = ($signed(33'(high_q)) <<< 8) + 33'(partial_q);
  assign rounded_i    = 24'(product_i >>> 12);
  assign rounded_q    = 24'(product_q >>> 12);
  assign square_value = 15'(product_i >>> 15);

  always_ff @(posedge clk) begin
    if (product_valid && product_square) begin
      square[product_branch] <= square_value;
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid && !product_square) begin
      buffer[fill][product_element] <= {rounded_q, rounded_i};
    end
  end

  // --------------------------------------------------------------------------
  // Buffer states
  // --------------------------------------------------------------------------

  // A drop frees every full buffer that no update holds and reports each
  // one, older first. The capture being formed is reported by the tap latch.
  logic       report_buffer;
  logic [1:0] report_pending;

  assign report_pending = buffer_dropped;
  assign report_buffer  = buffer_dropped[head] ? head : !head;
  assign drop_log_valid = |report_pending;
  assign drop_log_beat  = buffer_beat[report_buffer];
  assign snap_release   = finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_full    <= '0;
      buffer_busy    <= '0;
      buffer_dropped <= '0;
      head           <= 1'b0;
    end else begin
      if (drop) begin
        for (int b = 0; b < 2; b++) begin
          if (buffer_full[b] && !buffer_busy[b]) begin
            buffer_full[b]    <= 1'b0;
            buffer_dropped[b] <= 1'b1;
          end
        end
      end else if (drop_log_valid && drop_log_ready) begin
        buffer_dropped[report_buffer] <= 1'b0;
      end

      if (finish) begin
        buffer_full[fill] <= 1'b1;
      end

      if (vec_take) begin
        buffer_busy[head] <= 1'b1;
      end

      if (vec_release) begin
        buffer_full[head] <= 1'b0;
        buffer_busy[head] <= 1'b0;
        head              <= !head;
      end else if (!buffer_full[head] && !buffer_busy[head] && !buffer_dropped[head] && buffer_full[!head]) begin
        head <= !head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_beat[fill_choice] <= snap_beat;
    end
  end

  assign clock_request = forming || (snap_valid && fill_free) || (|buffer_dropped);

endmodule
