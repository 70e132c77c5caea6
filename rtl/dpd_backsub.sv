// ============================================================================
// dpd_backsub.sv
// Back-substitution for the coefficients of one store
// ============================================================================

module dpd_backsub #(
    parameter int NUM_BRANCHES = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    output logic        busy,
    output logic        done,
    output logic        rejected,
    input  logic [23:0] diag_min,
    output logic        st_req,
    output logic        st_we,
    output logic [7:0]  st_addr,
    output logic [47:0] st_wdata,
    input  logic [47:0] st_rdata
);

    localparam int N = 3 * NUM_BRANCHES;

    localparam logic [7:0] LAST_ROW_BASE = 8'((N - 1) * N - (N - 1) * (N - 2) / 2);
    localparam logic [7:0] P_BASE        = 8'd192;
    localparam logic [7:0] W_BASE        = 8'd224;
    localparam logic [4:0] LAST_ROW      = 5'(N - 1);

    localparam logic [2:0] IDLE       = 3'd0;
    localparam logic [2:0] CHECK      = 3'd1;
    localparam logic [2:0] CHECK_WAIT = 3'd2;
    localparam logic [2:0] ISSUE      = 3'd3;
    localparam logic [2:0] DRAIN      = 3'd4;
    localparam logic [2:0] FINAL      = 3'd5;
    localparam logic [2:0] FINISH     = 3'd6;

    localparam logic [1:0] KIND_CHECK = 2'd0;
    localparam logic [1:0] KIND_DIAG  = 2'd1;
    localparam logic [1:0] KIND_P     = 2'd2;
    localparam logic [1:0] KIND_TERM  = 2'd3;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    logic [2:0]  state;
    logic [4:0]  row;
    logic [7:0]  row_base;
    logic [4:0]  check_index;
    logic [7:0]  check_address;
    logic [1:0]  issue_step;
    logic [4:0]  term_index;
    logic [7:0]  term_address;
    logic [2:0]  final_step;
    logic [1:0]  finish_wait;
    logic        low_seen;
    logic [4:0]  terms_pending;
    logic        quotient_valid;

    logic        read_issue;
    logic [7:0]  read_address;
    logic [1:0]  read_kind;
    logic        read_last;
    logic [4:0]  read_index;
    logic        write_issue;

    logic        return_valid;
    logic [1:0]  return_kind;
    logic        return_last;
    logic [4:0]  return_index;
    logic [47:0] return_data;
    logic [23:0] threshold;
    logic        return_below;
    logic        term_retire;
    logic        divider_done;

    // Read requests
    always_comb begin
        read_issue   = 1'b0;
        read_address = check_address;
        read_kind    = KIND_CHECK;
        read_last    = 1'b0;
        read_index   = term_index;
        case (state)
            CHECK: begin
                read_issue = 1'b1;
                read_last  = (check_index == LAST_ROW);
            end
            ISSUE: begin
                if (issue_step == 2'd0) begin
                    read_issue   = 1'b1;
                    read_address = row_base;
                    read_kind    = KIND_DIAG;
                end else if (issue_step == 2'd1) begin
                    read_issue   = 1'b1;
                    read_address = P_BASE + 8'(row);
                    read_kind    = KIND_P;
                end else if (issue_step == 2'd2) begin
                    read_issue   = 1'b1;
                    read_address = term_address;
                    read_kind    = KIND_TERM;
                end
            end
            default: begin
            end
        endcase
    end

    assign write_issue = (state == FINAL) && (final_step == 3'd7);

    always_ff @(posedge clk) begin
        if (rst) begin
            state          <= IDLE;
            row            <= 5'd0;
            row_base       <= 8'd0;
            check_index    <= 5'd0;
            check_address  <= 8'd0;
            issue_step     <= 2'd0;
            term_index     <= 5'd0;
            term_address   <= 8'd0;
            final_step     <= 3'd0;
            finish_wait    <= 2'd0;
            low_seen       <= 1'b0;
            rejected       <= 1'b0;
            busy           <= 1'b0;
            done           <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state         <= CHECK;
                        busy          <= 1'b1;
                        rejected      <= 1'b0;
                        low_seen      <= 1'b0;
                        check_index   <= 5'd0;
                        check_address <= 8'd0;
                    end
                end

                // Threshold check of every diagonal
                CHECK: begin
                    check_index   <= check_index + 5'd1;
                    check_address <= check_address + 8'(N) - 8'(check_index);
                    if (read_last) begin
                        state <= CHECK_WAIT;
                    end
                end

                CHECK_WAIT: begin
                    if (return_valid && (return_kind == KIND_CHECK) && return_last) begin
                        if (low_seen || return_below) begin
                            state       <= FINISH;
                            rejected    <= 1'b1;
                            finish_wait <= 2'd0;
                        end else begin
                            state      <= ISSUE;
                            row        <= LAST_ROW;
                            row_base   <= LAST_ROW_BASE;
                            issue_step <= 2'd0;
                        end
                    end
                end

                // Reads of one row
                ISSUE: begin
                    if (issue_step == 2'd0) begin
                        issue_step   <= 2'd1;
                        term_index   <= row + 5'd1;
                        term_address <= row_base + 8'd1;
                    end else if (issue_step == 2'd1) begin
                        if (row == LAST_ROW) begin
                            state <= DRAIN;
                        end else begin
                            issue_step <= 2'd2;
                        end
                    end else if (issue_step == 2'd2) begin
                        term_index   <= term_index + 5'd1;
                        term_address <= term_address + 8'd1;
                        if (term_index == LAST_ROW) begin
                            state <= DRAIN;
                        end else begin
                            issue_step <= 2'd3;
                        end
                    end else begin
                        issue_step <= 2'd2;
                    end
                end

                DRAIN: begin
                    if ((terms_pending == 5'd0) && quotient_valid) begin
                        state      <= FINAL;
                        final_step <= 3'd0;
                    end
                end

                // Scale by the reciprocal and write
                FINAL: begin
                    final_step <= final_step + 3'd1;
                    if (final_step == 3'd7) begin
                        if (row == 5'd0) begin
                            state       <= FINISH;
                            finish_wait <= 2'd2;
                        end else begin
                            state      <= ISSUE;
                            issue_step <= 2'd0;
                            row        <= row - 5'd1;
                            row_base   <= row_base - 8'(N) + 8'(row) - 8'd1;
                        end
                    end
                end

                // The last write is in the macro when done is seen
                FINISH: begin
                    if (finish_wait == 2'd0) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end else begin
                        finish_wait <= finish_wait - 2'd1;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
            if (return_valid && (return_kind == KIND_CHECK) && return_below) begin
                low_seen <= 1'b1;
            end

            // busy covers the done cycle, so a clock gate enabled by busy
            // still passes the edge that ends the pulse.
            if (done) begin
                busy <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Store port and returns
    // ------------------------------------------------------------------------

    logic [8:0]  tag_pipe [5];
    logic [47:0] write_data;

    always_ff @(posedge clk) begin
        if (rst) begin
            st_req <= 1'b0;
            st_we  <= 1'b0;
        end else begin
            st_req <= read_issue || write_issue;
            st_we  <= write_issue;
        end
    end

    // Address and data stay at zero between requests, so the store port can
    // be shared with the other estimator unit by a plain OR.
    always_ff @(posedge clk) begin
        if (rst) begin
            st_addr  <= 8'd0;
            st_wdata <= 48'd0;
        end else if (write_issue) begin
            st_addr  <= W_BASE + 8'(row);
            st_wdata <= write_data;
        end else if (read_issue) begin
            st_addr  <= read_address;
            st_wdata <= 48'd0;
        end else begin
            st_addr  <= 8'd0;
            st_wdata <= 48'd0;
        end
    end

    // Tag {valid, kind, last, index} follows each read to its data
    always_ff @(posedge clk) begin
        if (rst) begin
            tag_pipe[0] <= 9'd0;
            tag_pipe[1] <= 9'd0;
            tag_pipe[2] <= 9'd0;
            tag_pipe[3] <= 9'd0;
            tag_pipe[4] <= 9'd0;
        end else begin
            tag_pipe[0] <= {read_issue, read_kind, read_last, read_index};
            tag_pipe[1] <= tag_pipe[0];
            tag_pipe[2] <= tag_pipe[1];
            tag_pipe[3] <= tag_pipe[2];
            tag_pipe[4] <= tag_pipe[3];
        end
    end

    always_ff @(posedge clk) begin
        return_data <= st_rdata;
    end

    // Threshold held for the run
    always_ff @(posedge clk) begin
        if (start) begin
            threshold <= diag_min;
        end
    end

    assign return_valid = tag_pipe[4][8];
    assign return_kind  = tag_pipe[4][7:6];
    assign return_last  = tag_pipe[4][5];
    assign return_index = tag_pipe[4][4:0];
    assign return_below = ($signed({return_data[23], return_data[23:0]}) < $signed({1'b0, threshold}));

    // ------------------------------------------------------------------------
    // Reciprocal
    // ------------------------------------------------------------------------

    logic [32:0] quotient;

    dpd_backsub_divider u_divider (
        .clk      (clk),
        .rst      (rst),
        .load     (return_valid && (return_kind == KIND_DIAG)),
        .divisor  (return_data[23:0]),
        .done     (divider_done),
        .quotient (quotient)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            quotient_valid <= 1'b0;
        end else if ((state == ISSUE) && (issue_step == 2'd0)) begin
            quotient_valid <= 1'b0;
        end else if (divider_done) begin
            quotient_valid <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Complex multiply-accumulate
    // ------------------------------------------------------------------------

    // Two real multipliers form the real part of R*w in one cycle and the
    // imaginary part in the next.
    logic [47:0]        solution [N];
    logic [47:0]        term_r;
    logic [47:0]        term_w;
    logic               mac_real;
    logic               mac_imag;
    logic [23:0]        first_a;
    logic [23:0]        first_b;
    logic [23:0]        second_a;
    logic [23:0]        second_b;
    logic signed [36:0] first_low;
    logic signed [35:0] first_high;
    logic signed [36:0] second_low;
    logic signed [35:0] second_high;
    logic signed [47:0] first_product;
    logic signed [47:0] second_product;
    logic signed [48:0] term_sum;
    logic signed [53:0] acc_re;
    logic signed [53:0] acc_im;
    logic [2:0]         stage_valid;
    logic [2:0]         stage_imag;
    logic               scale_select;
    logic               scale_imag;
    logic [23:0]        scale_in;
    logic [23:0]        scaled_re;
    logic [23:0]        scaled_im;

    logic [47:0]        solution_read;

    always_comb begin
        solution_read = 48'd0;
        for (int k = 0; k < N; k++) begin
            if (return_index == 5'(k)) begin
                solution_read = solution[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (return_valid && (return_kind == KIND_TERM)) begin
            term_r <= return_data;
            term_w <= solution_read;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            mac_real <= 1'b0;
            mac_imag <= 1'b0;
        end else begin
            mac_real <= return_valid && (return_kind == KIND_TERM);
            mac_imag <= mac_real;
        end
    end

    // Final steps 2 and 3 borrow the multipliers to scale s by q, with q cut
    // into 17 low and 16 high bits.
    always_ff @(posedge clk) begin
        if (rst) begin
            scale_select <= 1'b0;
            scale_imag   <= 1'b0;
        end else begin
            scale_select <= (state == FINAL) && ((final_step == 3'd1) || (final_step == 3'd2));
            scale_imag   <= (state == FINAL) && (final_step == 3'd2);
        end
    end

    assign scale_in = scale_imag ? scaled_im : scaled_re;
    assign first_a  = scale_select ? scale_in : term_r[23:0];
    assign first_b  = scale_select ? {7'd0, quotient[16:0]} : (mac_real ? term_w[23:0] : term_w[47:24]);
    assign second_a = scale_select ? scale_in : term_r[47:24];
    assign second_b = scale_select ? {8'd0, quotient[32:17]} : (mac_real ? term_w[47:24] : term_w[23:0]);

    // Products in halves of the second operand
    always_ff @(posedge clk) begin
        first_low   <= $signed(first_a) * $signed({1'b0, first_b[11:0]});
        first_high  <= $signed(first_a) * $signed(first_b[23:12]);
        second_low  <= $signed(second_a) * $signed({1'b0, second_b[11:0]});
        second_high <= $signed(second_a) * $signed(second_b[23:12]);
    end

    always_ff @(posedge clk) begin
        first_product  <= $signed({first_high, 12'd0}) + 48'(first_low);
        second_product <= $signed({second_high, 12'd0}) + 48'(second_low);
    end

    // re = Rr*wr - Ri*wi, im = Rr*wi + Ri*wr
    always_ff @(posedge clk) begin
        if (stage_imag[1]) begin
            term_sum <= 49'(first_product) + 49'(second_product);
        end else begin
            term_sum <= 49'(first_product) - 49'(second_product);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= 3'd0;
            stage_imag  <= 3'd0;
        end else begin
            stage_valid <= {stage_valid[1:0], mac_real || mac_imag};
            stage_imag  <= {stage_imag[1:0], mac_imag};
        end
    end

    always_ff @(posedge clk) begin
        if (return_valid && (return_kind == KIND_P)) begin
            acc_re <= 54'($signed(return_data[23:0])) <<< 18;
            acc_im <= 54'($signed(return_data[47:24])) <<< 18;
        end else if (stage_valid[2] && !stage_imag[2]) begin
            acc_re <= acc_re - 54'(term_sum);
        end else if (stage_valid[2] && stage_imag[2]) begin
            acc_im <= acc_im - 54'(term_sum);
        end
    end

    assign term_retire = stage_valid[2] && stage_imag[2];

    always_ff @(posedge clk) begin
        if (rst) begin
            terms_pending <= 5'd0;
        end else if (read_issue && (read_kind == KIND_TERM) && !term_retire) begin
            terms_pending <= terms_pending + 5'd1;
        end else if (term_retire && !(read_issue && (read_kind == KIND_TERM))) begin
            terms_pending <= terms_pending - 5'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Scaling by the reciprocal
    // ------------------------------------------------------------------------

    localparam logic signed [53:0] ACC_HALF     = 54'sd131072;
    localparam logic signed [57:0] PRODUCT_HALF = 58'sd2097152;
    localparam logic signed [35:0] MAX_POS      = 36'sd8388607;
    localparam logic signed [35:0] MAX_NEG      = -36'sd8388608;

    logic signed [53:0] rounded_re;
    logic signed [53:0] rounded_im;
    logic signed [35:0] shifted_re;
    logic signed [35:0] shifted_im;
    logic signed [57:0] scale_sum;
    logic signed [35:0] scale_shifted;
    logic [23:0]        scale_result;
    logic [23:0]        solution_re;

    // s = sat(rnd(acc, 18), 24)
    always_ff @(posedge clk) begin
        rounded_re <= acc_re + ACC_HALF;
        rounded_im <= acc_im + ACC_HALF;
    end

    assign shifted_re = 36'(rounded_re >>> 18);
    assign shifted_im = 36'(rounded_im >>> 18);

    always_ff @(posedge clk) begin
        if (shifted_re > MAX_POS) begin
            scaled_re <= MAX_POS[23:0];
        end else if (shifted_re < MAX_NEG) begin
            scaled_re <= MAX_NEG[23:0];
        end else begin
            scaled_re <= shifted_re[23:0];
        end
        if (shifted_im > MAX_POS) begin
            scaled_im <= MAX_POS[23:0];
        end else if (shifted_im < MAX_NEG) begin
            scaled_im <= MAX_NEG[23:0];
        end else begin
            scaled_im <= shifted_im[23:0];
        end
    end

    // w = sat(rnd(s * q, 22), 24), real part first
    always_ff @(posedge clk) begin
        scale_sum <= (58'(second_product) <<< 17) + 58'(first_product) + PRODUCT_HALF;
    end

    assign scale_shifted = 36'(scale_sum >>> 22);

    always_ff @(posedge clk) begin
        if (scale_shifted > MAX_POS) begin
            scale_result <= MAX_POS[23:0];
        end else if (scale_shifted < MAX_NEG) begin
            scale_result <= MAX_NEG[23:0];
        end else begin
            scale_result <= scale_shifted[23:0];
        end
    end

    always_ff @(posedge clk) begin
        if (final_step == 3'd6) begin
            solution_re <= scale_result;
        end
    end

    assign write_data = {scale_result, solution_re};

    for (genvar k = 0; k < N; k++) begin : g_solution
        always_ff @(posedge clk) begin
            if (write_issue && (row == 5'(k))) begin
                solution[k] <= write_data;
            end
        end
    end

endmodule
