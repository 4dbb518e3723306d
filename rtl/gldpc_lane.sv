// ============================================================================
// gldpc_lane.sv
// Subcode lane with prior, list, Chase patterns and write-back
// ============================================================================

module gldpc_lane #(
  parameter int LIST_SIZE = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,

  input  logic         list_load,
  input  logic [127:0] list_word,
  input  logic         list_zero,

  input  logic         rd_valid,
  input  logic         rd_first,
  input  logic         rd_last,
  input  logic [6:0]   rd_pos,
  input  logic [7:0]   rd_post,
  input  logic         rd_sign,

  output logic         pr_valid,
  output logic [6:0]   pr_pos,
  output logic [7:0]   pr_prior,

  output logic         ev_done,
  output logic         psyn_zero,

  input  logic         wb_valid,
  input  logic         wb_first,
  input  logic [6:0]   wb_pos,
  input  logic [7:0]   wb_prior,

  output logic         wo_valid,
  output logic [7:0]   wo_post,
  output logic         wo_sign,
  output logic [127:0] wo_list_word
);

  localparam int         LAST        = LIST_SIZE - 1;
  localparam int         TESTED      = 4;
  localparam int         DEFAULT_LSB = 12 * LIST_SIZE;
  localparam logic [9:0] NO_METRIC   = 10'd1023;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  // Listed positions of one subcode are distinct, so the lookup is an AND-OR.
  function automatic logic [4:0] old_magnitude(
    input logic [LIST_SIZE-1:0][6:0] positions,
    input logic [LIST_SIZE-1:0][4:0] magnitudes,
    input logic [4:0]                fallback,
    input logic [6:0]                position
  );
    logic [4:0] selected;
    logic       listed;
    selected = '0;
    listed   = 1'b0;
    for (int j = 0; j < LIST_SIZE; j++) begin
      if (positions[j] == position) begin
        selected = selected | magnitudes[j];
        listed   = 1'b1;
      end
    end
    return listed ? selected : fallback;
  endfunction

  // Three quarters, truncated, saturating at 31 from a magnitude of 42 up.
  function automatic logic [4:0] three_quarters(input logic [9:0] magnitude);
    return (magnitude >= 10'd42) ? 5'd31 : 5'(({1'b0, magnitude[5:0]} + {magnitude[5:0], 1'b0}) >> 2);
  endfunction

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic prefetch_clock;
  logic active_clock;
  logic capture_clock;
  logic evaluate_clock;
  logic result_clock;
  logic write_clock;

  logic active_load;
  logic capture_load;
  logic evaluate_enable;
  logic result_load;
  logic write_load;

  logic prior_valid;
  logic prior_last;
  logic issuing;
  logic flip_valid;
  logic metric_valid;

  assign active_load     = rd_valid & rd_first;
  assign capture_load    = prior_valid & prior_last;
  assign evaluate_enable = issuing | flip_valid | metric_valid;
  assign write_load      = wb_valid & wb_first;

  gldpc_clock_gate u_gate_prefetch (
    .clk          (clk),
    .enable       (list_load),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (prefetch_clock)
  );

  gldpc_clock_gate u_gate_active (
    .clk          (clk),
    .enable       (active_load),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (active_clock)
  );

  gldpc_clock_gate u_gate_capture (
    .clk          (clk),
    .enable       (capture_load),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (capture_clock)
  );

  gldpc_clock_gate u_gate_evaluate (
    .clk          (clk),
    .enable       (evaluate_enable),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (evaluate_clock)
  );

  gldpc_clock_gate u_gate_result (
    .clk          (clk),
    .enable       (result_load),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (result_clock)
  );

  gldpc_clock_gate u_gate_write (
    .clk          (clk),
    .enable       (write_load),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (write_clock)
  );

  // --------------------------------------------------------------------------
  // Old list prefetch
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0][6:0] load_position;
  logic [LIST_SIZE-1:0][4:0] load_magnitude;
  logic [4:0]                load_default;
  logic [4:0]                load_first_magnitude;
  logic [4:0]                load_second_magnitude;

  always_comb begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      load_position[j]  = list_word[12*j +: 7];
      load_magnitude[j] = list_word[12*j+7 +: 5];
    end
    load_default = list_word[DEFAULT_LSB +: 5];
  end

  // Positions 0 and 1 are looked up at load, because the active list is not
  // yet loaded when their old magnitudes are needed.
  assign load_first_magnitude  = list_zero ? 5'd0 : old_magnitude(load_position, load_magnitude, load_default, 7'd0);
  assign load_second_magnitude = list_zero ? 5'd0 : old_magnitude(load_position, load_magnitude, load_default, 7'd1);

  logic [LIST_SIZE-1:0][6:0] prefetch_position;
  logic [LIST_SIZE-1:0][4:0] prefetch_magnitude;
  logic [4:0]                prefetch_default;
  logic                      prefetch_zero;
  logic [4:0]                prefetch_first_magnitude;
  logic [4:0]                prefetch_second_magnitude;

  always_ff @(posedge prefetch_clock) begin
    prefetch_position         <= load_position;
    prefetch_magnitude        <= load_magnitude;
    prefetch_default          <= load_default;
    prefetch_zero             <= list_zero;
    prefetch_first_magnitude  <= load_first_magnitude;
    prefetch_second_magnitude <= load_second_magnitude;
  end

  // --------------------------------------------------------------------------
  // Active old list and look-ahead
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0][6:0] active_position;
  logic [LIST_SIZE-1:0][4:0] active_magnitude;
  logic [4:0]                active_default;
  logic                      active_zero;

  always_ff @(posedge active_clock) begin
    active_position  <= prefetch_position;
    active_magnitude <= prefetch_magnitude;
    active_default   <= prefetch_default;
    active_zero      <= prefetch_zero;
  end

  // The old magnitude of the next beat is looked up one beat ahead, so the
  // prior stage sees a register instead of a position compare. Positions
  // arrive in order, so the look-ahead position is the next beat's plus one.
  logic [6:0] lookahead_position;
  logic [4:0] next_old_magnitude;
  logic [4:0] lookahead_magnitude;

  assign lookahead_magnitude = active_zero ? 5'd0 : old_magnitude(active_position, active_magnitude, active_default, lookahead_position);

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      if (rd_first) begin
        next_old_magnitude <= prefetch_second_magnitude;
        lookahead_position <= 7'd2;
      end else begin
        next_old_magnitude <= lookahead_magnitude;
        lookahead_position <= lookahead_position + 7'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Prior
  // --------------------------------------------------------------------------

  logic [4:0]        beat_old_magnitude;
  logic signed [9:0] post_wide;
  logic signed [9:0] removed;
  logic signed [9:0] difference;
  logic signed [9:0] negated_difference;
  logic [7:0]        beat_prior;
  logic [6:0]        beat_magnitude;

  assign beat_old_magnitude = rd_first ? prefetch_first_magnitude : next_old_magnitude;
  assign post_wide          = {{2{rd_post[7]}}, rd_post};
  assign removed            = rd_sign ? -$signed({5'd0, beat_old_magnitude}) : $signed({5'd0, beat_old_magnitude});

  // Both signs of the difference are formed in parallel to keep the
  // magnitude off the end of the adder.
  assign difference         = post_wide - removed;
  assign negated_difference = removed - post_wide;

  always_comb begin
    if (difference > 10'sd127) begin
      beat_prior = 8'sd127;
    end else if (difference < -10'sd127) begin
      beat_prior = -8'sd127;
    end else begin
      beat_prior = difference[7:0];
    end

    if (difference[9]) begin
      beat_magnitude = (negated_difference > 10'sd127) ? 7'd127 : negated_difference[6:0];
    end else begin
      beat_magnitude = (difference > 10'sd127) ? 7'd127 : difference[6:0];
    end
  end

  logic       prior_first;
  logic [6:0] prior_position;
  logic [7:0] prior_value;
  logic [6:0] prior_magnitude;
  logic       prior_hard;
  logic       prior_post_hard;

  always_ff @(posedge clk) begin
    if (rst) begin
      prior_valid <= 1'b0;
    end else begin
      prior_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    prior_first     <= rd_first;
    prior_last      <= rd_last;
    prior_position  <= rd_pos;
    prior_value     <= beat_prior;
    prior_magnitude <= beat_magnitude;
    prior_hard      <= difference[9];
    prior_post_hard <= rd_post[7];
  end

  assign pr_valid = prior_valid;
  assign pr_pos   = prior_position;
  assign pr_prior = prior_value;

  // --------------------------------------------------------------------------
  // List insertion and syndromes
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0][6:0] list_magnitude;
  logic [LIST_SIZE-1:0][6:0] list_position;
  logic [LIST_SIZE-1:0]      list_hard;
  logic [LIST_SIZE-1:0]      list_occupied;

  logic [LIST_SIZE-1:0]      occupied;
  logic [LIST_SIZE-1:0]      below;
  logic [LIST_SIZE-1:0][6:0] insert_magnitude;
  logic [LIST_SIZE-1:0][6:0] insert_position;
  logic [LIST_SIZE-1:0]      insert_hard;
  logic [LIST_SIZE-1:0]      insert_occupied;

  // Strictly below, so equal magnitudes keep the earlier position first.
  // The first beat of a layer sees an empty list.
  always_comb begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      occupied[j] = list_occupied[j] & ~(prior_valid & prior_first);
      below[j]    = prior_valid & (~occupied[j] | (prior_magnitude < list_magnitude[j]));
    end

    for (int j = 0; j < LIST_SIZE; j++) begin
      insert_magnitude[j] = list_magnitude[j];
      insert_position[j]  = list_position[j];
      insert_hard[j]      = list_hard[j];
      insert_occupied[j]  = occupied[j];
    end

    for (int j = LIST_SIZE - 1; j > 0; j--) begin
      if (below[j] && below[j-1]) begin
        insert_magnitude[j] = list_magnitude[j-1];
        insert_position[j]  = list_position[j-1];
        insert_hard[j]      = list_hard[j-1];
        insert_occupied[j]  = occupied[j-1];
      end
    end

    if (below[0]) begin
      insert_magnitude[0] = prior_magnitude;
      insert_position[0]  = prior_position;
      insert_hard[0]      = prior_hard;
      insert_occupied[0]  = 1'b1;
    end

    for (int j = 1; j < LIST_SIZE; j++) begin
      if (below[j] && !below[j-1]) begin
        insert_magnitude[j] = prior_magnitude;
        insert_position[j]  = prior_position;
        insert_hard[j]      = prior_hard;
        insert_occupied[j]  = 1'b1;
      end
    end
  end

  logic [6:0] syndrome;
  logic       parity;
  logic [6:0] post_syndrome;
  logic       post_parity;
  logic [6:0] next_syndrome;
  logic       next_parity;
  logic [6:0] next_post_syndrome;
  logic       next_post_parity;

  logic       restart;
  logic       count_hard;
  logic       count_post_hard;

  // Holding through bubbles is folded into the terms, not a mux per bit.
  assign restart         = prior_valid & prior_first;
  assign count_hard      = prior_valid & prior_hard;
  assign count_post_hard = prior_valid & prior_post_hard;

  assign next_syndrome      = (restart ? 7'd0 : syndrome)      ^ (count_hard      ? prior_position : 7'd0);
  assign next_parity        = (restart ? 1'b0 : parity)        ^ count_hard;
  assign next_post_syndrome = (restart ? 7'd0 : post_syndrome) ^ (count_post_hard ? prior_position : 7'd0);
  assign next_post_parity   = (restart ? 1'b0 : post_parity)   ^ count_post_hard;

  always_ff @(posedge clk) begin
    list_magnitude <= insert_magnitude;
    list_position  <= insert_position;
    list_hard      <= insert_hard;
    list_occupied  <= insert_occupied;
    syndrome       <= next_syndrome;
    parity         <= next_parity;
    post_syndrome  <= next_post_syndrome;
    post_parity    <= next_post_parity;
  end

  // --------------------------------------------------------------------------
  // Evaluation capture
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0][6:0] capture_magnitude;
  logic [LIST_SIZE-1:0][6:0] capture_position;
  logic [LIST_SIZE-1:0]      capture_hard;
  logic [6:0]                capture_syndrome;
  logic                      capture_parity;
  logic                      capture_post_clean;

  // Taken from the insertion result, so the last beat's entry is included
  // without a hand-over cycle.
  always_ff @(posedge capture_clock) begin
    capture_magnitude  <= insert_magnitude;
    capture_position   <= insert_position;
    capture_hard       <= insert_hard;
    capture_syndrome   <= next_syndrome;
    capture_parity     <= next_parity;
    capture_post_clean <= (next_post_syndrome == 7'd0) & ~next_post_parity;
  end

  assign psyn_zero = capture_post_clean;

  // --------------------------------------------------------------------------
  // Pattern issue
  // --------------------------------------------------------------------------

  logic [3:0] pattern;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      pattern <= 4'd0;
    end else if (capture_load) begin
      issuing <= 1'b1;
      pattern <= 4'd0;
    end else if (issuing) begin
      issuing <= (pattern != 4'd15);
      pattern <= pattern + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Flip set, syndrome and locate
  // --------------------------------------------------------------------------

  logic [6:0]           pattern_syndrome;
  logic                 pattern_parity;
  logic [8:0]           pattern_sum;
  logic [LIST_SIZE-1:0] pattern_hit;

  // Odd parity locates one more error at the syndrome, where 0 is the parity
  // bit. A nonzero syndrome with even parity has no fix, so the pattern is
  // skipped.
  always_comb begin
    pattern_syndrome = capture_syndrome;
    pattern_sum      = '0;
    for (int b = 0; b < TESTED; b++) begin
      if (pattern[b]) begin
        pattern_syndrome = pattern_syndrome ^ capture_position[b];
        pattern_sum      = pattern_sum + {2'd0, capture_magnitude[b]};
      end
    end

    pattern_parity = capture_parity ^ (^pattern);
    for (int j = 0; j < LIST_SIZE; j++) begin
      pattern_hit[j] = pattern_parity & (pattern_syndrome == capture_position[j]);
    end
  end

  logic                 flip_first;
  logic                 flip_last;
  logic [3:0]           flip_pattern;
  logic [6:0]           flip_syndrome;
  logic                 flip_parity;
  logic                 flip_allowed;
  logic [8:0]           flip_sum;
  logic [LIST_SIZE-1:0] flip_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid <= 1'b0;
    end else begin
      flip_valid <= issuing;
    end
  end

  always_ff @(posedge evaluate_clock) begin
    flip_first    <= (pattern == 4'd0);
    flip_last     <= (pattern == 4'd15);
    flip_pattern  <= pattern;
    flip_syndrome <= pattern_syndrome;
    flip_parity   <= pattern_parity;
    flip_allowed  <= pattern_parity | (pattern_syndrome == 7'd0);
    flip_sum      <= pattern_sum;
    flip_hit      <= pattern_hit;
  end

  // --------------------------------------------------------------------------
  // Metric
  // --------------------------------------------------------------------------

  logic                 located_unlisted;
  logic [LIST_SIZE-1:0] pattern_flip;
  logic [6:0]           adjust_magnitude;
  logic                 adjust_restore;
  logic [9:0]           pattern_metric;

  always_comb begin
    adjust_magnitude = '0;
    adjust_restore   = 1'b0;
    pattern_flip     = flip_hit;
    for (int j = 0; j < LIST_SIZE; j++) begin
      if (flip_hit[j]) begin
        adjust_magnitude = adjust_magnitude | capture_magnitude[j];
      end
    end

    // A located bit that the pattern already flips is flipped back.
    for (int b = 0; b < TESTED; b++) begin
      pattern_flip[b] = flip_hit[b] ^ flip_pattern[b];
      adjust_restore  = adjust_restore | (flip_hit[b] & flip_pattern[b]);
    end

    // An unlisted bit counts at the largest listed magnitude.
    located_unlisted = flip_parity & ~(|flip_hit);
    if (located_unlisted) begin
      adjust_magnitude = capture_magnitude[LAST];
    end

    if (adjust_restore) begin
      pattern_metric = {1'b0, flip_sum} - {3'd0, adjust_magnitude};
    end else begin
      pattern_metric = {1'b0, flip_sum} + {3'd0, adjust_magnitude};
    end
  end

  logic                 metric_last;
  logic                 metric_allowed;
  logic [9:0]           metric_value;
  logic [LIST_SIZE-1:0] metric_flip;
  logic                 metric_unlisted;
  logic [6:0]           metric_location;

  always_ff @(posedge clk) begin
    if (rst) begin
      metric_valid <= 1'b0;
    end else begin
      metric_valid <= flip_valid;
    end
  end

  always_ff @(posedge evaluate_clock) begin
    metric_last     <= flip_last;
    metric_allowed  <= flip_allowed;
    metric_value    <= pattern_metric;
    metric_flip     <= pattern_flip;
    metric_unlisted <= located_unlisted;
    metric_location <= flip_syndrome;
  end

  // --------------------------------------------------------------------------
  // Best and competitor update
  // --------------------------------------------------------------------------

  logic [9:0]                best_metric;
  logic [LIST_SIZE-1:0]      best_flip;
  logic                      best_unlisted;
  logic [6:0]                best_location;
  logic [LIST_SIZE-1:0][9:0] rival;

  logic                      metrics_clear;
  logic                      metric_counts;
  logic                      metric_best;

  // Strictly less, so ties go to the lower pattern index.
  assign metrics_clear = flip_valid & flip_first;
  assign metric_counts = metric_valid & metric_allowed;
  assign metric_best   = metric_counts & (metric_value < best_metric);

  always_ff @(posedge evaluate_clock) begin
    if (metrics_clear) begin
      best_metric <= NO_METRIC;
    end else if (metric_best) begin
      best_metric   <= metric_value;
      best_flip     <= metric_flip;
      best_unlisted <= metric_unlisted;
      best_location <= metric_location;
    end
  end

  // One competitor per listed bit: the lowest metric of the patterns that
  // disagree with the current best on that bit. When the best changes, the
  // old best is the lowest of all earlier patterns, so it becomes the
  // competitor of every bit on which the two differ.
  always_ff @(posedge evaluate_clock) begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      if (metrics_clear) begin
        rival[j] <= NO_METRIC;
      end else if (metric_best) begin
        if (metric_flip[j] != best_flip[j]) begin
          rival[j] <= best_metric;
        end
      end else if (metric_counts && metric_flip[j] != best_flip[j] && metric_value < rival[j]) begin
        rival[j] <= metric_value;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Extrinsic values
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0][10:0] relative;

  // Signed relative to the decision, with the bit's own prior removed.
  always_comb begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      if (best_flip[j]) begin
        relative[j] = {1'b0, rival[j]} - {1'b0, best_metric} + {4'd0, capture_magnitude[j]};
      end else begin
        relative[j] = {1'b0, rival[j]} - {1'b0, best_metric} - {4'd0, capture_magnitude[j]};
      end
    end
  end

  logic                       extrinsic_load;
  logic [LIST_SIZE-1:0][10:0] result_relative;
  logic [LIST_SIZE-1:0]       result_alone;
  logic [LIST_SIZE-1:0]       result_decision;
  logic [4:0]                 result_default;
  logic                       result_unlisted;
  logic [6:0]                 result_location;

  assign result_load = extrinsic_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      extrinsic_load <= 1'b0;
      ev_done        <= 1'b0;
    end else begin
      extrinsic_load <= metric_valid & metric_last;
      ev_done        <= extrinsic_load;
    end
  end

  always_ff @(posedge result_clock) begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      result_relative[j] <= relative[j];
      result_alone[j]    <= (rival[j] == NO_METRIC);
      result_decision[j] <= capture_hard[j] ^ best_flip[j];
    end
    result_default  <= three_quarters({3'd0, capture_magnitude[LAST]});
    result_unlisted <= best_unlisted;
    result_location <= best_location;
  end

  // --------------------------------------------------------------------------
  // Write-back state
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0][4:0] extrinsic_magnitude;
  logic [LIST_SIZE-1:0]      extrinsic_sign;
  logic [10:0]               relative_value;
  logic [9:0]                relative_magnitude;

  // Scaling and sign are finished on the way into the write-back state.
  always_comb begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      relative_value     = result_relative[j];
      relative_magnitude = relative_value[10] ? 10'(-relative_value) : relative_value[9:0];
      if (result_alone[j]) begin
        extrinsic_magnitude[j] = result_default;
        extrinsic_sign[j]      = result_decision[j];
      end else begin
        extrinsic_magnitude[j] = three_quarters(relative_magnitude);
        extrinsic_sign[j]      = result_decision[j] ^ relative_value[10];
      end
    end
  end

  logic [LIST_SIZE-1:0][6:0] write_position;
  logic [LIST_SIZE-1:0][4:0] write_magnitude;
  logic [LIST_SIZE-1:0]      write_sign;
  logic [4:0]                write_default;
  logic                      write_unlisted;
  logic [6:0]                write_location;

  always_ff @(posedge write_clock) begin
    write_position  <= capture_position;
    write_magnitude <= extrinsic_magnitude;
    write_sign      <= extrinsic_sign;
    write_default   <= result_default;
    write_unlisted  <= result_unlisted;
    write_location  <= result_location;
  end

  always_comb begin
    wo_list_word = '0;
    for (int j = 0; j < LIST_SIZE; j++) begin
      wo_list_word[12*j +: 7]   = write_position[j];
      wo_list_word[12*j+7 +: 5] = write_magnitude[j];
    end
    wo_list_word[DEFAULT_LSB +: 5] = write_default;
  end

  // --------------------------------------------------------------------------
  // Posterior write-back
  // --------------------------------------------------------------------------

  logic [LIST_SIZE-1:0] beat_listed;
  logic                 beat_located;

  // The position compare is done in the input cycle. The first beat of a
  // layer is position 0 and is compared with the result being loaded.
  always_comb begin
    for (int j = 0; j < LIST_SIZE; j++) begin
      if (wb_first) begin
        beat_listed[j] = (capture_position[j] == 7'd0);
      end else begin
        beat_listed[j] = (wb_pos == write_position[j]);
      end
    end

    if (wb_first) begin
      beat_located = result_unlisted & (result_location == 7'd0);
    end else begin
      beat_located = write_unlisted & (wb_pos == write_location);
    end
  end

  logic                 writeback_valid;
  logic [LIST_SIZE-1:0] writeback_listed;
  logic                 writeback_located;
  logic [7:0]           writeback_prior;

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= wb_valid;
    end
  end

  always_ff @(posedge clk) begin
    writeback_listed  <= beat_listed;
    writeback_located <= beat_located;
    writeback_prior   <= wb_prior;
  end

  logic              writeback_hard;
  logic [4:0]        writeback_magnitude;
  logic              writeback_sign;
  logic signed [8:0] writeback_sum;
  logic [7:0]        writeback_post;

  // The decision flips an unlisted bit at the located position.
  always_comb begin
    writeback_hard      = writeback_prior[7];
    writeback_magnitude = write_default;
    writeback_sign      = writeback_hard ^ writeback_located;
    if (|writeback_listed) begin
      writeback_magnitude = '0;
      writeback_sign      = 1'b0;
      for (int j = 0; j < LIST_SIZE; j++) begin
        if (writeback_listed[j]) begin
          writeback_magnitude = writeback_magnitude | write_magnitude[j];
          writeback_sign      = writeback_sign | write_sign[j];
        end
      end
    end

    if (writeback_sign) begin
      writeback_sum = $signed({writeback_hard, writeback_prior}) - $signed({4'd0, writeback_magnitude});
    end else begin
      writeback_sum = $signed({writeback_hard, writeback_prior}) + $signed({4'd0, writeback_magnitude});
    end

    if (writeback_sum > 9'sd127) begin
      writeback_post = 8'sd127;
    end else if (writeback_sum < -9'sd127) begin
      writeback_post = -8'sd127;
    end else begin
      writeback_post = writeback_sum[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wo_valid <= 1'b0;
    end else begin
      wo_valid <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    wo_post <= writeback_post;
    wo_sign <= writeback_sign;
  end

endmodule
