// ============================================================================
// mie_reset_sync.sv
// Reset synchroniser for one clock domain
// ============================================================================

module mie_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic released;

  // The raw reset is sampled like any other asynchronous level, so assertion
  // also takes two edges. ASAP7 scan flops have no asynchronous reset.
  mie_sync #(
    .WIDTH (1)
  ) sync (
    .clk (clk),
    .rst (1'b0),
    .d   (rst_n_in),
    .q   (released)
  );

  assign rst_out = ~released;

endmodule
