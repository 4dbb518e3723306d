// ============================================================================
// gldpc_prior_buffer.sv
// Prior bank registers, write pairing and read priority
// ============================================================================

module gldpc_prior_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             pr_valid,
  input  logic [6:0]       pr_pos,
  input  logic [15:0][7:0] pr_prior,

  input  logic             read,
  input  logic             read_bank,
  input  logic [5:0]       read_address,
  input  logic             load,
  input  logic             half,
  output logic [15:0][7:0] wb_prior,

  output logic [1:0]       mem_ce,
  output logic [1:0]       mem_we,
  output logic [1:0][5:0]  mem_addr,
  output logic [255:0]     mem_wdata,
  input  logic [1:0][255:0] mem_rdata
);

  // --------------------------------------------------------------------------
  // Write pairing
  // --------------------------------------------------------------------------

  // The bank follows the parity of the layer, which flips after position 127
  logic             layer_odd;
  logic [127:0]     even_half;
  logic             pending;
  logic             pending_bank;
  logic [5:0]       pending_address;
  logic [255:0]     pending_word;
  logic             pair_done;
  logic             write_now;

  assign pair_done = pr_valid & pr_pos[0];

  // Write-back reads come every other cycle, so a pair waits at most one cycle
  assign write_now = pending & ~(read & (read_bank == pending_bank));

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      layer_odd <= 1'b0;
      pending   <= 1'b0;
    end else begin
      layer_odd <= layer_odd ^ (pr_valid & (pr_pos == 7'd127));
      pending   <= pair_done | (pending & ~write_now);
    end
  end

  always_ff @(posedge clk) begin
    if (pr_valid & ~pr_pos[0]) begin
      even_half <= pr_prior;
    end
    if (pair_done) begin
      pending_bank    <= layer_odd;
      pending_address <= pr_pos[6:1];
      pending_word    <= {pr_prior, even_half};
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
  // Read word and write-back priors
  // --------------------------------------------------------------------------

  logic [1:0]       read_stage;
  logic [1:0]       read_stage_bank;
  logic [255:0]     word;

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
    if (load) begin
      wb_prior <= half ? word[255:128] : word[127:0];
    end
  end

endmodule
