// ============================================================================
// gldpc_rotator.sv
// Sixteen-way rotator of 8-bit values
// ============================================================================

module gldpc_rotator #(
  parameter bit INVERSE = 1'b0
) (
  input  logic [3:0]      shift,
  input  logic [15:0][7:0] data_in,
  output logic [15:0][7:0] data_out
);

  // --------------------------------------------------------------------------
  // Logarithmic stages
  // --------------------------------------------------------------------------

  // Forward: output i takes input (i + shift) mod 16. Inverse: input (i - shift) mod 16.
  logic [4:0][15:0][7:0] stage;

  assign stage[0] = data_in;

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int STEP = INVERSE ? 16 - (1 << level) : (1 << level);

    for (genvar i = 0; i < 16; i++) begin : g_lane
      assign stage[level+1][i] = shift[level] ? stage[level][(i + STEP) % 16] : stage[level][i];
    end
  end

  assign data_out = stage[4];

endmodule
