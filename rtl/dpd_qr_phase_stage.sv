// ============================================================================
// dpd_qr_phase_stage.sv
// Two CORDIC micro-rotations in one stage, one per cycle
// ============================================================================

module dpd_qr_phase_stage #(
    parameter int FIRST_SHIFT = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        second,
    input  logic        lead_in,
    input  logic [25:0] x_in,
    input  logic [25:0] y_in,
    output logic        lead_out,
    output logic [25:0] x_out,
    output logic [25:0] y_out
);

    logic        first_hold;
    logic        second_hold;
    logic        lead;
    logic        direction;
    logic [25:0] x;
    logic [25:0] y;
    logic [25:0] x_shifted;
    logic [25:0] y_shifted;

    // Operand select, new element or own second step
    assign lead      = second ? lead_out : lead_in;
    assign x         = second ? x_out : x_in;
    assign y         = second ? y_out : y_in;
    assign x_shifted = second ? ($signed(x) >>> (FIRST_SHIFT + 1)) : ($signed(x) >>> FIRST_SHIFT);
    assign y_shifted = second ? ($signed(y) >>> (FIRST_SHIFT + 1)) : ($signed(y) >>> FIRST_SHIFT);

    // The lead element vectors on its own sign and leaves the bit behind for
    // the rest of the row.
    assign direction = lead ? y[25] : (second ? second_hold : first_hold);

    always_ff @(posedge clk) begin
        if (lead && !second) begin
            first_hold <= y[25];
        end
        if (lead && second) begin
            second_hold <= y[25];
        end
        if (direction) begin
            x_out <= x - y_shifted;
            y_out <= y + x_shifted;
        end else begin
            x_out <= x + y_shifted;
            y_out <= y - x_shifted;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lead_out <= 1'b0;
        end else if (!second) begin
            lead_out <= lead_in;
        end
    end

endmodule
