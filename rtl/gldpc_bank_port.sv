// ============================================================================
// gldpc_bank_port.sv
// Posterior bank input and output registers
// ============================================================================

module gldpc_bank_port (
  input  logic         clk,
  input  logic         rst,

  input  logic         load_write,
  input  logic [7:0]   load_address,
  input  logic [127:0] load_data,
  input  logic         unload_read,
  input  logic [7:0]   unload_address,
  input  logic         decode_read,
  input  logic [7:0]   decode_read_address,
  input  logic         decode_write,
  input  logic [7:0]   decode_write_address,
  input  logic [127:0] decode_write_data,
  input  logic         forward,
  output logic [127:0] data,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [7:0]   mem_addr,
  output logic [127:0] mem_wdata,
  input  logic [127:0] mem_rdata
);

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // Loading, decoding and unloading never overlap. A decoder write wins over a
  // decoder read of the same bank, which the hazard unit stalls and retries.
  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= load_write | unload_read | decode_read | decode_write;
      mem_we <= load_write | decode_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      mem_addr <= load_address;
    end else if (unload_read) begin
      mem_addr <= unload_address;
    end else if (decode_write) begin
      mem_addr <= decode_write_address;
    end else begin
      mem_addr <= decode_read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      mem_wdata <= load_data;
    end else if (decode_write) begin
      mem_wdata <= decode_write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // A forwarded column is the one at the write data pins in this cycle
  always_ff @(posedge clk) begin
    data <= forward ? mem_wdata : mem_rdata;
  end

endmodule
