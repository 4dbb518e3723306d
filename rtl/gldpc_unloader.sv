// ============================================================================
// gldpc_unloader.sv
// Result beats from posterior signs onto the data chain
// ============================================================================

module gldpc_unloader #(
  parameter int READ_LATENCY = 1
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic         undecoded,
  input  logic         fail,
  input  logic [3:0]   channel,

  output logic         rd_valid,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data0,
  input  logic [127:0] rd_data1,
  input  logic [127:0] rd_data2,
  input  logic [127:0] rd_data3,

  output logic         fill_valid,
  output logic [6:0]   fill_tag,
  output logic [63:0]  fill_data,
  input  logic         fill_ready,

  output logic         done
);

  // A read reserves its queue entry from issue until the cycle after its
  // pop, so this depth lets reads run back to back while the chain has room
  localparam int DEPTH       = READ_LATENCY + 3;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  logic                    reading;
  logic [7:0]              next_address;
  logic [READ_LATENCY-1:0] in_flight;
  logic [READ_LATENCY:0]   read_stages;
  logic [COUNT_WIDTH-1:0]  reserved;
  logic [COUNT_WIDTH-1:0]  queued;
  logic [7:0]              arrive_index;
  logic                    zero_data;
  logic                    fail_mark;
  logic [3:0]              result_channel;

  logic [DEPTH-1:0][63:0]  entry_data;
  logic [DEPTH-1:0]        entry_first;
  logic [DEPTH-1:0]        entry_last;

  logic                    issue;
  logic                    arrive;
  logic                    pop;
  logic                    last_pop;

  assign read_stages = {in_flight, rd_valid};

  assign issue    = reading & (reserved != COUNT_WIDTH'(DEPTH));
  assign arrive   = read_stages[READ_LATENCY];
  assign pop      = fill_valid & fill_ready;
  assign last_pop = pop & entry_last[0];

  // --------------------------------------------------------------------------
  // Codeword state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      reading      <= 1'b0;
      next_address <= '0;
      done         <= 1'b0;
    end else begin
      if (start) begin
        reading      <= 1'b1;
        next_address <= '0;
      end else if (issue) begin
        reading      <= (next_address != 8'd255);
        next_address <= next_address + 8'd1;
      end
      done <= last_pop;
    end
  end

  // Tag fields reset so the data chain never shows an unknown tag
  always_ff @(posedge clk) begin
    if (rst) begin
      zero_data      <= 1'b0;
      fail_mark      <= 1'b0;
      result_channel <= '0;
    end else if (start) begin
      zero_data      <= undecoded;
      fail_mark      <= undecoded | fail;
      result_channel <= channel;
    end
  end

  // --------------------------------------------------------------------------
  // Bank reads
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid  <= 1'b0;
      in_flight <= '0;
      reserved  <= '0;
    end else begin
      rd_valid  <= issue;
      in_flight <= read_stages[READ_LATENCY-1:0];
      reserved  <= reserved + COUNT_WIDTH'(issue) - COUNT_WIDTH'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      rd_addr <= next_address;
    end
  end

  // --------------------------------------------------------------------------
  // Result queue
  // --------------------------------------------------------------------------

  logic [63:0]            arriving_data;
  logic [COUNT_WIDTH-1:0] write_slot;
  logic [DEPTH:0][63:0]   shifted_data;
  logic [DEPTH:0]         shifted_first;
  logic [DEPTH:0]         shifted_last;

  // Bit 16m + o of a beat is the sign of offset o in bank m
  always_comb begin
    for (int offset = 0; offset < 16; offset++) begin
      arriving_data[offset]      = rd_data0[8*offset + 7];
      arriving_data[16 + offset] = rd_data1[8*offset + 7];
      arriving_data[32 + offset] = rd_data2[8*offset + 7];
      arriving_data[48 + offset] = rd_data3[8*offset + 7];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queued       <= '0;
      arrive_index <= '0;
    end else begin
      queued <= queued + COUNT_WIDTH'(arrive) - COUNT_WIDTH'(pop);
      if (start) begin
        arrive_index <= '0;
      end else if (arrive) begin
        arrive_index <= arrive_index + 8'd1;
      end
    end
  end

  assign write_slot    = queued - COUNT_WIDTH'(pop);
  assign shifted_data  = {64'd0, entry_data};
  assign shifted_first = {1'b0, entry_first};
  assign shifted_last  = {1'b0, entry_last};

  // Entry 0 drives the chain, so the fill beat leaves a register
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (arrive && (COUNT_WIDTH'(slot) == write_slot)) begin
        entry_data[slot] <= zero_data ? 64'd0 : arriving_data;
      end else if (pop) begin
        entry_data[slot] <= shifted_data[slot + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_first <= '0;
      entry_last  <= '0;
    end else begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (arrive && (COUNT_WIDTH'(slot) == write_slot)) begin
          entry_first[slot] <= (arrive_index == 8'd0);
          entry_last[slot]  <= (arrive_index == 8'd255);
        end else if (pop) begin
          entry_first[slot] <= shifted_first[slot + 1];
          entry_last[slot]  <= shifted_last[slot + 1];
        end
      end
    end
  end

  assign fill_valid = (queued != '0);
  assign fill_data  = entry_data[0];
  assign fill_tag   = {fail_mark, entry_last[0], entry_first[0], result_channel};

endmodule
