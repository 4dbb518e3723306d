// ============================================================================
// gldpc_sequencer.sv
// Read and write-back schedule, iteration control
// ============================================================================

module gldpc_sequencer (
  input  logic             clk,
  input  logic             rst,

  input  logic             start,
  input  logic [5:0]       iteration_limit,
  output logic             finished,
  output logic             success,
  output logic [5:0]       iterations,
  output logic [11:0]      longest_iteration,
  output logic [5:0]       longest_turnaround,
  output logic [15:0]      stall_cycles,

  output logic             read_request,
  output logic [1:0]       read_distance,
  output logic [6:0]       read_previous,
  output logic [1:0]       read_bank,
  output logic             stream_start,
  output logic [3:0]       stream_start_layer,
  output logic             stream_start_writes,
  input  logic             read_issue,
  input  logic             read_forward,
  input  logic             hazard_stall,
  input  logic             bank_stall,
  input  logic [1:0]       stream_valid,
  input  logic [1:0][3:0]  stream_layer,
  input  logic [1:0]       stream_writes,
  input  logic [1:0][7:0]  stream_offset,

  output logic [7:0]       post_read_address,
  output logic             post_write,
  output logic [1:0]       post_write_bank,
  output logic [7:0]       post_write_address,
  output logic             forward_valid,
  output logic [1:0]       forward_bank,
  output logic [1:0]       select_bank,
  output logic [3:0]       read_shift,
  output logic [3:0]       write_shift,

  output logic             rd_valid,
  output logic             rd_first,
  output logic             rd_last,
  output logic [6:0]       rd_pos,
  output logic             wb_valid,
  output logic             wb_first,
  output logic [6:0]       wb_pos,
  output logic [15:0]      list_load,
  output logic             list_zero,
  input  logic             ev_done,
  input  logic [15:0]      psyn_zero,

  output logic             prior_read,
  output logic             prior_read_bank,
  output logic [5:0]       prior_read_address,
  output logic             prior_load,
  output logic             prior_half,

  output logic             sign_read,
  output logic             sign_read_bank,
  output logic [7:0]       sign_read_address,
  output logic [1:0]       sign_select,
  output logic             sign_write,
  output logic [1:0]       sign_write_slot,
  output logic             sign_write_bank,
  output logic [7:0]       sign_write_address,

  output logic             list_read,
  output logic [7:0]       list_read_address,
  output logic [3:0]       list_select,
  output logic             list_write,
  output logic [7:0]       list_write_address
);

  // --------------------------------------------------------------------------
  // Column of a processing position
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0] address;
    logic [3:0] shift;
    logic [1:0] distance;
    logic [6:0] previous;
  } column_t;

  typedef struct packed {
    logic       guest;
    logic [3:0] k;
    logic [4:0] other;
    logic [1:0] distance;
  } slot_t;

  // Processing order: role and index of each slot, the slot of the column's
  // other visit, and the distance back to that visit when it can still be in
  // flight (1 or 2, else 0).
  function automatic slot_t order(input logic [4:0] slot);
    slot_t entry;
    case (slot)
      5'd0 : entry = '{1'b1, 4'd10, 5'd24, 2'd0};
      5'd1 : entry = '{1'b1, 4'd1 , 5'd28, 2'd2};
      5'd2 : entry = '{1'b1, 4'd14, 5'd8 , 2'd0};
      5'd3 : entry = '{1'b1, 4'd6 , 5'd13, 2'd0};
      5'd4 : entry = '{1'b0, 4'd12, 5'd31, 2'd0};
      5'd5 : entry = '{1'b0, 4'd0 , 5'd11, 2'd0};
      5'd6 : entry = '{1'b0, 4'd7 , 5'd29, 2'd0};
      5'd7 : entry = '{1'b1, 4'd4 , 5'd20, 2'd0};
      5'd8 : entry = '{1'b0, 4'd14, 5'd2 , 2'd1};
      5'd9 : entry = '{1'b1, 4'd2 , 5'd12, 2'd0};
      5'd10: entry = '{1'b1, 4'd13, 5'd21, 2'd0};
      5'd11: entry = '{1'b1, 4'd0 , 5'd5 , 2'd1};
      5'd12: entry = '{1'b0, 4'd2 , 5'd9 , 2'd0};
      5'd13: entry = '{1'b0, 4'd6 , 5'd3 , 2'd0};
      5'd14: entry = '{1'b0, 4'd8 , 5'd19, 2'd0};
      5'd15: entry = '{1'b0, 4'd15, 5'd16, 2'd0};
      5'd16: entry = '{1'b1, 4'd15, 5'd15, 2'd0};
      5'd17: entry = '{1'b1, 4'd3 , 5'd22, 2'd0};
      5'd18: entry = '{1'b1, 4'd5 , 5'd26, 2'd0};
      5'd19: entry = '{1'b1, 4'd8 , 5'd14, 2'd0};
      5'd20: entry = '{1'b0, 4'd4 , 5'd7 , 2'd0};
      5'd21: entry = '{1'b0, 4'd13, 5'd10, 2'd2};
      5'd22: entry = '{1'b0, 4'd3 , 5'd17, 2'd0};
      5'd23: entry = '{1'b0, 4'd9 , 5'd27, 2'd0};
      5'd24: entry = '{1'b0, 4'd10, 5'd0 , 2'd0};
      5'd25: entry = '{1'b0, 4'd11, 5'd30, 2'd0};
      5'd26: entry = '{1'b0, 4'd5 , 5'd18, 2'd0};
      5'd27: entry = '{1'b1, 4'd9 , 5'd23, 2'd0};
      5'd28: entry = '{1'b0, 4'd1 , 5'd1 , 2'd0};
      5'd29: entry = '{1'b1, 4'd7 , 5'd6 , 2'd0};
      5'd30: entry = '{1'b1, 4'd11, 5'd25, 2'd0};
      default: entry = '{1'b1, 4'd12, 5'd4 , 2'd0};
    endcase
    return entry;
  endfunction

  // Guest columns come from home layer L - DELTA[k] with shift k + 4m + GAMMA[k]
  function automatic column_t column(input logic [3:0] layer, input logic [6:0] position);
    slot_t      entry;
    logic [1:0] m;
    logic [3:0] delta;
    logic [3:0] gamma;
    logic [3:0] home;
    column_t    result;
    entry           = order(position[6:2]);
    m               = position[1:0];
    delta           = (entry.k == 4'd15) ? 4'd3 : entry.k + 4'd1;
    gamma           = (entry.k == 4'd15) ? 4'd2 : 4'd1;
    home            = entry.guest ? layer - delta : layer;
    result.address  = {home, entry.k};
    result.shift    = entry.guest ? entry.k + gamma + {m, 2'b00} : entry.k;
    result.distance = entry.distance;
    result.previous = {entry.other, m};
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Decode state
  // --------------------------------------------------------------------------

  logic             running;
  logic             draining;
  logic             list_initial;
  logic [5:0]       limit;
  logic             decide;
  logic             clean;
  logic             ends_success;
  logic             ends_failure;
  logic             ending;
  logic             drained;
  logic             check_mode;
  logic [5:0]       iteration_count;
  logic [3:0]       evaluated_layer;
  logic             clean_layers;
  logic             evaluated;
  logic             evaluated_clean;
  logic             last_allowed;

  // Lane results are registered first, because the decision has many cycles
  // of slack
  always_ff @(posedge clk) begin
    if (rst) begin
      evaluated <= 1'b0;
    end else begin
      evaluated <= running & ev_done;
    end
  end

  always_ff @(posedge clk) begin
    evaluated_clean <= &psyn_zero;
    last_allowed    <= iteration_count + 6'd1 >= limit;
  end

  assign decide       = running & evaluated & (evaluated_layer == 4'd15);
  assign clean        = clean_layers & evaluated_clean;
  assign ends_success = check_mode & clean;
  assign ends_failure = ~ends_success & last_allowed;
  assign ending       = decide & (ends_success | ends_failure);

  // Drained once both write-back streams are past their last bank write
  assign drained = ~(stream_valid[0] & (stream_offset[0] != 8'd156)) & ~(stream_valid[1] & (stream_offset[1] != 8'd156));

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      draining     <= 1'b0;
      finished     <= 1'b0;
      list_initial <= 1'b0;
    end else begin
      running      <= start | (running & ~ending);
      draining     <= ending | (draining & ~drained);
      finished     <= draining & drained;
      list_initial <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      limit <= (iteration_limit == 6'd0) ? 6'd1 : iteration_limit;
    end
  end

  // Iteration kinds and the clean check
  always_ff @(posedge clk) begin
    if (rst | start) begin
      check_mode      <= 1'b0;
      iteration_count <= '0;
      evaluated_layer <= '0;
      clean_layers    <= 1'b1;
    end else if (running & evaluated) begin
      evaluated_layer <= evaluated_layer + 4'd1;
      clean_layers    <= (evaluated_layer == 4'd15) | clean;
      if (decide) begin
        iteration_count <= iteration_count + 6'd1;
        check_mode      <= ~check_mode & clean;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read candidate
  // --------------------------------------------------------------------------

  // The counters run one position ahead of the candidate, so that the next
  // candidate's column is looked up from registers
  logic [3:0]       layer;
  logic [6:0]       position;
  column_t          candidate;
  logic [3:0]       ahead_layer;
  logic [6:0]       ahead_position;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      layer          <= '0;
      position       <= '0;
      ahead_layer    <= '0;
      ahead_position <= 7'd1;
    end else if (read_issue) begin
      layer          <= ahead_layer;
      position       <= ahead_position;
      ahead_layer    <= (ahead_position == 7'd127) ? ahead_layer + 4'd1 : ahead_layer;
      ahead_position <= ahead_position + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      candidate <= column(4'd0, 7'd0);
    end else if (read_issue) begin
      candidate <= column(ahead_layer, ahead_position);
    end
  end

  // The initial list load goes to the lanes in the cycle after start
  assign read_request  = running & ~list_initial;
  assign read_distance = candidate.distance;
  assign read_previous = candidate.previous;
  assign read_bank     = position[1:0];

  assign post_read_address = candidate.address;

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Stage 0 is the cycle at the bank pins, stage 1 the bank output register,
  // stage 2 the bank select register and stage 3 the read rotator. Everything
  // but the candidate and the stages takes the read from stage 0, which keeps
  // the stall decision off the long wires.
  logic [3:0]       stage_valid;
  logic [3:0][6:0]  stage_position;
  logic [3:0][3:0]  stage_shift;
  logic [1:0]       stage_forward;
  logic [3:0]       stage_layer;
  logic             stage_first_iteration;
  logic             stage_iteration_start;
  logic             stage_iteration_end;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_position <= {stage_position[2:0], position};
    stage_shift    <= {stage_shift[2:0], candidate.shift};
    stage_forward  <= {stage_forward[0], read_forward};
    stage_layer    <= layer;
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      stage_first_iteration <= 1'b1;
    end else if (stage_iteration_end) begin
      stage_first_iteration <= 1'b0;
    end
  end

  assign stage_iteration_start = stage_valid[0] & (stage_layer == 4'd0) & (stage_position[0] == 7'd0);
  assign stage_iteration_end   = stage_valid[0] & (stage_layer == 4'd15) & (stage_position[0] == 7'd127);

  // A layer's write-back stream starts with its last read at the bank pins
  assign stream_start        = stage_valid[0] & (stage_position[0] == 7'd127);
  assign stream_start_layer  = stage_layer;
  assign stream_start_writes = ~check_mode;

  // Sign words are read one cycle after the posterior, four positions a word
  assign sign_read         = stage_valid[0] & (stage_position[0][1:0] == 2'd0);
  assign sign_read_bank    = stage_layer[0];
  assign sign_read_address = {stage_layer[3:1], stage_position[0][6:2]};

  assign forward_valid = stage_valid[1] & stage_forward[1];
  assign forward_bank  = stage_position[1][1:0];
  assign select_bank   = stage_position[2][1:0];
  assign sign_select   = stage_position[3][1:0];
  assign read_shift    = stage_shift[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge clk) begin
    rd_first <= stage_position[3] == 7'd0;
    rd_last  <= stage_position[3] == 7'd127;
    rd_pos   <= stage_position[3];
  end

  // --------------------------------------------------------------------------
  // Write-back streams
  // --------------------------------------------------------------------------

  // Offsets count cycles from the layer's last read at the bank pins:
  //   21 + 2r  prior word r to the prior bank input registers
  //   24 + p   write-back beat p to the lane input registers
  //   25 + p   position p picked from its stream
  //   26 + p   column of position p looked up
  //   27 + p   lane output of p through the write rotator, sign collected
  //   28 + p   posterior of p to the bank input registers (write at 29 + p)
  //   28 + l   list word of lane l to the list multiplexer register
  //   29 + l   list word of lane l to the list bank input registers
  logic [1:0]       in_prior;
  logic [1:0]       in_beat;
  logic [1:0]       in_pick;
  logic [1:0]       in_list_select;
  logic [1:0]       in_list_write;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign in_prior[s]       = stream_valid[s] & (stream_offset[s] >= 8'd21) & (stream_offset[s] <= 8'd147) & stream_offset[s][0];
    assign in_beat[s]        = stream_valid[s] & (stream_offset[s] >= 8'd24) & (stream_offset[s] <= 8'd151);
    assign in_pick[s]        = stream_valid[s] & (stream_offset[s] >= 8'd25) & (stream_offset[s] <= 8'd152);
    assign in_list_select[s] = stream_valid[s] & (stream_offset[s] >= 8'd28) & (stream_offset[s] <= 8'd43);
    assign in_list_write[s]  = stream_writes[s] & (stream_offset[s] >= 8'd29) & (stream_offset[s] <= 8'd44);
  end

  // Windows of one kind never overlap between the two streams
  logic [7:0]       prior_offset;
  logic [3:0]       prior_layer;
  logic [7:0]       beat_offset;
  logic [7:0]       pick_offset;
  logic [3:0]       pick_layer;
  logic             pick_writes;
  logic [7:0]       list_offset;
  logic [3:0]       list_layer;

  assign prior_offset = in_prior[1] ? stream_offset[1] : stream_offset[0];
  assign prior_layer  = in_prior[1] ? stream_layer[1] : stream_layer[0];
  assign beat_offset  = in_beat[1] ? stream_offset[1] : stream_offset[0];
  assign pick_offset  = in_pick[1] ? stream_offset[1] : stream_offset[0];
  assign pick_layer   = in_pick[1] ? stream_layer[1] : stream_layer[0];
  assign pick_writes  = in_pick[1] ? stream_writes[1] : stream_writes[0];
  assign list_offset  = (in_list_select[1] | in_list_write[1]) ? stream_offset[1] : stream_offset[0];
  assign list_layer   = (in_list_select[1] | in_list_write[1]) ? stream_layer[1] : stream_layer[0];

  // Prior words
  logic [7:0]       prior_word;

  assign prior_word         = prior_offset - 8'd21;
  assign prior_read         = |in_prior;
  assign prior_read_bank    = prior_layer[0];
  assign prior_read_address = prior_word[6:1];

  // Write-back beats to the lanes
  logic [7:0]       beat_position;

  assign beat_position = beat_offset - 8'd24;
  assign prior_load    = |in_beat;
  assign prior_half    = beat_position[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= |in_beat;
    end
  end

  always_ff @(posedge clk) begin
    wb_first <= beat_position == 8'd0;
    wb_pos   <= beat_position[6:0];
  end

  // Write columns: picked, looked up, rotated, then written
  logic [7:0]       pick_position;
  logic             lookup_valid;
  logic [6:0]       lookup_position;
  logic [3:0]       lookup_layer;
  column_t          lookup_column;
  logic             rotate_valid;
  logic [6:0]       rotate_position;
  logic [3:0]       rotate_layer;
  logic [7:0]       rotate_address;
  logic [3:0]       rotate_shift;
  logic             write_valid;
  logic [6:0]       write_position;
  logic [7:0]       write_address;

  assign pick_position = pick_offset - 8'd25;
  assign lookup_column = column(lookup_layer, lookup_position);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      rotate_valid <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      lookup_valid <= (|in_pick) & pick_writes;
      rotate_valid <= lookup_valid;
      write_valid  <= rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_position <= pick_position[6:0];
    lookup_layer    <= pick_layer;
    rotate_position <= lookup_position;
    rotate_layer    <= lookup_layer;
    rotate_address  <= lookup_column.address;
    rotate_shift    <= lookup_column.shift;
    write_position  <= rotate_position;
    write_address   <= rotate_address;
  end

  assign write_shift        = rotate_shift;
  assign sign_write         = rotate_valid;
  assign sign_write_slot    = rotate_position[1:0];
  assign sign_write_bank    = rotate_layer[0];
  assign sign_write_address = {rotate_layer[3:1], rotate_position[6:2]};

  assign post_write         = write_valid;
  assign post_write_bank    = write_position[1:0];
  assign post_write_address = write_address;

  // --------------------------------------------------------------------------
  // Lists
  // --------------------------------------------------------------------------

  // New lists are written at write-back start. The old lists of the next
  // layer are read from position 64 of the current layer and yield to writes.
  logic [7:0]       list_lane;
  logic             prefetch_active;
  logic [3:0]       prefetch_lane;
  logic [3:0]       prefetch_layer;
  logic             prefetch_zero;
  logic [1:0]       load_valid;
  logic [1:0][3:0]  load_lane;
  logic [1:0]       load_zero;

  assign list_lane          = list_offset - 8'd28;
  assign list_select        = list_lane[3:0];
  assign list_write         = |in_list_write;
  assign list_write_address = {list_layer, 4'(list_lane - 8'd1)};

  assign list_read         = prefetch_active & ~list_write;
  assign list_read_address = {prefetch_layer, prefetch_lane};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      prefetch_active <= 1'b0;
      prefetch_lane   <= '0;
    end else if (stage_valid[0] & (stage_position[0] == 7'd64)) begin
      prefetch_active <= 1'b1;
      prefetch_lane   <= '0;
    end else if (list_read) begin
      prefetch_active <= prefetch_lane != 4'd15;
      prefetch_lane   <= prefetch_lane + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0] & (stage_position[0] == 7'd64)) begin
      prefetch_layer <= stage_layer + 4'd1;
      prefetch_zero  <= stage_first_iteration & (stage_layer != 4'd15);
    end
  end

  // The list word reaches the lanes two cycles after its bank access
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= '0;
      list_load  <= '0;
    end else begin
      load_valid <= {load_valid[0], list_read};
      list_load  <= list_initial ? 16'hFFFF : 16'(load_valid[1]) << load_lane[1];
    end
  end

  always_ff @(posedge clk) begin
    load_lane <= {load_lane[0], prefetch_lane};
    load_zero <= {load_zero[0], prefetch_zero};
    list_zero <= list_initial | load_zero[1];
  end

  // --------------------------------------------------------------------------
  // Figures of the codeword
  // --------------------------------------------------------------------------

  // Stalls are charged to the iteration of the read and committed when that
  // iteration's last read issues, so the stalls of reads discarded after the
  // last iteration are dropped. A stall cycle never precedes the commit
  // directly, because the cycle before stage 0 is the issue cycle.
  logic             stall_seen;
  logic [15:0]      stall_total;
  logic [15:0]      stall_iteration;
  logic [11:0]      iteration_clock;
  logic             iteration_started;
  logic [11:0]      span_full;
  logic [11:0]      span_last;
  logic [5:0]       turn_clock;
  logic             first_write_at_bank;
  logic [11:0]      span_final;
  logic             span_check;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      stall_seen      <= 1'b0;
      stall_total     <= '0;
      stall_iteration <= '0;
    end else begin
      stall_seen <= hazard_stall | bank_stall;
      if (stage_iteration_end) begin
        stall_total     <= stall_total + stall_iteration;
        stall_iteration <= '0;
      end else if (stall_seen) begin
        stall_iteration <= stall_iteration + 16'd1;
      end
    end
  end

  // Iteration span: layer 0 first read to the next, or to one cycle after the
  // final read for the last iteration.
  always_ff @(posedge clk) begin
    if (rst | start) begin
      iteration_clock   <= '0;
      iteration_started <= 1'b0;
    end else if (stage_iteration_start) begin
      iteration_clock   <= 12'd1;
      iteration_started <= 1'b1;
    end else if (iteration_clock != 12'hFFF) begin
      iteration_clock <= iteration_clock + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_iteration_start & iteration_started) begin
      span_full <= iteration_clock;
    end
    if (stage_iteration_end) begin
      span_last <= iteration_clock + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      span_check <= 1'b0;
    end else begin
      span_check <= decide;
    end
  end

  always_ff @(posedge clk) begin
    span_final <= ending ? span_last : span_full;
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      longest_iteration <= '0;
    end else if (span_check & (span_final > longest_iteration)) begin
      longest_iteration <= span_final;
    end
  end

  // Turnaround: last read at the bank pins to the first write at the bank pins
  always_ff @(posedge clk) begin
    if (rst) begin
      turn_clock          <= '0;
      first_write_at_bank <= 1'b0;
    end else begin
      turn_clock          <= (stage_valid[0] & (stage_position[0] == 7'd127)) ? 6'd1 : turn_clock + {5'd0, turn_clock != 6'd63};
      first_write_at_bank <= write_valid & (write_position == 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      longest_turnaround <= '0;
    end else if (first_write_at_bank & (turn_clock > longest_turnaround)) begin
      longest_turnaround <= turn_clock;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      success <= 1'b0;
    end else if (decide) begin
      success <= ends_success;
    end
  end

  assign iterations   = iteration_count;
  assign stall_cycles = stall_total;

endmodule
