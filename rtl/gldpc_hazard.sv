// ============================================================================
// gldpc_hazard.sv
// Write-back tracking, forwarding and read stalls
// ============================================================================

module gldpc_hazard (
  input  logic             clk,
  input  logic             rst,
  input  logic             clear,

  input  logic             read_request,
  input  logic [1:0]       read_distance,
  input  logic [6:0]       read_previous,
  input  logic [1:0]       read_bank,
  input  logic             read_last,
  input  logic [3:0]       read_layer,
  input  logic             read_writes,

  output logic             read_issue,
  output logic             read_forward,
  output logic             hazard_stall,
  output logic             bank_stall,

  output logic [1:0]       stream_valid,
  output logic [1:0][3:0]  stream_layer,
  output logic [1:0]       stream_writes,
  output logic [1:0][8:0]  stream_rotate
);

  // Stream 0 is the layer read last, stream 1 the one before. The position in
  // the write rotator register is written in the next cycle; it counts from
  // -28 in the cycle of the layer's last read and stops at 128 (done).
  localparam logic signed [8:0] ROTATE_START = -9'sd28;
  localparam logic signed [8:0] DONE         = 9'sd128;

  // --------------------------------------------------------------------------
  // Streams
  // --------------------------------------------------------------------------

  logic [1:0]              valid;
  logic [1:0][3:0]         layer;
  logic [1:0]              writes;
  logic [1:0][8:0]         rotate;
  logic [1:0][8:0]         rotate_next;
  logic                    start;

  assign start = read_issue & read_last;

  for (genvar s = 0; s < 2; s++) begin : g_advance
    assign rotate_next[s] = ($signed(rotate[s]) == DONE) ? rotate[s] : rotate[s] + 9'd1;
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
      layer  <= {layer[0], read_layer};
      writes <= {writes[0], read_writes};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate <= {DONE, DONE};
    end else if (start) begin
      rotate <= {rotate_next[0], ROTATE_START};
    end else begin
      rotate <= rotate_next;
    end
  end

  assign stream_valid  = valid;
  assign stream_layer  = layer;
  assign stream_writes = writes & valid;
  assign stream_rotate = rotate;

  // --------------------------------------------------------------------------
  // Read decision
  // --------------------------------------------------------------------------

  // The read goes to the bank in the next cycle, t. A column whose write is in
  // cycle t + 1 sits in the rotator register now (rotate + 1 == previous) and
  // is forwarded. An earlier column (rotate > previous) is in the bank.
  logic                    pending;
  logic signed [8:0]       rotate_selected;
  logic                    written;
  logic                    forwardable;
  logic [1:0]              bank_busy;

  assign pending         = (read_distance == 2'd1) ? valid[0] & writes[0] : (read_distance == 2'd2) ? valid[1] & writes[1] : 1'b0;
  assign rotate_selected = (read_distance == 2'd2) ? $signed(rotate[1]) : $signed(rotate[0]);

  assign written     = rotate_selected > $signed({2'b00, read_previous});
  assign forwardable = (rotate_selected + 9'sd1) == $signed({2'b00, read_previous});

  for (genvar s = 0; s < 2; s++) begin : g_bank
    assign bank_busy[s] = valid[s] & writes[s] & (rotate[s][8:7] == 2'b00) & (rotate[s][1:0] == read_bank);
  end

  assign hazard_stall = read_request & pending & ~written & ~forwardable;
  assign bank_stall   = read_request & ~hazard_stall & (|bank_busy);
  assign read_issue   = read_request & ~hazard_stall & ~bank_stall;
  assign read_forward = read_issue & pending & forwardable;

endmodule
