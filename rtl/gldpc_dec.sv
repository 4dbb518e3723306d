// ============================================================================
// gldpc_dec.sv
// Layered GLDPC soft decoder macro
// ============================================================================

module gldpc_dec #(
  parameter int LIST_SIZE = 5
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic [1:0]   instance_id,

  input  logic         llr_in_valid,
  input  logic [5:0]   llr_in_tag,
  input  logic [127:0] llr_in_data,
  output logic         llr_out_valid,
  output logic [5:0]   llr_out_tag,
  output logic [127:0] llr_out_data,

  input  logic         data_in_valid,
  input  logic [6:0]   data_in_tag,
  input  logic [63:0]  data_in_data,
  output logic         data_out_valid,
  output logic [6:0]   data_out_tag,
  output logic [63:0]  data_out_data,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  output logic         status_irq,
  output logic         status_busy,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Bank input register, macro, bank output register
  localparam int UNLOAD_LATENCY = 3;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic axi_rst;

  gldpc_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  gldpc_reset_sync u_rst_axi (
    .clk       (axi_clk),
    .rst_n     (axi_rst_n),
    .test_mode (test_mode),
    .reset     (axi_rst)
  );

  // ==========================================================================
  // Chains, loader and unloader
  // ==========================================================================

  logic         llr_tap_valid;
  logic [133:0] llr_tap_beat;
  logic         llr_tap_take;
  logic [133:0] llr_out_beat;

  gldpc_chain #(
    .WIDTH (134)
  ) u_chain_llr (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (llr_in_valid),
    .in_beat    ({llr_in_tag, llr_in_data}),
    .out_valid  (llr_out_valid),
    .out_beat   (llr_out_beat),
    .tap_valid  (llr_tap_valid),
    .tap_beat   (llr_tap_beat),
    .tap_take   (llr_tap_take),
    .fill_valid (1'b0),
    .fill_beat  ('0),
    .fill_ready ()
  );

  assign llr_out_tag  = llr_out_beat[133:128];
  assign llr_out_data = llr_out_beat[127:0];

  logic         fill_valid;
  logic [6:0]   fill_tag;
  logic [63:0]  fill_data;
  logic         fill_ready;
  logic [70:0]  data_out_beat;

  gldpc_chain #(
    .WIDTH (71)
  ) u_chain_data (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (data_in_valid),
    .in_beat    ({data_in_tag, data_in_data}),
    .out_valid  (data_out_valid),
    .out_beat   (data_out_beat),
    .tap_valid  (),
    .tap_beat   (),
    .tap_take   (1'b0),
    .fill_valid (fill_valid),
    .fill_beat  ({fill_tag, fill_data}),
    .fill_ready (fill_ready)
  );

  assign data_out_tag  = data_out_beat[70:64];
  assign data_out_data = data_out_beat[63:0];

  logic [5:0]   iter_max;
  logic         load_write;
  logic         load_odd;
  logic [7:0]   load_address;
  logic [127:0] load_low;
  logic [127:0] load_high;
  logic         load_done;
  logic         load_abort;
  logic [3:0]   channel;
  logic [5:0]   channel_iter_max;
  logic         holding;
  logic         unload_done;
  logic         raw_overrun;
  logic         raw_malformed;
  logic         raw_timeout;
  logic [1:0]   instance_number;

  // The instance pins are static, so a register takes their wire off the
  // chain's take decision
  always_ff @(posedge clk) begin
    instance_number <= instance_id;
  end

  gldpc_loader u_loader (
    .clk             (clk),
    .rst             (rst),
    .instance_id     (instance_number),
    .tap_valid       (llr_tap_valid),
    .tap_tag         (llr_tap_beat[133:128]),
    .tap_data        (llr_tap_beat[127:0]),
    .tap_take        (llr_tap_take),
    .iter_max_in     (iter_max),
    .wr_valid        (load_write),
    .wr_odd          (load_odd),
    .wr_addr         (load_address),
    .wr_data_low     (load_low),
    .wr_data_high    (load_high),
    .load_done       (load_done),
    .load_abort      (load_abort),
    .cw_channel      (channel),
    .cw_iter_max     (channel_iter_max),
    .holding         (holding),
    .cw_release      (unload_done),
    .event_overrun   (raw_overrun),
    .event_malformed (raw_malformed),
    .event_timeout   (raw_timeout)
  );

  logic         finished;
  logic         success;
  logic         unload_start;
  logic         unload_read;
  logic [7:0]   unload_address;
  wire  [3:0][127:0] bank_data;

  assign unload_start = load_abort | finished;

  gldpc_unloader #(
    .READ_LATENCY (UNLOAD_LATENCY)
  ) u_unloader (
    .clk        (clk),
    .rst        (rst),
    .start      (unload_start),
    .undecoded  (load_abort),
    .fail       (~success),
    .channel    (channel),
    .rd_valid   (unload_read),
    .rd_addr    (unload_address),
    .rd_data0   (bank_data[0]),
    .rd_data1   (bank_data[1]),
    .rd_data2   (bank_data[2]),
    .rd_data3   (bank_data[3]),
    .fill_valid (fill_valid),
    .fill_tag   (fill_tag),
    .fill_data  (fill_data),
    .fill_ready (fill_ready),
    .done       (unload_done)
  );

  // ==========================================================================
  // Sequencer and hazard unit
  // ==========================================================================

  logic [5:0]        iterations;
  logic [11:0]       longest_iteration;
  logic [5:0]        longest_turnaround;
  logic [15:0]       stall_cycles;

  logic              read_request;
  logic [1:0]        read_distance;
  logic [6:0]        read_previous;
  logic [1:0]        read_bank;
  logic              stream_start;
  logic [3:0]        stream_start_layer;
  logic              stream_start_writes;
  logic              read_issue;
  logic              read_forward;
  logic              hazard_stall;
  logic              bank_stall;
  logic [1:0]        stream_valid;
  logic [1:0][3:0]   stream_layer;
  logic [1:0]        stream_writes;
  logic [1:0][7:0]   stream_offset;

  logic [7:0]        post_read_address;
  logic              post_write;
  logic [1:0]        post_write_bank;
  logic [7:0]        post_write_address;
  logic              forward_valid;
  logic [1:0]        forward_bank;
  logic [1:0]        select_bank;
  logic [3:0]        read_shift;
  logic [3:0]        write_shift;

  logic              rd_valid;
  logic              rd_first;
  logic              rd_last;
  logic [6:0]        rd_pos;
  logic              wb_valid;
  logic              wb_first;
  logic [6:0]        wb_pos;
  logic [15:0]       list_load;
  logic              list_zero;
  logic [15:0]       ev_done;
  logic [15:0]       psyn_zero;

  logic              prior_read;
  logic              prior_read_bank;
  logic [5:0]        prior_read_address;
  logic              prior_load;
  logic              prior_half;

  logic              sign_read;
  logic              sign_read_bank;
  logic [7:0]        sign_read_address;
  logic [1:0]        sign_select;
  logic              sign_write;
  logic [1:0]        sign_write_slot;
  logic              sign_write_bank;
  logic [7:0]        sign_write_address;

  logic              list_read;
  logic [7:0]        list_read_address;
  logic [3:0]        list_select;
  logic              list_write;
  logic [7:0]        list_write_address;

  gldpc_sequencer u_seq (
    .clk                 (clk),
    .rst                 (rst),
    .start               (load_done),
    .iteration_limit     (channel_iter_max),
    .finished            (finished),
    .success             (success),
    .iterations          (iterations),
    .longest_iteration   (longest_iteration),
    .longest_turnaround  (longest_turnaround),
    .stall_cycles        (stall_cycles),
    .read_request        (read_request),
    .read_distance       (read_distance),
    .read_previous       (read_previous),
    .read_bank           (read_bank),
    .stream_start        (stream_start),
    .stream_start_layer  (stream_start_layer),
    .stream_start_writes (stream_start_writes),
    .read_issue          (read_issue),
    .read_forward        (read_forward),
    .hazard_stall        (hazard_stall),
    .bank_stall          (bank_stall),
    .stream_valid        (stream_valid),
    .stream_layer        (stream_layer),
    .stream_writes       (stream_writes),
    .stream_offset       (stream_offset),
    .post_read_address   (post_read_address),
    .post_write          (post_write),
    .post_write_bank     (post_write_bank),
    .post_write_address  (post_write_address),
    .forward_valid       (forward_valid),
    .forward_bank        (forward_bank),
    .select_bank         (select_bank),
    .read_shift          (read_shift),
    .write_shift         (write_shift),
    .rd_valid            (rd_valid),
    .rd_first            (rd_first),
    .rd_last             (rd_last),
    .rd_pos              (rd_pos),
    .wb_valid            (wb_valid),
    .wb_first            (wb_first),
    .wb_pos              (wb_pos),
    .list_load           (list_load),
    .list_zero           (list_zero),
    .ev_done             (ev_done[0]),
    .psyn_zero           (psyn_zero),
    .prior_read          (prior_read),
    .prior_read_bank     (prior_read_bank),
    .prior_read_address  (prior_read_address),
    .prior_load          (prior_load),
    .prior_half          (prior_half),
    .sign_read           (sign_read),
    .sign_read_bank      (sign_read_bank),
    .sign_read_address   (sign_read_address),
    .sign_select         (sign_select),
    .sign_write          (sign_write),
    .sign_write_slot     (sign_write_slot),
    .sign_write_bank     (sign_write_bank),
    .sign_write_address  (sign_write_address),
    .list_read           (list_read),
    .list_read_address   (list_read_address),
    .list_select         (list_select),
    .list_write          (list_write),
    .list_write_address  (list_write_address)
  );

  gldpc_hazard u_hazard (
    .clk           (clk),
    .rst           (rst),
    .clear         (load_done),
    .start         (stream_start),
    .start_layer   (stream_start_layer),
    .start_writes  (stream_start_writes),
    .read_request  (read_request),
    .read_distance (read_distance),
    .read_previous (read_previous),
    .read_bank     (read_bank),
    .read_issue    (read_issue),
    .read_forward  (read_forward),
    .hazard_stall  (hazard_stall),
    .bank_stall    (bank_stall),
    .stream_valid  (stream_valid),
    .stream_layer  (stream_layer),
    .stream_writes (stream_writes),
    .stream_offset (stream_offset)
  );

  // ==========================================================================
  // Posterior banks
  // ==========================================================================

  // Per-bank signals are vectors indexed by the loop and the outputs are nets,
  // because Icarus rejects expressions of a generate index in port connections.
  logic [15:0][7:0]  write_rotated;
  wire  [3:0]        bank_ce;
  wire  [3:0]        bank_we;
  wire  [3:0][7:0]   bank_addr;
  wire  [3:0][127:0] bank_wdata;
  logic [3:0][127:0] bank_rdata;

  // A read goes to its bank whenever it is requested, stalled or not, so that
  // the stall decision does not reach the bank registers. A write in the same
  // bank takes the port instead.
  logic [3:0]        bank_load;
  logic [3:0][127:0] bank_load_data;
  logic [3:0]        bank_read;
  logic [3:0]        bank_write;
  logic [3:0]        bank_forward;

  assign bank_load      = load_write ? (load_odd ? 4'b1100 : 4'b0011) : 4'b0000;
  assign bank_load_data = {load_high, load_low, load_high, load_low};
  assign bank_read      = read_request ? 4'(1 << read_bank) : 4'b0000;
  assign bank_write     = post_write ? 4'(1 << post_write_bank) : 4'b0000;
  assign bank_forward   = forward_valid ? 4'(1 << forward_bank) : 4'b0000;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    gldpc_bank_port u_port (
      .clk                  (clk),
      .rst                  (rst),
      .load_write           (bank_load[bank]),
      .load_address         (load_address),
      .load_data            (bank_load_data[bank]),
      .unload_read          (unload_read),
      .unload_address       (unload_address),
      .decode_read          (bank_read[bank]),
      .decode_read_address  (post_read_address),
      .decode_write         (bank_write[bank]),
      .decode_write_address (post_write_address),
      .decode_write_data    (write_rotated),
      .forward              (bank_forward[bank]),
      .data                 (bank_data[bank]),
      .mem_ce               (bank_ce[bank]),
      .mem_we               (bank_we[bank]),
      .mem_addr             (bank_addr[bank]),
      .mem_wdata            (bank_wdata[bank]),
      .mem_rdata            (bank_rdata[bank])
    );
  end

  gldpc_sram_256x128 u_post0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  gldpc_sram_256x128 u_post1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  gldpc_sram_256x128 u_post2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  gldpc_sram_256x128 u_post3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  // ==========================================================================
  // Read path to the lanes
  // ==========================================================================

  logic [15:0][7:0]  selected_column;
  logic [15:0][7:0]  read_rotated;
  logic [15:0][7:0]  rd_post;
  logic [15:0]       rd_sign;

  always_ff @(posedge clk) begin
    selected_column <= bank_data[select_bank];
    rd_post         <= read_rotated;
  end

  gldpc_rotator #(
    .INVERSE (1'b0)
  ) u_rot_rd (
    .shift    (read_shift),
    .data_in  (selected_column),
    .data_out (read_rotated)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [15:0]             pr_valid;
  logic [15:0][6:0]        pr_pos;
  logic [15:0][7:0]        pr_prior;
  logic [15:0][7:0]        wb_prior;
  logic [15:0]             wo_valid;
  logic [15:0][7:0]        wo_post;
  logic [15:0]             wo_sign;
  logic [127:0]            list_word;
  logic [15:0][127:0]      wo_list_word;

  gldpc_lane #(
    .LIST_SIZE (LIST_SIZE)
  ) u_lane [15:0] (
    .clk          (clk),
    .rst          (rst),
    .test_mode    (test_mode),
    .list_load    (list_load),
    .list_word    (list_word),
    .list_zero    (list_zero),
    .rd_valid     (rd_valid),
    .rd_first     (rd_first),
    .rd_last      (rd_last),
    .rd_pos       (rd_pos),
    .rd_post      (rd_post),
    .rd_sign      (rd_sign),
    .pr_valid     (pr_valid),
    .pr_pos       (pr_pos),
    .pr_prior     (pr_prior),
    .ev_done      (ev_done),
    .psyn_zero    (psyn_zero),
    .wb_valid     (wb_valid),
    .wb_first     (wb_first),
    .wb_pos       (wb_pos),
    .wb_prior     (wb_prior),
    .wo_valid     (wo_valid),
    .wo_post      (wo_post),
    .wo_sign      (wo_sign),
    .wo_list_word (wo_list_word)
  );

  // ==========================================================================
  // Write path to the banks
  // ==========================================================================

  logic [15:0][7:0]  write_rotating;

  gldpc_rotator #(
    .INVERSE (1'b1)
  ) u_rot_wr (
    .shift    (write_shift),
    .data_in  (wo_post),
    .data_out (write_rotating)
  );

  always_ff @(posedge clk) begin
    write_rotated <= write_rotating;
  end

  // ==========================================================================
  // Prior, sign and list memories
  // ==========================================================================

  logic [1:0]        prior_ce;
  logic [1:0]        prior_we;
  logic [1:0][5:0]   prior_addr;
  logic [255:0]      prior_wdata;
  logic [1:0][255:0] prior_rdata;

  gldpc_prior_buffer u_prior_buffer (
    .clk          (clk),
    .rst          (rst),
    .clear        (load_done),
    .pr_valid     (pr_valid[0]),
    .pr_pos       (pr_pos[0]),
    .pr_prior     (pr_prior),
    .read         (prior_read),
    .read_bank    (prior_read_bank),
    .read_address (prior_read_address),
    .load         (prior_load),
    .half         (prior_half),
    .wb_prior     (wb_prior),
    .mem_ce       (prior_ce),
    .mem_we       (prior_we),
    .mem_addr     (prior_addr),
    .mem_wdata    (prior_wdata),
    .mem_rdata    (prior_rdata)
  );

  gldpc_sram_64x256 u_prior0 (
    .clk   (clk),
    .ce    (prior_ce[0]),
    .we    (prior_we[0]),
    .addr  (prior_addr[0]),
    .wdata (prior_wdata),
    .rdata (prior_rdata[0])
  );

  gldpc_sram_64x256 u_prior1 (
    .clk   (clk),
    .ce    (prior_ce[1]),
    .we    (prior_we[1]),
    .addr  (prior_addr[1]),
    .wdata (prior_wdata),
    .rdata (prior_rdata[1])
  );

  logic [1:0]        sign_ce;
  logic [1:0]        sign_we;
  logic [1:0][7:0]   sign_addr;
  logic [63:0]       sign_wdata;
  logic [1:0][63:0]  sign_rdata;

  gldpc_sign_buffer u_sign_buffer (
    .clk           (clk),
    .rst           (rst),
    .clear         (load_done),
    .read          (sign_read),
    .read_bank     (sign_read_bank),
    .read_address  (sign_read_address),
    .select        (sign_select),
    .rd_sign       (rd_sign),
    .write         (sign_write),
    .write_slot    (sign_write_slot),
    .write_bank    (sign_write_bank),
    .write_address (sign_write_address),
    .wo_sign       (wo_sign),
    .mem_ce        (sign_ce),
    .mem_we        (sign_we),
    .mem_addr      (sign_addr),
    .mem_wdata     (sign_wdata),
    .mem_rdata     (sign_rdata)
  );

  gldpc_sram_256x64 u_sign0 (
    .clk   (clk),
    .ce    (sign_ce[0]),
    .we    (sign_we[0]),
    .addr  (sign_addr[0]),
    .wdata (sign_wdata),
    .rdata (sign_rdata[0])
  );

  gldpc_sram_256x64 u_sign1 (
    .clk   (clk),
    .ce    (sign_ce[1]),
    .we    (sign_we[1]),
    .addr  (sign_addr[1]),
    .wdata (sign_wdata),
    .rdata (sign_rdata[1])
  );

  logic              list_ce;
  logic              list_we;
  logic [7:0]        list_addr;
  logic [127:0]      list_wdata;
  logic [127:0]      list_rdata;

  gldpc_list_buffer #(
    .LIST_SIZE (LIST_SIZE)
  ) u_list_buffer (
    .clk           (clk),
    .rst           (rst),
    .wo_list_word  (wo_list_word),
    .select        (list_select),
    .write         (list_write),
    .write_address (list_write_address),
    .read          (list_read),
    .read_address  (list_read_address),
    .list_word     (list_word),
    .mem_ce        (list_ce),
    .mem_we        (list_we),
    .mem_addr      (list_addr),
    .mem_wdata     (list_wdata),
    .mem_rdata     (list_rdata)
  );

  gldpc_sram_256x128 u_list (
    .clk   (clk),
    .ce    (list_ce),
    .we    (list_we),
    .addr  (list_addr),
    .wdata (list_wdata),
    .rdata (list_rdata)
  );

  // ==========================================================================
  // Status and events
  // ==========================================================================

  // Results of the codeword change when its unloading starts and hold until
  // the next one starts, well after the register file has copied them
  logic              core_busy;
  logic              result_success;
  logic [5:0]        result_iterations;
  logic              result_undecoded;
  logic [3:0]        result_channel;
  logic [11:0]       perf_iter;
  logic [5:0]        perf_turn;
  logic [15:0]       perf_stalls;
  logic              result_failed;

  always_ff @(posedge clk) begin
    core_busy <= rst | holding;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_success    <= 1'b0;
      result_iterations <= '0;
      result_undecoded  <= 1'b0;
      result_channel    <= '0;
      perf_iter         <= '0;
      perf_turn         <= '0;
      perf_stalls       <= '0;
      result_failed     <= 1'b0;
    end else if (unload_start) begin
      result_success    <= finished & success;
      result_iterations <= finished ? iterations : 6'd0;
      result_undecoded  <= load_abort;
      result_channel    <= channel;
      perf_iter         <= finished ? longest_iteration : 12'd0;
      perf_turn         <= finished ? longest_turnaround : 6'd0;
      perf_stalls       <= finished ? stall_cycles : 16'd0;
      result_failed     <= finished & ~success;
    end
  end

  // Events are held for two core cycles so that one AXI edge sees each
  logic [4:0]        event_raw;
  logic [4:0]        event_delayed;
  logic [4:0]        event_held;

  assign event_raw = {unload_done & result_failed, raw_timeout, raw_malformed, raw_overrun, unload_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      event_delayed <= '0;
      event_held    <= '0;
    end else begin
      event_delayed <= event_raw;
      event_held    <= event_raw | event_delayed;
    end
  end

  gldpc_axil_regs u_regs (
    .axi_clk           (axi_clk),
    .rst               (axi_rst),
    .test_mode         (test_mode),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .core_busy         (core_busy),
    .event_done        (event_held[0]),
    .event_overrun     (event_held[1]),
    .event_malformed   (event_held[2]),
    .event_timeout     (event_held[3]),
    .event_failed      (event_held[4]),
    .result_iterations (result_iterations),
    .result_success    (result_success),
    .result_undecoded  (result_undecoded),
    .result_channel    (result_channel),
    .perf_iter         (perf_iter),
    .perf_turn         (perf_turn),
    .perf_stalls       (perf_stalls),
    .iter_max          (iter_max),
    .irq               (status_irq),
    .busy              (status_busy)
  );

endmodule
