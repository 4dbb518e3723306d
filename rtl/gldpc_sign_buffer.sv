// ============================================================================
// gldpc_sign_buffer.sv
// Extrinsic sign bank registers and word collection
// ============================================================================

module gldpc_sign_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             read,
  input  logic             read_bank,
  input  logic [7:0]       read_address,
  input  logic [1:0]       select,
  output logic [15:0]      rd_sign,

  input  logic             write,
  input  logic [1:0]       write_slot,
  input  logic             write_bank,
  input  logic [7:0]       write_address,
  input  logic [15:0]      wo_sign,

  output logic [1:0]       mem_ce,
  output logic [1:0]       mem_we,
  output logic [1:0][7:0]  mem_addr,
  output logic [63:0]      mem_wdata,
  input  logic [1:0][63:0] mem_rdata
);

  // --------------------------------------------------------------------------
  // Word collection
  // --------------------------------------------------------------------------

  logic [47:0]      collected;
  logic             pending;
  logic             pending_bank;
  logic [7:0]       pending_address;
  logic [63:0]      pending_word;
  logic             word_done;
  logic             write_now;

  assign word_done = write & (write_slot == 2'd3);

  // Reads come at most every fourth cycle, so a word waits at most one cycle
  assign write_now = pending & ~(read & (read_bank == pending_bank));

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      pending <= 1'b0;
    end else begin
      pending <= word_done | (pending & ~write_now);
    end
  end

  always_ff @(posedge clk) begin
    if (write & (write_slot == 2'd0)) begin
      collected[15:0] <= wo_sign;
    end
    if (write & (write_slot == 2'd1)) begin
      collected[31:16] <= wo_sign;
    end
    if (write & (write_slot == 2'd2)) begin
      collected[47:32] <= wo_sign;
    end
    if (word_done) begin
      pending_bank    <= write_bank;
      pending_address <= write_address;
      pending_word    <= {wo_sign, collected};
    end
  end

  // --------------------------------------------------------------------------
  // Bank input registers
  // --------------------------------------------------------------------------

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic read_here;
    logic write_here;

    assign read_here  = read & (read_bank == b);
    assign write_here = write_now & (pending_bank == b);

    always_ff @(posedge clk) begin
      if (rst) begin
        mem_ce[b] <= 1'b0;
        mem_we[b] <= 1'b0;
      end else begin
        mem_ce[b] <= read_here | write_here;
        mem_we[b] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (read_here) begin
        mem_addr[b] <= read_address;
      end else if (write_here) begin
        mem_addr[b] <= pending_address;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      mem_wdata <= pending_word;
    end
  end

  // --------------------------------------------------------------------------
  // Read word and lane signs
  // --------------------------------------------------------------------------

  // The word holds four positions. A position's signs are picked in its read
  // rotator stage, before the next word can arrive.
  logic [1:0]       read_stage;
  logic [1:0]       read_stage_bank;
  logic [63:0]      word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_bank <= {read_stage_bank[0], read_bank};
    if (read_stage[1]) begin
      word <= mem_rdata[read_stage_bank[1]];
    end
    rd_sign <= word[16*select +: 16];
  end

endmodule
