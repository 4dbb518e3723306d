// ============================================================================
// gldpc_loader.sv
// Codeword loader from the LLR chain into the posterior banks
// ============================================================================

module gldpc_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   instance_id,

  input  logic         tap_valid,
  input  logic [5:0]   tap_tag,
  input  logic [127:0] tap_data,
  output logic         tap_take,
  input  logic [5:0]   iter_max_in,

  output logic         wr_valid,
  output logic         wr_odd,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data_low,
  output logic [127:0] wr_data_high,

  output logic         load_done,
  output logic         load_abort,
  output logic [3:0]   cw_channel,
  output logic [5:0]   cw_iter_max,
  output logic         holding,
  input  logic         cw_release,

  output logic         event_overrun,
  output logic         event_malformed,
  output logic         event_timeout
);

  localparam logic [8:0] LAST_BEAT = 9'd511;
  localparam logic [9:0] GAP_LIMIT = 10'd1023;

  typedef enum logic [1:0] {
    IDLE,
    LOADING,
    HELD
  } state_t;

  state_t     state;
  logic [8:0] beat_count;
  logic [9:0] gap_count;

  // --------------------------------------------------------------------------
  // Beat decode
  // --------------------------------------------------------------------------

  logic       tag_last;
  logic       tag_first;
  logic [3:0] tag_channel;

  assign tag_last    = tap_tag[5];
  assign tag_first   = tap_tag[4];
  assign tag_channel = tap_tag[3:0];

  assign tap_take = tap_valid & (tag_channel[3:2] == instance_id);

  logic start_beat;
  logic next_beat;
  logic accept;
  logic final_beat;
  logic complete;
  logic cut_short;
  logic gap_expired;

  assign start_beat  = tap_take & (state == IDLE) & tag_first;
  assign next_beat   = tap_take & (state == LOADING) & ~tag_first & (tag_channel == cw_channel);
  assign accept      = start_beat | next_beat;
  assign final_beat  = next_beat & (beat_count == LAST_BEAT);
  assign complete    = final_beat & tag_last;
  assign cut_short   = accept & (tag_last ^ final_beat);
  assign gap_expired = (state == LOADING) & ~next_beat & (gap_count == GAP_LIMIT);

  // --------------------------------------------------------------------------
  // Codeword state
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      beat_count <= '0;
      gap_count  <= '0;
    end else begin
      if (accept) begin
        beat_count <= start_beat ? 9'd1 : beat_count + 9'd1;
        gap_count  <= '0;
      end else if (state == LOADING) begin
        gap_count <= gap_count + 10'd1;
      end

      if (start_beat & ~tag_last) begin
        state <= LOADING;
      end else if (complete | cut_short | gap_expired) begin
        state <= HELD;
      end else if (cw_release) begin
        state <= IDLE;
      end
    end
  end

  assign holding = (state != IDLE);

  always_ff @(posedge clk) begin
    if (start_beat) begin
      cw_channel  <= tag_channel;
      cw_iter_max <= iter_max_in;
    end
  end

  // --------------------------------------------------------------------------
  // Posterior bank writes
  // --------------------------------------------------------------------------

  logic [8:0] beat_number;

  assign beat_number = start_beat ? 9'd0 : beat_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= accept;
    end
  end

  // Channel LLRs widen to posteriors by sign extension
  always_ff @(posedge clk) begin
    if (accept) begin
      wr_odd  <= beat_number[0];
      wr_addr <= beat_number[8:1];
      for (int offset = 0; offset < 16; offset++) begin
        wr_data_low[8*offset +: 8]  <= {{4{tap_data[4*offset + 3]}}, tap_data[4*offset +: 4]};
        wr_data_high[8*offset +: 8] <= {{4{tap_data[64 + 4*offset + 3]}}, tap_data[64 + 4*offset +: 4]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Codeword ends and events
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      load_done       <= 1'b0;
      load_abort      <= 1'b0;
      event_overrun   <= 1'b0;
      event_malformed <= 1'b0;
      event_timeout   <= 1'b0;
    end else begin
      load_done       <= complete;
      load_abort      <= cut_short | gap_expired;
      event_overrun   <= tap_take & ~accept & (state != IDLE);
      event_malformed <= cut_short | (tap_take & (state == IDLE) & ~tag_first);
      event_timeout   <= gap_expired;
    end
  end

endmodule
