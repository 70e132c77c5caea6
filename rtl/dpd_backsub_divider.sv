// ============================================================================
// dpd_backsub_divider.sv
// Reciprocal of a diagonal, two quotient bits per cycle
// ============================================================================

module dpd_backsub_divider (
    input  logic        clk,
    input  logic        rst,
    input  logic        load,
    input  logic [23:0] divisor,
    output logic        done,
    output logic [32:0] quotient
);

    // The dividend is 2^40 and the divisor is at least 2^8, so the first seven
    // dividend bits give a zero quotient and leave a remainder of 64. The
    // remaining 34 bits are all zero and take 17 cycles.
    localparam logic [23:0] START_REMAINDER = 24'd64;
    localparam logic [4:0]  CYCLES          = 5'd17;

    logic [23:0] divisor_hold;
    logic [23:0] remainder;
    logic [32:0] bits;
    logic [4:0]  count;
    logic [24:0] first_shifted;
    logic        first_bit;
    logic [23:0] first_remainder;
    logic [24:0] second_shifted;
    logic        second_bit;
    logic [23:0] second_remainder;

    // First step
    assign first_shifted   = {remainder, 1'b0};
    assign first_bit       = (first_shifted >= {1'b0, divisor_hold});
    assign first_remainder = first_bit ? 24'(first_shifted - {1'b0, divisor_hold}) : first_shifted[23:0];

    // Second step
    assign second_shifted   = {first_remainder, 1'b0};
    assign second_bit       = (second_shifted >= {1'b0, divisor_hold});
    assign second_remainder = second_bit ? 24'(second_shifted - {1'b0, divisor_hold}) : second_shifted[23:0];

    always_ff @(posedge clk) begin
        if (load) begin
            divisor_hold <= divisor;
            remainder    <= START_REMAINDER;
        end else if (count != 5'd0) begin
            remainder <= second_remainder;
            bits      <= {bits[30:0], first_bit, second_bit};
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            count <= 5'd0;
            done  <= 1'b0;
        end else begin
            done <= (count == 5'd1);
            if (load) begin
                count <= CYCLES;
            end else if (count != 5'd0) begin
                count <= count - 5'd1;
            end
        end
    end

    // Bit 33 of the quotient is always zero and drops off the top
    assign quotient = bits;

endmodule
