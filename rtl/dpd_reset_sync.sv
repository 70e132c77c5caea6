// ============================================================================
// dpd_reset_sync.sv
// Reset synchronizer, asynchronous assert and synchronous release
// ============================================================================

module dpd_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  // Only asynchronous reset in the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b1;
      held <= 1'b1;
    end else begin
      meta <= 1'b0;
      held <= meta;
    end
  end

  // Scan takes the pin directly so that the tester controls every reset
  assign rst = test_mode ? !rst_n : held;

endmodule
