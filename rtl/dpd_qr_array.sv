// ============================================================================
// dpd_qr_array.sv
// QR-RLS update of one configuration store
// ============================================================================

module dpd_qr_array #(
    parameter int NUM_BRANCHES = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        start,
    output logic        busy,
    output logic        done,
    input  logic [3:0]  lambda_shift,
    output logic [4:0]  vec_idx,
    input  logic [47:0] vec_data,
    output logic        st_req,
    output logic        st_we,
    output logic [7:0]  st_addr,
    output logic [47:0] st_wdata,
    input  logic [47:0] st_rdata
);

    localparam int N          = 3 * NUM_BRANCHES;
    localparam int SLOT       = 58;
    localparam int ITERATIONS   = 24;
    localparam int PHASE_STAGES = ITERATIONS / 2;

    // The store port decision for element e of a row is taken in slot cycle
    // READ_CYCLE + 2e for its read and WRITE_CYCLE + 2e for its write.
    localparam int READ_CYCLE  = 21;
    localparam int WRITE_CYCLE = 56;

    localparam logic [7:0] P_BASE = 8'd192;

    // ------------------------------------------------------------------------
    // Row sequencer
    // ------------------------------------------------------------------------

    logic [1:0]  prologue;
    logic        running;
    logic [5:0]  slot_cycle;
    logic [4:0]  row;
    logic        rows_left;
    logic        lead_issue;
    logic [3:0]  shift_amount;
    logic        fetch_phase;

    assign rows_left  = running && (row < 5'(N));
    assign lead_issue = rows_left && (slot_cycle == 6'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            prologue   <= 2'd0;
            running    <= 1'b0;
            slot_cycle <= 6'd0;
            row        <= 5'd0;
        end else if (start) begin
            prologue   <= 2'd2;
            running    <= 1'b0;
        end else if (prologue != 2'd0) begin
            prologue <= prologue - 2'd1;
            if (prologue == 2'd1) begin
                running    <= 1'b1;
                slot_cycle <= 6'd0;
                row        <= 5'd0;
            end
        end else if (done) begin
            running <= 1'b0;
        end else if (running) begin
            if (slot_cycle == 6'(SLOT - 1)) begin
                slot_cycle <= 6'd0;
                row        <= row + 5'd1;
            end else begin
                slot_cycle <= slot_cycle + 6'd1;
            end
        end
    end

    // Forgetting factor held for the run
    always_ff @(posedge clk) begin
        if (start) begin
            shift_amount <= lambda_shift;
        end
    end

    // Vector fetch
    always_ff @(posedge clk) begin
        if (rst) begin
            vec_idx   <= 5'd0;
            fetch_phase <= 1'b0;
        end else if (start) begin
            vec_idx   <= 5'd0;
            fetch_phase <= 1'b0;
        end else if (busy) begin
            fetch_phase <= ~fetch_phase;
            if (fetch_phase && (vec_idx != 5'(N))) begin
                vec_idx <= vec_idx + 5'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Half-plane step
    // ------------------------------------------------------------------------

    logic [47:0] vector_hold;
    logic [23:0] vector_re_hold;
    logic [23:0] factor_out;
    logic [23:0] vector_out;
    logic [23:0] source_re;
    logic [23:0] source_im;
    logic [25:0] source_x;
    logic [25:0] source_y;
    logic        negate;
    logic        negate_hold;
    logic [25:0] phase_x [PHASE_STAGES+1];
    logic [25:0] phase_y [PHASE_STAGES+1];
    logic        phase_lead [PHASE_STAGES+1];

    always_ff @(posedge clk) begin
        vector_hold    <= vec_data;
        vector_re_hold <= vector_out;
    end

    // Rows after the first take their elements straight from the magnitude
    // compensation, which delivers element j of row i exactly in the cycle
    // that row i+1 issues it.
    assign source_re = (row == 5'd0) ? vector_hold[23:0] : vector_re_hold;
    assign source_im = (row == 5'd0) ? vector_hold[47:24] : vector_out;
    assign source_x  = {{2{source_re[23]}}, source_re};
    assign source_y  = {{2{source_im[23]}}, source_im};
    assign negate    = lead_issue ? source_x[25] : negate_hold;

    always_ff @(posedge clk) begin
        if (lead_issue) begin
            negate_hold <= source_x[25];
        end
        if (negate) begin
            phase_x[0] <= 26'd0 - source_x;
            phase_y[0] <= 26'd0 - source_y;
        end else begin
            phase_x[0] <= source_x;
            phase_y[0] <= source_y;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_lead[0] <= 1'b0;
        end else begin
            phase_lead[0] <= lead_issue;
        end
    end

    // ------------------------------------------------------------------------
    // Phase rotator
    // ------------------------------------------------------------------------

    // Elements arrive every two cycles, so each stage takes a new element in
    // the odd slot cycle and applies its second micro-rotation in the even one.
    // Every stage gets its own copy of the select to keep the fanout low. The
    // copy is wrong only in the first cycle of an update, when no element has
    // reached the stages yet.
    logic [PHASE_STAGES-1:0] phase_second;

    always_ff @(posedge clk) begin
        phase_second <= {PHASE_STAGES{slot_cycle[0]}};
    end

    for (genvar k = 0; k < PHASE_STAGES; k++) begin : g_phase
        dpd_qr_phase_stage #(
            .FIRST_SHIFT (2 * k)
        ) u_stage (
            .clk      (clk),
            .rst      (rst),
            .second   (phase_second[k]),
            .lead_in  (phase_lead[k]),
            .x_in     (phase_x[k]),
            .y_in     (phase_y[k]),
            .lead_out (phase_lead[k+1]),
            .x_out    (phase_x[k+1]),
            .y_out    (phase_y[k+1])
        );
    end

    // ------------------------------------------------------------------------
    // Phase compensation
    // ------------------------------------------------------------------------

    // One compensator takes x in the odd cycle and the held y in the even
    // cycle, which is the order that the magnitude rotator wants them in.
    logic [25:0] phase_y_hold;
    logic [25:0] phase_comp_in;
    logic [23:0] phase_comp_out;
    logic [2:0]  comp_lead;

    assign phase_comp_in = slot_cycle[0] ? phase_x[PHASE_STAGES] : phase_y_hold;

    always_ff @(posedge clk) begin
        phase_y_hold <= phase_y[PHASE_STAGES];
    end

    dpd_qr_comp u_phase_comp (
        .clk    (clk),
        .value  (phase_comp_in),
        .result (phase_comp_out)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            comp_lead <= 3'd0;
        end else begin
            comp_lead <= {comp_lead[1:0], phase_lead[PHASE_STAGES] && slot_cycle[0]};
        end
    end

    // ------------------------------------------------------------------------
    // Store reads and forgetting factor
    // ------------------------------------------------------------------------

    logic        read_active;
    logic [4:0]  read_element;
    logic [7:0]  read_pointer;
    logic        read_issue;
    logic        read_last;
    logic [7:0]  read_address;
    logic [3:0]  read_pending;
    logic [47:0] read_hold;
    logic [23:0] lambda_in;
    logic [23:0] lambda_value;
    logic [24:0] lambda_sum;
    logic [24:0] lambda_half;
    logic [23:0] lambda_out;

    // Read engine
    assign read_issue   = read_active && slot_cycle[0];
    assign read_last    = (read_element == 5'(N) - row);
    assign read_address = read_last ? (P_BASE + 8'(row)) : read_pointer;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_active  <= 1'b0;
            read_element <= 5'd0;
            read_pointer <= 8'd0;
        end else if (start) begin
            read_active  <= 1'b0;
            read_pointer <= 8'd0;
        end else if (rows_left && (slot_cycle == 6'(READ_CYCLE - 1))) begin
            read_active  <= 1'b1;
            read_element <= 5'd0;
        end else if (read_issue) begin
            read_element <= read_element + 5'd1;
            if (read_last) begin
                read_active <= 1'b0;
            end else begin
                read_pointer <= read_pointer + 8'd1;
            end
        end
    end

    // Read data return
    always_ff @(posedge clk) begin
        if (rst) begin
            read_pending <= 4'd0;
        end else begin
            read_pending <= {read_pending[2:0], read_issue};
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending[3]) begin
            read_hold <= st_rdata;
        end
    end

    // Forgetting factor, real part first
    assign lambda_in     = slot_cycle[0] ? read_hold[47:24] : read_hold[23:0];
    assign lambda_half   = 25'd1 << (shift_amount - 4'd1);

    always_ff @(posedge clk) begin
        lambda_value <= lambda_in;
        lambda_sum   <= {lambda_in[23], lambda_in} + lambda_half;
        lambda_out   <= lambda_value - 24'($signed(lambda_sum) >>> shift_amount);
    end

    // ------------------------------------------------------------------------
    // Magnitude rotator
    // ------------------------------------------------------------------------

    logic [25:0] magnitude_x [ITERATIONS+1];
    logic [25:0] magnitude_y [ITERATIONS+1];
    logic        magnitude_lead [ITERATIONS+1];

    assign magnitude_x[0]    = {{2{lambda_out[23]}}, lambda_out};
    assign magnitude_y[0]    = {{2{phase_comp_out[23]}}, phase_comp_out};
    assign magnitude_lead[0] = comp_lead[2];

    for (genvar t = 0; t < ITERATIONS; t++) begin : g_magnitude
        dpd_qr_stage #(
            .SHIFT (t)
        ) u_stage (
            .clk      (clk),
            .rst      (rst),
            .lead_in  (magnitude_lead[t]),
            .x_in     (magnitude_x[t]),
            .y_in     (magnitude_y[t]),
            .lead_out (magnitude_lead[t+1]),
            .x_out    (magnitude_x[t+1]),
            .y_out    (magnitude_y[t+1])
        );
    end

    // ------------------------------------------------------------------------
    // Magnitude compensation
    // ------------------------------------------------------------------------

    dpd_qr_comp u_factor_comp (
        .clk    (clk),
        .value  (magnitude_x[ITERATIONS]),
        .result (factor_out)
    );

    dpd_qr_comp u_vector_comp (
        .clk    (clk),
        .value  (magnitude_y[ITERATIONS]),
        .result (vector_out)
    );

    // ------------------------------------------------------------------------
    // Store writes
    // ------------------------------------------------------------------------

    logic [23:0] factor_re_hold;
    logic        write_active;
    logic [4:0]  write_element;
    logic [4:0]  write_row;
    logic [7:0]  write_pointer;
    logic        write_issue;
    logic        write_last;
    logic [7:0]  write_address;
    logic [47:0] write_data;
    logic [1:0]  finish;

    // Write engine
    always_ff @(posedge clk) begin
        factor_re_hold <= factor_out;
    end

    assign write_issue   = write_active && !slot_cycle[0];
    assign write_last    = (write_element == 5'(N) - write_row);
    assign write_address = write_last ? (P_BASE + 8'(write_row)) : write_pointer;
    assign write_data    = (write_element == 5'd0) ? {24'd0, factor_re_hold} : {factor_out, factor_re_hold};

    always_ff @(posedge clk) begin
        if (rst) begin
            write_active  <= 1'b0;
            write_element <= 5'd0;
            write_row     <= 5'd0;
            write_pointer <= 8'd0;
        end else if (start) begin
            write_active  <= 1'b0;
            write_pointer <= 8'd0;
        end else if (rows_left && (slot_cycle == 6'(WRITE_CYCLE - 1))) begin
            write_active  <= 1'b1;
            write_element <= 5'd0;
            write_row     <= row;
        end else if (write_issue) begin
            write_element <= write_element + 5'd1;
            if (write_last) begin
                write_active <= 1'b0;
            end else begin
                write_pointer <= write_pointer + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Store port
    // ------------------------------------------------------------------------

    // Reads fall in odd slot cycles and writes in even ones, so the single
    // port never sees both in one cycle.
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
            st_addr  <= write_address;
            st_wdata <= write_data;
        end else if (read_issue) begin
            st_addr  <= read_address;
            st_wdata <= 48'd0;
        end else begin
            st_addr  <= 8'd0;
            st_wdata <= 48'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Status
    // ------------------------------------------------------------------------

    // done follows the last write on the port by two cycles, so the word is
    // in the macro when done is seen.
    always_ff @(posedge clk) begin
        if (rst) begin
            finish <= 2'd0;
            done   <= 1'b0;
            busy   <= 1'b0;
        end else begin
            finish <= {finish[0], write_issue && write_last && (write_row == 5'(N - 1))};
            done   <= finish[1];
            if (start) begin
                busy <= 1'b1;
            end else if (done) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
