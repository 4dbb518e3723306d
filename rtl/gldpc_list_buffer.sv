// ============================================================================
// gldpc_list_buffer.sv
// List bank registers and lane word selection
// ============================================================================

module gldpc_list_buffer #(
  parameter int LIST_SIZE = 5
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [15:0][127:0] wo_list_word,
  input  logic [3:0]         select,
  input  logic               write,
  input  logic [7:0]         write_address,
  input  logic               read,
  input  logic [7:0]         read_address,
  output logic [127:0]       list_word,

  output logic               mem_ce,
  output logic               mem_we,
  output logic [7:0]         mem_addr,
  output logic [127:0]       mem_wdata,
  input  logic [127:0]       mem_rdata
);

  // Bits above the default magnitude are always 0
  localparam int USED = 12 * LIST_SIZE + 5;

  // --------------------------------------------------------------------------
  // Lane word selection
  // --------------------------------------------------------------------------

  logic [127:0]      lane_word;
  logic [USED-1:0]   selected;

  assign lane_word = wo_list_word[select];

  always_ff @(posedge clk) begin
    selected <= lane_word[USED-1:0];
  end

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= write | read;
      mem_we <= write;
    end
  end

  logic [USED-1:0]   write_word;

  always_ff @(posedge clk) begin
    mem_addr <= write ? write_address : read_address;
    if (write) begin
      write_word <= selected;
    end
  end

  assign mem_wdata = 128'(write_word);

  // --------------------------------------------------------------------------
  // Read word to the lanes
  // --------------------------------------------------------------------------

  logic [1:0]        read_stage;
  logic [USED-1:0]   read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read & ~write};
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[1]) begin
      read_word <= mem_rdata[USED-1:0];
    end
  end

  assign list_word = 128'(read_word);

endmodule
