// ==============================================================================
// ICGx1_ASAP7_75t_R.sv
// Clock-gate cell model for the four-state reset run
// ==============================================================================

// The kit's own model relies on timing-check nets that Icarus leaves floating,
// so the reset run uses this latch-and-gate equivalent of the cell's function.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
