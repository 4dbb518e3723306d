// ============================================================================
// gldpc_clock_gate.sv
// Integrated clock gate for a register group
// ============================================================================

module gldpc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset_active,
  output logic gclk
);

  // Keep the clock running in reset so synchronous clears take effect
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset_active),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
