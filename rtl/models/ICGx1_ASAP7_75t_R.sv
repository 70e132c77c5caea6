// ============================================================================
// ICGx1_ASAP7_75t_R.sv
// Behavioural model of the PDK clock-gate cell
// ============================================================================

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_q;

  // Latch is transparent while CLK is low
  always_latch begin
    if (!CLK) begin
      open_q = ENA | SE;
    end
  end

  assign GCLK = CLK & open_q;

endmodule
