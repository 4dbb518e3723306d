// ============================================================================
// gldpc_chain.sv
// Three-stage tagged beat chain with tap and fill
// ============================================================================

module gldpc_chain #(
  parameter int WIDTH = 134
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_beat,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_beat,

  output logic             tap_valid,
  output logic [WIDTH-1:0] tap_beat,
  input  logic             tap_take,

  input  logic             fill_valid,
  input  logic [WIDTH-1:0] fill_beat,
  output logic             fill_ready
);

  logic             west_valid;
  logic [WIDTH-1:0] west_beat;
  logic             middle_valid;
  logic [WIDTH-1:0] middle_beat;
  logic             east_valid;
  logic [WIDTH-1:0] east_beat;

  // --------------------------------------------------------------------------
  // Valid bits
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      west_valid   <= 1'b0;
      middle_valid <= 1'b0;
      east_valid   <= 1'b0;
    end else begin
      west_valid   <= in_valid;
      middle_valid <= west_valid & ~tap_take;
      east_valid   <= middle_valid | fill_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Beat registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    west_beat   <= in_beat;
    middle_beat <= west_beat;
    east_beat   <= middle_valid ? middle_beat : fill_beat;
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  assign out_valid  = east_valid;
  assign out_beat   = east_beat;
  assign tap_valid  = west_valid;
  assign tap_beat   = west_beat;
  assign fill_ready = ~middle_valid;

endmodule
