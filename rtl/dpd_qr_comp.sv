// ============================================================================
// dpd_qr_comp.sv
// CORDIC gain compensation, three pipeline stages
// ============================================================================

module dpd_qr_comp (
    input  logic        clk,
    input  logic [25:0] value,
    output logic [23:0] result
);

    // 636751 = 621 * 2^10 + 847, the two halves are formed in the first stage
    localparam logic signed [11:0] GAIN_HIGH = 12'sd621;
    localparam logic signed [11:0] GAIN_LOW  = 12'sd847;
    localparam logic signed [46:0] HALF_LSB  = 47'sd524288;
    localparam logic signed [26:0] MAX_POS   = 27'sd8388607;
    localparam logic signed [26:0] MAX_NEG   = -27'sd8388608;

    logic signed [37:0] high_product;
    logic signed [37:0] low_product;
    logic signed [37:0] high_part;
    logic signed [37:0] low_part;
    logic signed [46:0] sum;
    logic signed [26:0] shifted;

    // Partial products
    assign high_product = $signed(value) * GAIN_HIGH;
    assign low_product  = $signed(value) * GAIN_LOW;

    always_ff @(posedge clk) begin
        high_part <= high_product;
        low_part  <= low_product;
    end

    // Sum and rounding offset
    assign sum = ($signed({{9{high_part[37]}}, high_part}) <<< 10) + $signed({{9{low_part[37]}}, low_part}) + HALF_LSB;

    always_ff @(posedge clk) begin
        shifted <= 27'(sum >>> 20);
    end

    // Saturate
    always_ff @(posedge clk) begin
        if (shifted > MAX_POS) begin
            result <= MAX_POS[23:0];
        end else if (shifted < MAX_NEG) begin
            result <= MAX_NEG[23:0];
        end else begin
            result <= shifted[23:0];
        end
    end

endmodule
