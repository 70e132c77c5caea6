// ============================================================================
// dpd_qr_stage.sv
// One CORDIC micro-rotation stage with held direction
// ============================================================================

module dpd_qr_stage #(
    parameter int SHIFT = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        lead_in,
    input  logic [25:0] x_in,
    input  logic [25:0] y_in,
    output logic        lead_out,
    output logic [25:0] x_out,
    output logic [25:0] y_out
);

    logic        direction_hold;
    logic        direction;
    logic [25:0] x_shifted;
    logic [25:0] y_shifted;

    // The lead element vectors on its own sign and leaves the bit behind for
    // the rest of the row.
    assign direction = lead_in ? y_in[25] : direction_hold;
    assign x_shifted = $signed(x_in) >>> SHIFT;
    assign y_shifted = $signed(y_in) >>> SHIFT;

    always_ff @(posedge clk) begin
        if (lead_in) begin
            direction_hold <= y_in[25];
        end
        if (direction) begin
            x_out <= x_in - y_shifted;
            y_out <= y_in + x_shifted;
        end else begin
            x_out <= x_in + y_shifted;
            y_out <= y_in - x_shifted;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            lead_out <= 1'b0;
        end else begin
            lead_out <= lead_in;
        end
    end

endmodule
