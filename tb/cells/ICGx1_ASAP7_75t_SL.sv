// ==============================================================================
// ICGx1_ASAP7_75t_SL.sv
// Clock-gate cell model (SLVT flavour) for the scan shift run
// ==============================================================================

// The SLVT flavour has the function of the RVT cell, whose model
// (ICGx1_ASAP7_75t_R.sv) is compiled beside this one. The ECO stage may give a
// clock gate this flavour, and the routed netlist then names it.
module ICGx1_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK (GCLK),
    .ENA  (ENA),
    .SE   (SE),
    .CLK  (CLK)
  );

endmodule
