// ============================================================================
// gldpc_reset_sync.sv
// Two-flop reset synchronizer with test bypass
// ============================================================================

module gldpc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic reset
);

  logic request;
  logic stable;

  // Both edges of the port pass through the flops, so a reset of the
  // other domain never reaches this one asynchronously
  always_ff @(posedge clk) begin
    request <= ~rst_n;
    stable  <= request;
  end

  assign reset = test_mode ? ~rst_n : stable;

endmodule
