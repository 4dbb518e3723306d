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
  output logic             read_last,
  output logic [3:0]       read_layer,
  output logic             read_writes,
  input  logic             read_issue,
  input  logic             read_forward,
  input  logic             hazard_stall,
  input  logic             bank_stall,
  input  logic [1:0]       stream_valid,
  input  logic [1:0][3:0]  stream_layer,
  input  logic [1:0]       stream_writes,
  input  logic [1:0][8:0]  stream_rotate,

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

  assign decide       = running & ev_done & (evaluated_layer == 4'd15);
  assign clean        = clean_layers & (&psyn_zero);
  assign ends_success = check_mode & clean;
  assign ends_failure = ~ends_success & (iteration_count + 6'd1 >= limit);
  assign ending       = decide & (ends_success | ends_failure);

  // Drained once both write-back streams are past their last bank write
  assign drained = ~(stream_valid[0] & (stream_rotate[0] != 9'd128)) & ~(stream_valid[1] & (stream_rotate[1] != 9'd128));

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
    end else if (running & ev_done) begin
      evaluated_layer <= evaluated_layer + 4'd1;
      clean_layers    <= (evaluated_layer == 4'd15) | (clean_layers & (&psyn_zero));
      if (decide) begin
        iteration_count <= iteration_count + 6'd1;
        check_mode      <= ~check_mode & clean;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read candidate
  // --------------------------------------------------------------------------

  logic [5:0]       read_iteration;
  logic [3:0]       layer;
  logic [6:0]       position;
  column_t          candidate;
  logic [3:0]       layer_next;
  logic [6:0]       position_next;
  logic             iteration_end;

  assign iteration_end = (layer == 4'd15) & (position == 7'd127);
  assign position_next = position + 7'd1;
  assign layer_next    = (position == 7'd127) ? layer + 4'd1 : layer;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      read_iteration <= '0;
      layer          <= '0;
      position       <= '0;
    end else if (read_issue) begin
      read_iteration <= iteration_end ? read_iteration + 6'd1 : read_iteration;
      layer          <= layer_next;
      position       <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      candidate <= column(4'd0, 7'd0);
    end else if (read_issue) begin
      candidate <= column(layer_next, position_next);
    end
  end

  // The initial list load goes to the lanes in the cycle after start
  assign read_request  = running & ~list_initial;
  assign read_distance = candidate.distance;
  assign read_previous = candidate.previous;
  assign read_bank     = position[1:0];
  assign read_last     = position == 7'd127;
  assign read_layer    = layer;
  assign read_writes   = ~check_mode;

  assign post_read_address = candidate.address;
  assign sign_read         = read_issue & (position[1:0] == 2'd0);
  assign sign_read_bank    = layer[0];
  assign sign_read_address = {layer[3:1], position[6:2]};

  // --------------------------------------------------------------------------
  // Read pipeline
  // --------------------------------------------------------------------------

  // Stage 0 is the cycle at the bank pins, stage 1 the bank output register,
  // stage 2 the bank select register and stage 3 the read rotator.
  logic [3:0]       stage_valid;
  logic [3:0][6:0]  stage_position;
  logic [3:0][3:0]  stage_shift;
  logic [1:0]       stage_forward;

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
  end

  assign forward_valid = stage_valid[1] & stage_forward[1];
  assign forward_bank  = stage_position[1][1:0];
  assign select_bank   = stage_position[2][1:0];
  assign sign_select   = stage_position[2][1:0];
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
  //   26 + p   column of position p looked up
  //   27 + p   lane output of p through the write rotator, sign collected
  //   28 + p   posterior of p to the bank input registers (write at 29 + p)
  //   28 + l   list word of lane l to the list multiplexer register
  //   29 + l   list word of lane l to the list bank input registers
  logic [1:0][7:0]  offset;
  logic [1:0]       in_prior;
  logic [1:0]       in_beat;
  logic [1:0]       in_lookup;
  logic [1:0]       in_list_select;
  logic [1:0]       in_list_write;

  for (genvar s = 0; s < 2; s++) begin : g_stream
    assign offset[s]         = 8'(stream_rotate[s] + 9'd28);
    assign in_prior[s]       = stream_valid[s] & (offset[s] >= 8'd21) & (offset[s] <= 8'd147) & offset[s][0];
    assign in_beat[s]        = stream_valid[s] & (offset[s] >= 8'd24) & (offset[s] <= 8'd151);
    assign in_lookup[s]      = stream_valid[s] & (offset[s] >= 8'd26) & (offset[s] <= 8'd153);
    assign in_list_select[s] = stream_valid[s] & (offset[s] >= 8'd28) & (offset[s] <= 8'd43);
    assign in_list_write[s]  = stream_writes[s] & (offset[s] >= 8'd29) & (offset[s] <= 8'd44);
  end

  // Windows of one kind never overlap between the two streams
  logic [7:0]       prior_offset;
  logic [3:0]       prior_layer;
  logic [7:0]       beat_offset;
  logic [7:0]       lookup_offset;
  logic [3:0]       lookup_layer;
  logic             lookup_writes;
  logic [7:0]       list_offset;
  logic [3:0]       list_layer;

  assign prior_offset  = in_prior[1] ? offset[1] : offset[0];
  assign prior_layer   = in_prior[1] ? stream_layer[1] : stream_layer[0];
  assign beat_offset   = in_beat[1] ? offset[1] : offset[0];
  assign lookup_offset = in_lookup[1] ? offset[1] : offset[0];
  assign lookup_layer  = in_lookup[1] ? stream_layer[1] : stream_layer[0];
  assign lookup_writes = in_lookup[1] ? stream_writes[1] : stream_writes[0];
  assign list_offset   = (in_list_select[1] | in_list_write[1]) ? offset[1] : offset[0];
  assign list_layer    = (in_list_select[1] | in_list_write[1]) ? stream_layer[1] : stream_layer[0];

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

  // Write columns: looked up, rotated, then written
  logic [7:0]       lookup_position;
  column_t          lookup_column;
  logic             rotate_valid;
  logic [6:0]       rotate_position;
  logic [3:0]       rotate_layer;
  logic [7:0]       rotate_address;
  logic [3:0]       rotate_shift;
  logic             write_valid;
  logic [6:0]       write_position;
  logic [7:0]       write_address;

  assign lookup_position = lookup_offset - 8'd26;
  assign lookup_column   = column(lookup_layer, lookup_position[6:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      rotate_valid <= 1'b0;
      write_valid  <= 1'b0;
    end else begin
      rotate_valid <= (|in_lookup) & lookup_writes;
      write_valid  <= rotate_valid;
    end
  end

  always_ff @(posedge clk) begin
    rotate_position <= lookup_position[6:0];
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

  // New lists are written at write-back start; the old lists of the next
  // layer are read from position 64 of the current layer, yielding to writes.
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

  assign list_read          = prefetch_active & ~list_write;
  assign list_read_address  = {prefetch_layer, prefetch_lane};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      prefetch_active <= 1'b0;
      prefetch_lane   <= '0;
    end else if (read_issue & (position == 7'd64)) begin
      prefetch_active <= 1'b1;
      prefetch_lane   <= '0;
    end else if (list_read) begin
      prefetch_active <= prefetch_lane != 4'd15;
      prefetch_lane   <= prefetch_lane + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue & (position == 7'd64)) begin
      prefetch_layer <= layer + 4'd1;
      prefetch_zero  <= (read_iteration == 6'd0) & (layer != 4'd15);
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
  // last iteration are dropped.
  logic [15:0]      stall_total;
  logic [15:0]      stall_iteration;
  logic [11:0]      iteration_clock;
  logic             iteration_started;
  logic [11:0]      span_full;
  logic [11:0]      span_last;
  logic [5:0]       turn_clock;
  logic             first_write_at_bank;
  logic [11:0]      span_final;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      stall_total     <= '0;
      stall_iteration <= '0;
    end else if (read_issue & iteration_end) begin
      stall_total     <= stall_total + stall_iteration;
      stall_iteration <= '0;
    end else if (hazard_stall | bank_stall) begin
      stall_iteration <= stall_iteration + 16'd1;
    end
  end

  // Iteration span: layer 0 first read to the next, or to one cycle after the
  // final read for the last iteration.
  always_ff @(posedge clk) begin
    if (rst | start) begin
      iteration_clock   <= '0;
      iteration_started <= 1'b0;
    end else if (read_issue & (layer == 4'd0) & (position == 7'd0)) begin
      iteration_clock   <= 12'd1;
      iteration_started <= 1'b1;
    end else if (iteration_clock != 12'hFFF) begin
      iteration_clock   <= iteration_clock + 12'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue & (layer == 4'd0) & (position == 7'd0) & iteration_started) begin
      span_full <= iteration_clock;
    end
    if (read_issue & iteration_end) begin
      span_last <= iteration_clock + 12'd1;
    end
  end

  assign span_final = ending ? span_last : span_full;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      longest_iteration <= '0;
    end else if (decide & (span_final > longest_iteration)) begin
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
