// ============================================================================
// gldpc_hazard.sv
// Write-back tracking, forwarding and read stalls
// ============================================================================

module gldpc_hazard (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             start,
  input  logic [3:0]       start_layer,
  input  logic             start_writes,

  input  logic             read_request,
  input  logic [1:0]       read_distance,
  input  logic [6:0]       read_previous,
  input  logic [1:0]       read_bank,

  output logic             read_issue,
  output logic             read_forward,
  output logic             hazard_stall,
  output logic             bank_stall,

  output logic [1:0]       stream_valid,
  output logic [1:0][3:0]  stream_layer,
  output logic [1:0]       stream_writes,
  output logic [1:0][7:0]  stream_offset
);

  // Stream 0 is the layer read last, stream 1 the one before. The position in
  // the write rotator register is written in the next cycle. It counts from
  // -28 in the cycle of the layer's last read and stops at 128 (done). The
  // offset counts the same cycles from 0 and stops at 156.
  //
  // A stream starts in the cycle of its last read at the bank pins, one cycle
  // after that read issued, to keep the stall decision off the stream
  // registers. The decision in between is for position 0 of the next layer,
  // which has no previous visit in flight in this code.
  localparam logic [7:0]        OFFSET_DONE  = 8'd156;
  localparam logic signed [8:0] ROTATE_START = -9'sd27;
  localparam logic signed [8:0] DONE         = 9'sd128;

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  logic [1:0]              valid;
  logic [1:0][3:0]         layer;
  logic [1:0]              writes;
  logic [1:0][8:0]         rotate;
  logic [1:0][8:0]         rotate_next;
  logic [1:0][8:0]         ahead;
  logic [1:0][8:0]         ahead_next;
  logic [1:0][7:0]         offset;
  logic [1:0][7:0]         offset_next;

  for (genvar s = 0; s < 2; s++) begin : g_advance
    assign rotate_next[s] = ($signed(rotate[s]) == DONE) ? rotate[s] : rotate[s] + 9'd1;
    assign ahead_next[s]  = rotate_next[s] + 9'd1;
    assign offset_next[s] = (offset[s] == OFFSET_DONE) ? offset[s] : offset[s] + 8'd1;
  end

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      valid <= '0;
    end else if (start) begin
      valid <= {valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      layer  <= {layer[0], start_layer};
      writes <= {writes[0], start_writes};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= {DONE, DONE};
      ahead  <= {DONE + 9'sd1, DONE + 9'sd1};
      offset <= {OFFSET_DONE, OFFSET_DONE};
    end else if (start) begin
      rotate <= {rotate_next[0], ROTATE_START};
      ahead  <= {ahead_next[0], ROTATE_START + 9'sd1};
      offset <= {offset_next[0], 8'd1};
    end else begin
      rotate <= rotate_next;
      ahead  <= ahead_next;
      offset <= offset_next;
    end
  end

  assign stream_valid  = valid;
  assign stream_layer  = layer;
  assign stream_writes = writes & valid;
  assign stream_offset = offset;

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  // The read goes to the bank in the next cycle, t. A column whose write is in
  // cycle t + 1 sits in the rotator register now (ahead == previous, ahead
  // being rotate + 1) and is forwarded. An earlier column (rotate > previous)
  // is in the bank.
  logic                    pending;
  logic [1:0]              written;
  logic [1:0]              forwardable;
  logic                    written_selected;
  logic                    forwardable_selected;
  logic [1:0]              bank_busy;

  // Both streams are compared in parallel and the distance only selects
  for (genvar s = 0; s < 2; s++) begin : g_compare
    assign written[s]     = ~rotate[s][8] & (rotate[s][7] | (rotate[s][6:0] > read_previous));
    assign forwardable[s] = ahead[s] == {2'b00, read_previous};
  end

  assign pending              = (read_distance == 2'd1) ? valid[0] & writes[0] : (read_distance == 2'd2) ? valid[1] & writes[1] : 1'b0;
  assign written_selected     = (read_distance == 2'd2) ? written[1] : written[0];
  assign forwardable_selected = (read_distance == 2'd2) ? forwardable[1] : forwardable[0];

  for (genvar s = 0; s < 2; s++) begin : g_bank
    assign bank_busy[s] = valid[s] & writes[s] & (rotate[s][8:7] == 2'b00) & (rotate[s][1:0] == read_bank);
  end

  assign hazard_stall = read_request & pending & ~written_selected & ~forwardable_selected;
  assign bank_stall   = read_request & ~hazard_stall & (|bank_busy);
  assign read_issue   = read_request & ~hazard_stall & ~bank_stall;
  assign read_forward = read_issue & pending & forwardable_selected;

endmodule
