// ============================================================================
// gldpc_pair_tb.sv
// Self-checking testbench of two abutted decoders
// ============================================================================

`timescale 1ns / 1ps

module gldpc_pair_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          CODEWORDS_MAX   = 64;
  localparam int          LLR_BEATS       = 512;
  localparam int          RESULT_BEATS    = 256;
  localparam int          PAIR_LATENCY    = 6;
  localparam int          CORE_RESET_MIN  = 8;
  localparam int          AXI_RESET_MIN   = 8;
  localparam int          AXI_WAIT        = 64;
  localparam int          EVENT_POLLS     = 40;
  localparam int          LOAD_GAP_LIMIT  = 1024;
  localparam int          EVENT_CUT_LAST  = 12;
  localparam int          IRQ_LEAD        = 40;
  localparam int          CALIBRATE_GAP   = 600;
  localparam longint      NEVER           = 64'h3FFF_FFFF_FFFF_FFFF;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CONTROL    = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_EVENTS     = 12'h00C;
  localparam logic [11:0] ADDR_COUNT      = 12'h010;
  localparam logic [11:0] ADDR_RESULT     = 12'h014;
  localparam logic [11:0] ADDR_PERF_ITER  = 12'h018;
  localparam logic [11:0] ADDR_PERF_TURN  = 12'h01C;

  localparam logic [31:0] ID_VALUE        = 32'h474C_4450;
  localparam logic [31:0] CONTROL_RESET   = 32'h0000_0010;
  localparam logic [31:0] EVENT_DONE      = 32'h0000_0001;
  localparam logic [31:0] EVENT_OVERRUN   = 32'h0000_0002;
  localparam logic [31:0] EVENT_MALFORMED = 32'h0000_0004;
  localparam logic [31:0] EVENT_TIMEOUT   = 32'h0000_0008;
  localparam logic [31:0] EVENT_FAILED    = 32'h0000_0010;
  localparam logic [31:0] EVENT_STICKY    = 32'h0000_000E;

  localparam int          CASE_CLEAN        = 0;
  localparam int          CASE_HARD         = 1;
  localparam int          CASE_FAIL         = 2;
  localparam int          CASE_ZERO         = 3;
  localparam int          CASE_UNLISTED     = 4;
  localparam int          CASE_MINUS8       = 5;
  localparam int          CASE_CAP_CLEAN    = 6;
  localparam int          CASE_CAP_ZERO     = 7;
  localparam int          CASE_LAST_PATTERN = 8;
  localparam int          CASE_OLD_BEST     = 9;

  // code construction of the block's specification, section 2
  localparam int          LAYERS          = 16;
  localparam int          LANES           = 16;
  localparam int          POSITIONS       = 128;
  localparam int          CODE_BITS       = 16384;
  localparam int          DELTA [16]      = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 3};
  localparam int          GAMMA [16]      = '{1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 2};
  localparam bit          ORDER_HOME [32] = '{0, 0, 0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 1, 1, 1, 1,
                                              0, 0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0, 1, 0, 0, 0};
  localparam int          ORDER_K [32]    = '{10, 1, 14, 6, 12, 0, 7, 4, 14, 2, 13, 0, 2, 6, 8, 15,
                                              15, 3, 5, 8, 4, 13, 3, 9, 10, 11, 5, 9, 1, 7, 11, 12};

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic [5:0]   tag;
    logic [127:0] data;
  } llr_slot_t;

  typedef struct packed {
    longint       cycle;
    logic         maybe;
    logic [6:0]   tag;
    logic [127:0] data;
  } seen_t;

  typedef struct packed {
    int           codeword;
    logic [3:0]   channel;
    logic         fail;
    logic         undecoded;
  } result_t;

  typedef struct packed {
    longint         edge_number;
    longint         axi_edge;
    logic           llr_out_valid;
    logic           data_out_valid;
    logic [1:0]     awready;
    logic [1:0]     bvalid;
    logic [1:0]     arready;
    logic [1:0]     rvalid;
    logic [1:0][31:0] rdata;
    logic [1:0]     status_busy;
    logic [1:0]     status_irq;
  } sample_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;

  logic         llr_in_valid;
  logic [5:0]   llr_in_tag;
  logic [127:0] llr_in_data;
  logic         llr_out_valid;
  logic [5:0]   llr_out_tag;
  logic [127:0] llr_out_data;

  logic         data_in_valid;
  logic [6:0]   data_in_tag;
  logic [63:0]  data_in_data;
  logic         data_out_valid;
  logic [6:0]   data_out_tag;
  logic [63:0]  data_out_data;

  logic         awvalid [2];
  logic         awready [2];
  logic [11:0]  awaddr  [2];
  logic         wvalid  [2];
  logic         wready  [2];
  logic [31:0]  wdata   [2];
  logic [3:0]   wstrb   [2];
  logic         bvalid  [2];
  logic         bready  [2];
  logic [1:0]   bresp   [2];
  logic         arvalid [2];
  logic         arready [2];
  logic [11:0]  araddr  [2];
  logic         rvalid  [2];
  logic         rready  [2];
  logic [31:0]  rdata   [2];
  logic [1:0]   rresp   [2];
  logic         irq     [2];
  logic         busy    [2];

  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gldpc_pair dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .llr_in_valid     (llr_in_valid),
    .llr_in_tag       (llr_in_tag),
    .llr_in_data      (llr_in_data),
    .llr_out_valid    (llr_out_valid),
    .llr_out_tag      (llr_out_tag),
    .llr_out_data     (llr_out_data),
    .data_in_valid    (data_in_valid),
    .data_in_tag      (data_in_tag),
    .data_in_data     (data_in_data),
    .data_out_valid   (data_out_valid),
    .data_out_tag     (data_out_tag),
    .data_out_data    (data_out_data),
    .s0_axil_awvalid  (awvalid[0]),
    .s0_axil_awready  (awready[0]),
    .s0_axil_awaddr   (awaddr[0]),
    .s0_axil_wvalid   (wvalid[0]),
    .s0_axil_wready   (wready[0]),
    .s0_axil_wdata    (wdata[0]),
    .s0_axil_wstrb    (wstrb[0]),
    .s0_axil_bvalid   (bvalid[0]),
    .s0_axil_bready   (bready[0]),
    .s0_axil_bresp    (bresp[0]),
    .s0_axil_arvalid  (arvalid[0]),
    .s0_axil_arready  (arready[0]),
    .s0_axil_araddr   (araddr[0]),
    .s0_axil_rvalid   (rvalid[0]),
    .s0_axil_rready   (rready[0]),
    .s0_axil_rdata    (rdata[0]),
    .s0_axil_rresp    (rresp[0]),
    .status0_irq      (irq[0]),
    .status0_busy     (busy[0]),
    .s1_axil_awvalid  (awvalid[1]),
    .s1_axil_awready  (awready[1]),
    .s1_axil_awaddr   (awaddr[1]),
    .s1_axil_wvalid   (wvalid[1]),
    .s1_axil_wready   (wready[1]),
    .s1_axil_wdata    (wdata[1]),
    .s1_axil_wstrb    (wstrb[1]),
    .s1_axil_bvalid   (bvalid[1]),
    .s1_axil_bready   (bready[1]),
    .s1_axil_bresp    (bresp[1]),
    .s1_axil_arvalid  (arvalid[1]),
    .s1_axil_arready  (arready[1]),
    .s1_axil_araddr   (araddr[1]),
    .s1_axil_rvalid   (rvalid[1]),
    .s1_axil_rready   (rready[1]),
    .s1_axil_rdata    (rdata[1]),
    .s1_axil_rresp    (rresp[1]),
    .status1_irq      (irq[1]),
    .status1_busy     (busy[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test               = "";
  string        cases_directory    = "tests/cases";
  real          period_ns          = 0.9433;
  int           errors             = 0;
  longint       cycle              = 0;
  longint       axi_cycle          = 0;
  longint       watchdog_cycles    = 100000;
  bit           monitors_on        = 1'b0;
  sample_t      now                = '0;

  logic [127:0] summary       [0:CODEWORDS_MAX];
  logic [127:0] llr_memory    [0:CODEWORDS_MAX * LLR_BEATS - 1];
  logic [63:0]  result_memory [0:CODEWORDS_MAX * RESULT_BEATS - 1];
  int           codewords          = 0;

  llr_slot_t    llr_queue [2][$];
  int           llr_other_percent  = 0;
  int           data_other_percent = 0;
  longint       llr_hold_until     = 0;

  seen_t        llr_expect [$];
  seen_t        data_expect [$];
  longint       core_maybe_from    = NEVER;
  longint       core_maybe_until   = -1;
  int           first_count [2]    = '{0, 0};
  int           llr_passed         = 0;
  int           data_passed        = 0;

  result_t      result_queue [2][$];
  result_t      ended_queue [2][$];
  int           result_beat [2]    = '{0, 0};
  int           result_errors [2]  = '{0, 0};
  longint       result_last_cycle [2] = '{0, 0};
  int           decoded_checked [2] = '{0, 0};

  bit           axi_lock [2]       = '{1'b0, 1'b0};
  bit           axi_protocol_off   = 1'b1;
  int           reads_open [2]     = '{0, 0};
  int           writes_open [2]    = '{0, 0};
  logic [31:0]  control_model [2]  = '{CONTROL_RESET, CONTROL_RESET};
  int           count_ended [2]    = '{0, 0};
  int           count_success [2]  = '{0, 0};
  bit           auto_check         = 1'b1;
  logic [31:0]  sticky_model [2]   = '{32'h0, 32'h0};
  logic [31:0]  events_mask [2]    = '{32'hFFFF_FFFF, 32'hFFFF_FFFF};
  bit           checker_busy [2]   = '{1'b0, 1'b0};
  bit           busy_must [2]      = '{1'b0, 1'b0};
  bit           axi_started        = 1'b0;
  longint       first_cycle [2]    = '{-1, -1};
  longint       data_force_at      = -1;
  longint       last_asserted      = 0;
  longint       core_reset_end     = 0;
  longint       end_offset [2]     = '{-1, -1};
  bit           held_done [2]      = '{1'b1, 1'b1};
  bit           next_one_beat      = 1'b0;
  bit           irq_watch [2]      = '{1'b0, 1'b0};
  longint       irq_first [2]      = '{-1, -1};
  longint       irq_last [2]       = '{-1, -1};
  int           results_done [2]   = '{0, 0};
  logic [CODEWORDS_MAX - 1:0] decoded_set [2] = '{'0, '0};
  longint       last_own_cycle [2] = '{-1, -1};

  // subcode check of decoded words
  int           subcode_bit [LAYERS * LANES][POSITIONS];
  logic [CODE_BITS - 1:0] decoded_word [2];
  bit           decoded_fail_mark [2] = '{1'b0, 1'b0};
  int           subcode_words      = 0;
  int           flip_decoded_bit   = -1;

  // ==========================================================================
  // Reporting, clocks and counters
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    string decoded;
    repeat (8) @(posedge clk);
    for (int p = 0; p < 2; p++) begin
      decoded = "";
      for (int n = 0; n < codewords; n++)
        if (decoded_set[p][n])
          decoded = {decoded, $sformatf(" %0d", n)};
      $display("pair: copy %0d decoded codewords%s", p, decoded);
    end
    $display("subcodes: %0d words reported with success, each checked against all 256 subcodes", subcode_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 1'b0;
    axi_clk = 1'b0;
    #(period_ns / 2);
    forever begin
      axi_clk = ~axi_clk;
      clk     = 1'b1;
      #(period_ns / 2);
      clk     = 1'b0;
      #(period_ns / 2);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge axi_clk)
    axi_cycle <= axi_cycle + 1;

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test));
      $finish;
    end

  // Same sampling rule as the block's testbench: ports are read at the falling edge before the rising edge
  // that samples them, and tasks change inputs a quarter period after that edge.
  function automatic sample_t port_sample();
    sample_t sample;
    sample.edge_number    = cycle;
    sample.axi_edge       = axi_cycle;
    sample.llr_out_valid  = llr_out_valid;
    sample.data_out_valid = data_out_valid;
    for (int p = 0; p < 2; p++) begin
      sample.awready[p]     = awready[p];
      sample.bvalid[p]      = bvalid[p];
      sample.arready[p]     = arready[p];
      sample.rvalid[p]      = rvalid[p];
      sample.rdata[p]       = rdata[p];
      sample.status_busy[p] = busy[p];
      sample.status_irq[p]  = irq[p];
    end
    return sample;
  endfunction

  task automatic clk_tick();
    @(negedge clk);
    now = port_sample();
    @(posedge clk);
    #(period_ns / 4);
  endtask

  task automatic axi_tick();
    do
      @(negedge clk);
    while (cycle[0]);
    now = port_sample();
    @(posedge clk);
    #(period_ns / 4);
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  function automatic bit file_exists(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string name;
    for (int n = 0; n <= CODEWORDS_MAX; n++)
      summary[n] = '0;
    name = {cases_directory, "/cases.hex"};
    if (!file_exists(name)) begin
      fail({"missing vector file ", name});
      return;
    end
    $readmemh(name, summary);
    while (codewords < CODEWORDS_MAX && summary[codewords] != '1)
      codewords++;
    if (codewords == 0 || codewords == CODEWORDS_MAX) begin
      fail("cases.hex holds no terminated list of codewords");
      codewords = 0;
      return;
    end
    for (int n = 0; n < codewords; n++) begin
      name = $sformatf("%s/cw_%03d_llr.hex", cases_directory, n);
      if (!file_exists(name))
        fail({"missing vector file ", name});
      else
        $readmemh(name, llr_memory, n * LLR_BEATS, n * LLR_BEATS + LLR_BEATS - 1);
      name = $sformatf("%s/cw_%03d_result.hex", cases_directory, n);
      if (!file_exists(name))
        fail({"missing vector file ", name});
      else
        $readmemh(name, result_memory, n * RESULT_BEATS, n * RESULT_BEATS + RESULT_BEATS - 1);
    end
  endtask

  // ==========================================================================
  // Subcode check
  // ==========================================================================

  // Bit of every subcode position, built from the construction tables and not from the model's files
  function automatic void build_subcodes();
    int j;
    int m;
    int k;
    int home;
    int shift;
    int column;
    for (int layer = 0; layer < LAYERS; layer++)
      for (int q = 0; q < POSITIONS; q++) begin
        j = q / 4;
        m = q % 4;
        k = ORDER_K[j];
        if (ORDER_HOME[j]) begin
          home  = layer;
          shift = k;
        end
        else begin
          home  = (layer - DELTA[k] + LAYERS) % LAYERS;
          shift = (k + 4 * m + GAMMA[k]) % LANES;
        end
        column = 64 * home + 4 * k + m;
        for (int lane = 0; lane < LANES; lane++)
          subcode_bit[LANES * layer + lane][q] = LANES * column + (lane + shift) % LANES;
      end
  endfunction

  // A word lies in a subcode when the XOR of the positions holding 1 is 0 and their number is even.
  function automatic void check_subcodes(input logic [CODE_BITS - 1:0] word, input string what);
    logic [6:0] syndrome;
    logic       parity;
    int         failing;
    int         first;
    failing = 0;
    first   = -1;
    for (int subcode = 0; subcode < LAYERS * LANES; subcode++) begin
      syndrome = '0;
      parity   = 1'b0;
      for (int q = 0; q < POSITIONS; q++)
        if (word[subcode_bit[subcode][q]]) begin
          syndrome ^= 7'(q);
          parity   ^= 1'b1;
        end
      if (syndrome != 0 || parity) begin
        if (failing == 0)
          first = subcode;
        failing++;
      end
    end
    subcode_words++;
    if (failing != 0)
      fail($sformatf("%s reported success, but %0d of 256 subcodes are not satisfied, first subcode %0d",
                     what, failing, first));
  endfunction

  function automatic int find_codeword(input int case_number, input int nth);
    int seen;
    seen = 0;
    for (int n = 0; n < codewords; n++)
      if (summary[n][127:120] == 8'(case_number)) begin
        if (seen == nth)
          return n;
        seen++;
      end
    fail($sformatf("tests/cases holds no codeword %0d of case %0d", nth, case_number));
    return -1;
  endfunction

  // ==========================================================================
  // Chain drivers and monitors
  // ==========================================================================

  // Each copy's queue gets a slot in turn, and free slots carry beats of channels 8 to 15.
  always @(posedge clk) begin
    llr_slot_t slot;
    int        first;
    slot  = '{1'b0, 6'($urandom), {$urandom, $urandom, $urandom, $urandom}};
    first = int'(cycle[0]);
    if (cycle >= llr_hold_until)
      for (int k = 0; k < 2; k++)
        if (!slot.valid && llr_queue[first ^ k].size() != 0)
          slot = llr_queue[first ^ k].pop_front();
    if (!slot.valid && $urandom_range(99) < llr_other_percent)
      slot = '{1'b1, {2'($urandom), 1'b1, 3'($urandom)}, {$urandom, $urandom, $urandom, $urandom}};
    llr_in_valid <= slot.valid;
    llr_in_tag   <= slot.tag;
    llr_in_data  <= slot.data;
  end

  always @(posedge clk) begin
    data_in_valid <= ($urandom_range(99) < data_other_percent) || (cycle + 1 == data_force_at);
    data_in_tag   <= 7'($urandom);
    data_in_data  <= {$urandom, $urandom};
  end

  function automatic bit core_maybe(input longint sampled);
    return sampled >= core_maybe_from && sampled <= core_maybe_until;
  endfunction

  function automatic void check_result_beat();
    int          copy;
    result_t     expected;
    logic [6:0]  tag;
    logic [63:0] data;
    copy = int'(data_out_tag[2]);
    if (data_out_tag[3] || result_queue[copy].size() == 0) begin
      fail($sformatf("unexpected beat at data_out, tag %h data %h", data_out_tag, data_out_data));
      return;
    end
    expected = result_queue[copy][0];
    tag      = {expected.fail, result_beat[copy] == RESULT_BEATS - 1, result_beat[copy] == 0, expected.channel};
    data     = expected.undecoded ? 64'h0 : result_memory[expected.codeword * RESULT_BEATS + result_beat[copy]];
    if (data_out_tag != tag || data_out_data != data) begin
      if (result_errors[copy] == 0)
        $display("copy %0d beat %0d: tag %h data %h, expected tag %h data %h", copy, result_beat[copy],
                 data_out_tag, data_out_data, tag, data);
      result_errors[copy]++;
    end
    if (result_beat[copy] == 0)
      decoded_fail_mark[copy] = 1'b0;
    decoded_word[copy][64 * result_beat[copy] +: 64] = data_out_data;
    decoded_fail_mark[copy] |= data_out_tag[6];
    result_beat[copy]++;
    if (result_beat[copy] == RESULT_BEATS) begin
      if (result_errors[copy] != 0)
        fail($sformatf("copy %0d codeword %0d: %0d of 256 result beats differ", copy, expected.codeword,
                       result_errors[copy]));

      // Every result without the fail mark must be a codeword. +flip_decoded_bit=N flips bit N of the
      // word first, so that the check can be seen to fail.
      if (!decoded_fail_mark[copy]) begin
        if (flip_decoded_bit >= 0)
          decoded_word[copy][flip_decoded_bit] = ~decoded_word[copy][flip_decoded_bit];
        check_subcodes(decoded_word[copy], $sformatf("copy %0d codeword %0d", copy, expected.codeword));
      end
      void'(result_queue[copy].pop_front());
      result_beat[copy]       = 0;
      result_errors[copy]     = 0;
      result_last_cycle[copy] = cycle;
      results_done[copy]++;
      if (!expected.undecoded)
        decoded_set[copy][expected.codeword] = 1'b1;
      ended_queue[copy].push_back(expected);
      busy_must[copy]         = 1'b0;
    end
  endfunction

  always @(negedge clk)
    if (monitors_on) begin
      seen_t seen;

      // LLR chain: channels 8 to 15 pass both copies
      if (llr_in_valid) begin
        if (llr_in_tag[3])
          llr_expect.push_back('{cycle, core_maybe(cycle), {1'b0, llr_in_tag}, llr_in_data});
        else begin
          last_own_cycle[llr_in_tag[2]] = cycle;
          if (llr_in_tag[4]) begin
            first_count[llr_in_tag[2]]++;
            first_cycle[llr_in_tag[2]] = cycle;
          end
        end
      end
      while (llr_expect.size() != 0 && llr_expect[0].cycle + PAIR_LATENCY < cycle) begin
        seen = llr_expect.pop_front();
        if (!seen.maybe)
          fail($sformatf("LLR beat of cycle %0d, tag %h, not passed on", seen.cycle, seen.tag));
      end
      if (llr_out_valid) begin
        if (llr_expect.size() == 0 || llr_expect[0].cycle + PAIR_LATENCY != cycle)
          fail($sformatf("unexpected LLR beat at llr_out, tag %h", llr_out_tag));
        else begin
          seen = llr_expect.pop_front();
          if ({1'b0, llr_out_tag} != seen.tag || llr_out_data != seen.data)
            fail($sformatf("LLR beat of cycle %0d changed", seen.cycle));
          llr_passed++;
        end
      end

      // data chain: every beat from the west passes both copies, others are results
      if (data_in_valid)
        data_expect.push_back('{cycle, core_maybe(cycle), data_in_tag, {64'h0, data_in_data}});
      while (data_expect.size() != 0 && data_expect[0].cycle + PAIR_LATENCY < cycle) begin
        seen = data_expect.pop_front();
        if (!seen.maybe)
          fail($sformatf("data beat of cycle %0d, tag %h, not passed on", seen.cycle, seen.tag));
      end
      if (data_out_valid) begin
        if (data_expect.size() != 0 && data_expect[0].cycle + PAIR_LATENCY == cycle) begin
          seen = data_expect.pop_front();
          if (data_out_tag != seen.tag || data_out_data != seen.data[63:0])
            fail($sformatf("data beat of cycle %0d changed", seen.cycle));
          data_passed++;
        end
        else
          check_result_beat();
      end
    end

  // ==========================================================================
  // Status and AXI4-Lite monitors
  // ==========================================================================

  always @(negedge clk)
    if ((monitors_on || axi_started) && !cycle[0]) begin
      for (int p = 0; p < 2; p++) begin
        if (busy_must[p] && busy[p] !== 1'b1)
          fail($sformatf("status%0d_busy is 0 while the copy holds a codeword", p));
        if (axi_started && !control_model[p][8] && irq[p] !== 1'b0)
          fail($sformatf("status%0d_irq is 1 with irq_enable 0", p));
        if (!axi_protocol_off) begin
          if (awready[p] !== wready[p])
            fail($sformatf("s%0d: awready and wready differ", p));
          if (awready[p] && !(awvalid[p] && wvalid[p]))
            fail($sformatf("s%0d: awready without both valids", p));
          if (awready[p] && (bvalid[p] || writes_open[p] != 0))
            fail($sformatf("s%0d: write accepted while a response is pending", p));
          if (bvalid[p] && writes_open[p] == 0)
            fail($sformatf("s%0d: write response without a write", p));
          if (rvalid[p] && reads_open[p] == 0)
            fail($sformatf("s%0d: read response without a read", p));
          if ((bvalid[p] && bresp[p] != 2'b00) || (rvalid[p] && rresp[p] != 2'b00))
            fail($sformatf("s%0d: response not OKAY", p));
          writes_open[p] = writes_open[p] + int'(awvalid[p] && awready[p]) - int'(bvalid[p] && bready[p]);
          reads_open[p]  = reads_open[p] + int'(arvalid[p] && arready[p]) - int'(rvalid[p] && rready[p]);
          if (reads_open[p] > 1)
            fail($sformatf("s%0d: second read accepted", p));
        end
        else begin
          writes_open[p] = 0;
          reads_open[p]  = 0;
        end
      end
    end

  // First axi_clk cycle with each status_irq at 1 while it is watched, and the last at all, for the sweeps
  always @(negedge clk)
    if (!cycle[0])
      for (int p = 0; p < 2; p++)
        if (irq[p] === 1'b1) begin
          if (irq_watch[p] && irq_first[p] < 0)
            irq_first[p] = cycle;
          irq_last[p] = cycle;
        end

  // ==========================================================================
  // AXI4-Lite masters
  // ==========================================================================

  function automatic void model_write(input int p, input logic [11:0] address, input logic [31:0] value,
                                      input logic [3:0] strobe);
    if (address[11:2] != ADDR_CONTROL[11:2])
      return;
    if (strobe[0])
      control_model[p][5:0] = value[5:0];
    if (strobe[1])
      control_model[p][8] = value[8];
  endfunction

  task automatic axi_write(input int p, input logic [11:0] address, input logic [31:0] value,
                           input logic [3:0] strobe = 4'hF);
    int waited;
    while (axi_lock[p])
      axi_tick();
    axi_lock[p] = 1'b1;
    axi_tick();
    awvalid[p] = 1'b1;
    awaddr[p]  = address;
    wvalid[p]  = 1'b1;
    wdata[p]   = value;
    wstrb[p]   = strobe;
    waited     = 0;
    do begin
      axi_tick();
      waited++;
    end while (!now.awready[p] && waited < AXI_WAIT);
    awvalid[p] = 1'b0;
    wvalid[p]  = 1'b0;
    if (!now.awready[p])
      fail($sformatf("s%0d: write to %h not accepted", p, address));
    else begin
      model_write(p, address, value, strobe);
      waited = 0;
      do begin
        axi_tick();
        waited++;
      end while (!now.bvalid[p] && waited < AXI_WAIT);
      if (!now.bvalid[p])
        fail($sformatf("s%0d: write to %h got no response", p, address));
    end
    axi_lock[p] = 1'b0;
  endtask

  task automatic axi_read(input int p, input logic [11:0] address, output logic [31:0] value);
    int waited;
    value = '0;
    while (axi_lock[p])
      axi_tick();
    axi_lock[p] = 1'b1;
    axi_tick();
    arvalid[p] = 1'b1;
    araddr[p]  = address;
    waited     = 0;
    do begin
      axi_tick();
      waited++;
    end while (!now.arready[p] && waited < AXI_WAIT);
    arvalid[p] = 1'b0;
    if (!now.arready[p])
      fail($sformatf("s%0d: read of %h not accepted", p, address));
    else begin
      waited = 0;
      do begin
        axi_tick();
        waited++;
      end while (!now.rvalid[p] && waited < AXI_WAIT);
      if (!now.rvalid[p])
        fail($sformatf("s%0d: read of %h got no response", p, address));
      value = now.rdata[p];
    end
    axi_lock[p] = 1'b0;
  endtask

  task automatic axi_expect(input int p, input logic [11:0] address, input logic [31:0] expected,
                            input string what, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    axi_read(p, address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("s%0d %s: register %h reads %h, expected %h (mask %h)", p, what, address, value, expected,
                     mask));
  endtask

  // ==========================================================================
  // Codewords and register checks
  // ==========================================================================

  // An undecoded codeword reports 0 iterations and PERF values of 0, and raises done without failed.
  task automatic check_ended(input int p, input result_t ended);
    logic [31:0] value;
    logic [31:0] events;
    int          polls;
    int          n;
    n     = ended.codeword;
    polls = 0;
    do begin
      axi_read(p, ADDR_EVENTS, value);
      polls++;
    end while (!value[0] && polls < EVENT_POLLS);
    if (!value[0])
      fail($sformatf("s%0d: EVENTS.done not set after codeword %0d", p, n));
    events = EVENT_DONE | ((ended.fail && !ended.undecoded) ? EVENT_FAILED : 32'h0) | sticky_model[p];
    if ((value & events_mask[p]) != (events & events_mask[p]))
      fail($sformatf("s%0d codeword %0d: EVENTS reads %h, expected %h", p, n, value, events));
    count_ended[p]++;
    if (!ended.fail)
      count_success[p]++;
    if (ended.undecoded) begin
      axi_expect(p, ADDR_RESULT,    {12'h0, ended.channel, 6'h0, 1'b1, 1'b0, 8'h0}, "RESULT, undecoded");
      axi_expect(p, ADDR_PERF_ITER, 32'h0, "PERF_ITER, undecoded");
      axi_expect(p, ADDR_PERF_TURN, 32'h0, "PERF_TURN, undecoded");
    end
    else begin
      axi_expect(p, ADDR_RESULT, {12'h0, ended.channel, 6'h0, 1'b0, !ended.fail, 2'h0, 6'(summary[n][95:88])},
                 "RESULT");
      axi_expect(p, ADDR_PERF_ITER, 32'(summary[n][63:48]), "PERF_ITER");
      axi_expect(p, ADDR_PERF_TURN, {summary[n][47:32], 10'h0, 6'(summary[n][71:64])}, "PERF_TURN");
    end
    axi_expect(p, ADDR_COUNT,  {16'(count_success[p]), 16'(count_ended[p])}, "COUNT");
    axi_expect(p, ADDR_STATUS, 32'h2, "STATUS.result_valid", 32'hFFFF_FFFE);
    axi_write(p, ADDR_EVENTS, EVENT_DONE | EVENT_FAILED);
    axi_expect(p, ADDR_EVENTS, 32'h0, "EVENTS after clearing done and failed", events_mask[p] & ~EVENT_STICKY);
    decoded_checked[p]++;
  endtask

  task automatic register_checker(input int p);
    result_t ended;
    forever begin
      wait (ended_queue[p].size() != 0);
      ended           = ended_queue[p].pop_front();
      checker_busy[p] = 1'b1;
      if (auto_check)
        check_ended(p, ended);
      checker_busy[p] = 1'b0;
    end
  endtask

  // status_busy of copy p must be 1 from the third axi_clk edge after its first beat reaches the copy, which
  // for copy 1 is 3 edges after the pair's input.
  task automatic expect_busy(input int p, input int earlier_firsts);
    longint target;
    wait (first_count[p] > earlier_firsts);
    target = first_cycle[p] + 3 * p + 1;
    target = target + (target % 2) + 6;
    do
      clk_tick();
    while (now.edge_number < target);
    if (now.status_busy[p] !== 1'b1)
      fail($sformatf("status%0d_busy not 1 three axi_clk edges after a first beat", p));
    if (result_queue[p].size() != 0)
      busy_must[p] = 1'b1;
  endtask

  // Cap and expected result of codeword n for copy p; the caller queues the beats.
  task automatic expect_codeword(input int p, input int n, input logic [1:0] channel);
    int earlier_firsts;
    if (control_model[p][5:0] != summary[n][101:96])
      axi_write(p, ADDR_CONTROL, (control_model[p] & ~32'h3F) | 32'(summary[n][101:96]));
    earlier_firsts = first_count[p];
    result_queue[p].push_back('{n, {1'b0, 1'(p), channel}, summary[n][87:80] == 0, 1'b0});
    fork
      expect_busy(p, earlier_firsts);
    join_none
  endtask

  // Codeword n for copy p, on a channel of that copy.
  task automatic send(input int p, input int n, input logic [1:0] channel);
    if (n < 0)
      return;
    expect_codeword(p, n, channel);
    for (int beat = 0; beat < LLR_BEATS; beat++)
      llr_queue[p].push_back('{1'b1, {beat == LLR_BEATS - 1, beat == 0, 1'b0, 1'(p), channel},
                               llr_memory[n * LLR_BEATS + beat]});
  endtask

  task automatic wait_idle(input int p);
    int waited;
    wait (result_queue[p].size() == 0 && llr_queue[p].size() == 0);
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (now.status_busy[p] !== 1'b0 && waited < 8);
    if (now.status_busy[p] !== 1'b0)
      fail($sformatf("status%0d_busy stays 1 after the last result beat", p));
  endtask

  task automatic wait_checked();
    wait (ended_queue[0].size() == 0 && ended_queue[1].size() == 0 && !checker_busy[0] && !checker_busy[1]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both ports share the resets; the windows are those of the block's interface specification, counted
  // from the first clk or axi_clk edge after a port change.
  task automatic reset_pulse(input bit core, input bit axi, input int cycles);
    longint asserted;
    longint asserted_axi;
    longint released;
    longint released_axi;
    released = -1;
    if (axi) begin
      wait (!axi_lock[0] && !axi_lock[1]);
      axi_lock[0] = 1'b1;
      axi_lock[1] = 1'b1;
    end
    @(posedge clk);
    #(period_ns / 4);
    asserted     = cycle;
    asserted_axi = axi_cycle;
    if (core) begin
      rst_n            = 1'b0;
      core_maybe_from  = asserted - 3;
      core_maybe_until = NEVER;

      // Beats still in the western copy's stages are lost in the eastern one.
      foreach (llr_expect[i])
        if (llr_expect[i].cycle >= core_maybe_from)
          llr_expect[i].maybe = 1'b1;
      foreach (data_expect[i])
        if (data_expect[i].cycle >= core_maybe_from)
          data_expect[i].maybe = 1'b1;
      for (int p = 0; p < 2; p++) begin
        result_queue[p].delete();
        result_beat[p]   = 0;
        result_errors[p] = 0;
        llr_queue[p].delete();
        busy_must[p]     = 1'b0;
      end
    end
    if (axi) begin
      axi_rst_n        = 1'b0;
      axi_protocol_off = 1'b1;
      busy_must[0]     = 1'b0;
      busy_must[1]     = 1'b0;
    end

    forever begin
      clk_tick();
      if (core && now.edge_number >= asserted + 3 && (released < 0 || now.edge_number <= released + 4))
        if (now.llr_out_valid || now.data_out_valid)
          fail("chain output valid while the cores are in reset");
      if (!now.edge_number[0] && now.axi_edge >= asserted_axi + 3 &&
          (released < 0 || now.axi_edge <= released_axi + 1))
        for (int p = 0; p < 2; p++) begin
          if (now.status_busy[p] !== 1'b1)
            fail($sformatf("status%0d_busy 0 in reset", p));
          if (axi && (now.awready[p] || now.arready[p] || now.bvalid[p] || now.rvalid[p] || now.status_irq[p]))
            fail($sformatf("s%0d: ready, response or irq while the AXI domain is in reset", p));
        end
      if (released < 0 && now.edge_number == asserted + cycles - 1) begin
        released     = cycle;
        released_axi = axi_cycle;
        if (core) begin
          rst_n            = 1'b1;
          core_maybe_until = released + 1;
          llr_hold_until   = released + 1;
        end
        if (axi) begin
          axi_rst_n        = 1'b1;
          control_model[0] = CONTROL_RESET;
          control_model[1] = CONTROL_RESET;
          count_ended      = '{0, 0};
          count_success    = '{0, 0};
          sticky_model     = '{32'h0, 32'h0};
        end
      end
      if (released >= 0 && now.edge_number >= released + 4)
        break;
    end

    if (axi) begin
      axi_protocol_off = 1'b0;
      axi_lock[0]      = 1'b0;
      axi_lock[1]      = 1'b0;
    end
  endtask

  task automatic idle_inputs();
    llr_in_valid   = 1'b0;
    llr_in_tag     = '0;
    llr_in_data    = '0;
    data_in_valid  = 1'b0;
    data_in_tag    = '0;
    data_in_data   = '0;
    scan_en        = 1'b0;
    test_mode      = 1'b0;
    scan_in        = '0;
    for (int p = 0; p < 2; p++) begin
      awvalid[p] = 1'b0;
      awaddr[p]  = '0;
      wvalid[p]  = 1'b0;
      wdata[p]   = '0;
      wstrb[p]   = '0;
      bready[p]  = 1'b1;
      arvalid[p] = 1'b0;
      araddr[p]  = '0;
      rready[p]  = 1'b1;
    end
  endtask

  task automatic initial_reset();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    idle_inputs();
    repeat (CORE_RESET_MIN + 1) @(posedge clk);
    #(period_ns / 4);
    rst_n            = 1'b1;
    axi_rst_n        = 1'b1;
    core_maybe_from  = 0;
    core_maybe_until = cycle + 1;
    monitors_on      = 1'b1;
    axi_started      = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns / 4);
    axi_protocol_off = 1'b0;
    repeat (8) axi_tick();
    for (int p = 0; p < 2; p++)
      if (now.status_busy[p] !== 1'b0)
        fail($sformatf("status%0d_busy not 0 after reset", p));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Both copies decode their own channels back to back while channels 8 to 15 pass through.
  task automatic test_workload();
    llr_other_percent  = 20;
    data_other_percent = 20;
    initial_reset();
    for (int i = 0; i < 2; i++) begin
      fork
        begin
          wait_idle(0);
          send(0, find_codeword(CASE_CLEAN, 2 * i), 2'(i + 1));
        end
        begin
          wait_idle(1);
          send(1, find_codeword(CASE_CLEAN, 2 * i + 1), 2'(3 - i));
        end
      join
    end
    wait_idle(0);
    wait_idle(1);
    wait_checked();
    if (decoded_checked[0] != 2 || decoded_checked[1] != 2)
      fail($sformatf("codewords checked: %0d and %0d of 2", decoded_checked[0], decoded_checked[1]));
  endtask

  // An AXI-only reset while both copies decode: both finish with their latched caps, and both register
  // files record the codewords that end after the reset. Copy 0 then decodes its other capped codeword while
  // copy 1 still runs its slow one.
  task automatic test_reset_axi();
    llr_other_percent  = 30;
    data_other_percent = 30;
    initial_reset();
    send(0, find_codeword(CASE_FAIL, 0), 2'd0);
    send(1, find_codeword(CASE_HARD, 0), 2'd2);
    wait (llr_queue[0].size() == 0 && llr_queue[1].size() == 0);
    repeat (1500) @(posedge clk);
    reset_pulse(1'b0, 1'b1, AXI_RESET_MIN);
    for (int p = 0; p < 2; p++) begin
      axi_expect(p, ADDR_ID,      ID_VALUE,      "ID after an AXI reset");
      axi_expect(p, ADDR_CONTROL, CONTROL_RESET, "CONTROL after an AXI reset");
      axi_expect(p, ADDR_COUNT,   32'h0,         "COUNT after an AXI reset");
      axi_expect(p, ADDR_STATUS,  32'h1,         "STATUS after an AXI reset while decoding");
    end
    wait_idle(0);
    send(0, find_codeword(CASE_FAIL, 1), 2'd3);
    wait_idle(0);
    wait_idle(1);
    wait_checked();
    if (decoded_checked[0] != 2 || decoded_checked[1] != 1)
      fail($sformatf("codewords checked: %0d and %0d of 2 and 1", decoded_checked[0], decoded_checked[1]));
  endtask

  task automatic expect_result_copies(input int p, input logic [31:0] result, input logic [31:0] iteration,
                                      input logic [31:0] turnaround, input string step);
    axi_expect(p, ADDR_RESULT,    result,     $sformatf("RESULT of copy %0d %s", p, step));
    axi_expect(p, ADDR_PERF_ITER, iteration,  $sformatf("PERF_ITER of copy %0d %s", p, step));
    axi_expect(p, ADDR_PERF_TURN, turnaround, $sformatf("PERF_TURN of copy %0d %s", p, step));
  endtask

  // Takes both AXI ports and asserts the AXI reset, with the core reset when core is set, and after
  // AXI_RESET_MIN clk cycles, when the synchronizers hold their reset, sets test_mode to the given value. The
  // caller releases the resets and the ports.
  task automatic hold_resets_for_mode(input logic mode, input bit core);
    wait (!axi_lock[0] && !axi_lock[1]);
    axi_lock[0] = 1'b1;
    axi_lock[1] = 1'b1;
    axi_tick();
    if (core)
      rst_n = 1'b0;
    axi_rst_n        = 1'b0;
    axi_protocol_off = 1'b1;
    busy_must        = '{1'b0, 1'b0};
    repeat (AXI_RESET_MIN)
      clk_tick();
    test_mode = mode;
  endtask

  task automatic release_axi_reset();
    axi_rst_n     = 1'b1;
    control_model = '{CONTROL_RESET, CONTROL_RESET};
    count_ended   = '{0, 0};
    count_success = '{0, 0};
    sticky_model  = '{32'h0, 32'h0};
  endtask

  // In test mode the RESULT and PERF copies load their core's result registers at every axi_clk edge, so an
  // AXI reset alone leaves them at the core's values, and a core reset clears them. Copy 0 ended func mode
  // with codeword last0 on channel channel0 and copy 1 with last1 on channel1. No codeword is decoded in test
  // mode, whose decoded words the interface does not define.
  task automatic test_mode_phase(input int last0, input logic [1:0] channel0, input int last1,
                                 input logic [1:0] channel1);
    logic [31:0] result [2];
    logic [31:0] iteration [2];
    logic [31:0] turnaround [2];

    result[0]     = result_word(0, last0, channel0);
    result[1]     = result_word(1, last1, channel1);
    iteration[0]  = 32'(summary[last0][63:48]);
    iteration[1]  = 32'(summary[last1][63:48]);
    turnaround[0] = perf_turn_word(last0);
    turnaround[1] = perf_turn_word(last1);
    for (int p = 0; p < 2; p++)
      expect_result_copies(p, result[p], iteration[p], turnaround[p], "in func mode before test mode");

    // AXI reset alone, test_mode set while it is held
    llr_other_percent  = 0;
    data_other_percent = 0;
    repeat (2 * PAIR_LATENCY)
      clk_tick();
    hold_resets_for_mode(1'b1, 1'b0);
    repeat (2)
      clk_tick();
    release_axi_reset();
    expect_idle("in test mode after an AXI reset alone");
    axi_protocol_off = 1'b0;
    axi_lock         = '{1'b0, 1'b0};
    for (int p = 0; p < 2; p++)
      expect_result_copies(p, result[p], iteration[p], turnaround[p], "in test mode after an AXI reset alone");

    // core reset alone
    axi_tick();
    rst_n = 1'b0;
    repeat (CORE_RESET_MIN)
      clk_tick();
    rst_n = 1'b1;
    expect_idle("in test mode after a core reset alone");
    for (int p = 0; p < 2; p++) begin
      expect_result_copies(p, 32'h0, 32'h0, 32'h0, "in test mode after a core reset alone");
      axi_expect(p, ADDR_COUNT, {16'(count_success[p]), 16'(count_ended[p])},
                 $sformatf("COUNT of copy %0d in test mode after a core reset alone", p));
    end

    // both resets
    hold_resets_for_mode(1'b1, 1'b1);
    repeat (2)
      clk_tick();
    rst_n = 1'b1;
    release_axi_reset();
    expect_idle("in test mode after both resets");
    axi_protocol_off = 1'b0;
    axi_lock         = '{1'b0, 1'b0};
    for (int p = 0; p < 2; p++) begin
      axi_expect(p, ADDR_ID, ID_VALUE, $sformatf("ID of copy %0d in test mode after both resets", p));
      expect_result_copies(p, 32'h0, 32'h0, 32'h0, "in test mode after both resets");
    end

    // back to func mode
    hold_resets_for_mode(1'b0, 1'b1);
    axi_lock = '{1'b0, 1'b0};
    reset_pulse(1'b1, 1'b1, CORE_RESET_MIN + 1);
    expect_idle("after the return to func mode");
  endtask

  // A core reset while both copies decode, then new codewords from the first cycle after it: a slow one on copy
  // 0, and on copy 1 both capped ones, whose cap is written while the cut codeword runs on its latched cap.
  // Copy 1's cap is rewritten after the first beat of its second capped codeword, which must keep the latched
  // cap. Then the test mode phase, in which both copies' RESULT and PERF follow their core's result registers.
  task automatic test_reset_core();
    int hard;
    int capped;
    int n;
    int earlier_firsts;
    llr_other_percent  = 30;
    data_other_percent = 30;
    hard   = find_codeword(CASE_HARD, 0);
    capped = find_codeword(CASE_FAIL, 0);
    n      = find_codeword(CASE_FAIL, 1);
    initial_reset();
    send(0, find_codeword(CASE_CLEAN, 0), 2'd3);
    send(1, find_codeword(CASE_CLEAN, 1), 2'd1);
    wait (llr_queue[0].size() == 0 && llr_queue[1].size() == 0);
    axi_write(1, ADDR_CONTROL, 32'(summary[capped][101:96]));
    repeat (300) @(posedge clk);
    fork
      reset_pulse(1'b1, 1'b0, CORE_RESET_MIN);
      begin
        wait (rst_n == 1'b0);
        wait (rst_n == 1'b1);
        send(0, hard, 2'd1);
        send(1, capped, 2'd0);
      end
    join
    wait_idle(1);
    earlier_firsts = first_count[1];
    send(1, n, 2'd2);
    wait (first_count[1] > earlier_firsts);
    @(posedge clk);
    axi_write(1, ADDR_CONTROL, 32'h0000_0010);
    wait_idle(0);
    wait_idle(1);
    wait_checked();
    if (decoded_checked[0] != 1 || decoded_checked[1] != 2)
      fail($sformatf("codewords checked: %0d and %0d of 1 and 2", decoded_checked[0], decoded_checked[1]));
    test_mode_phase(hard, 2'd1, n, 2'd2);
  endtask

  // The slowest codeword on both copies at once, then on each copy the codewords whose words depend on lane
  // 13's last test pattern and on lane 9 taking a superseded best as competitor. With reset_axi and
  // reset_core, each copy decodes every slow and capped codeword, as the block's testbench does.
  task automatic test_noise();
    llr_other_percent  = 20;
    data_other_percent = 20;
    initial_reset();
    fork
      begin
        send(0, find_codeword(CASE_HARD, 1), 2'd3);
        wait_idle(0);
        send(0, find_codeword(CASE_LAST_PATTERN, 0), 2'd2);
        wait_idle(0);
        send(0, find_codeword(CASE_OLD_BEST, 0), 2'd1);
        wait_idle(0);
      end
      begin
        send(1, find_codeword(CASE_HARD, 1), 2'd0);
        wait_idle(1);
        send(1, find_codeword(CASE_LAST_PATTERN, 0), 2'd1);
        wait_idle(1);
        send(1, find_codeword(CASE_OLD_BEST, 0), 2'd2);
        wait_idle(1);
      end
    join
    wait_checked();
    if (decoded_checked[0] != 3 || decoded_checked[1] != 3)
      fail($sformatf("codewords checked: %0d and %0d of 3", decoded_checked[0], decoded_checked[1]));
  endtask

  // All-zero LLRs, a located bit outside the list, LLRs of -8, a cap that ends decoding after a clean normal
  // iteration and a cap of 0, on both copies in different orders.
  task automatic test_special();
    int order [5];
    llr_other_percent  = 15;
    data_other_percent = 15;
    order = '{CASE_ZERO, CASE_UNLISTED, CASE_MINUS8, CASE_CAP_CLEAN, CASE_CAP_ZERO};
    initial_reset();
    fork
      for (int i = 0; i < 5; i++) begin
        wait_idle(0);
        send(0, find_codeword(order[i], 0), 2'(i));
      end
      for (int i = 0; i < 5; i++) begin
        wait_idle(1);
        send(1, find_codeword(order[4 - i], 0), 2'(3 - i));
      end
    join
    wait_idle(0);
    wait_idle(1);
    wait_checked();
    if (decoded_checked[0] != 5 || decoded_checked[1] != 5)
      fail($sformatf("codewords checked: %0d and %0d of 5", decoded_checked[0], decoded_checked[1]));
  endtask

  // ==========================================================================
  // Chain test
  // ==========================================================================

  // Both copies unload at once onto a data chain that is full for long stretches, so the eastern copy's
  // result beats wait behind the western copy's and behind beats from the west.
  task automatic test_chain();
    longint started;
    longint ended;
    initial_reset();
    llr_other_percent  = 100;
    data_other_percent = 100;
    repeat (200) @(posedge clk);
    llr_other_percent  = 70;
    data_other_percent = 40;
    for (int i = 0; i < 2; i++) begin
      send(0, find_codeword(CASE_CLEAN, 2 * i), 2'(i));
      send(1, find_codeword(CASE_CLEAN, 2 * i), 2'(2 + i));
      wait (result_beat[0] != 0 || result_beat[1] != 0);
      started = cycle;
      while (result_queue[0].size() != 0 || result_queue[1].size() != 0) begin
        data_other_percent = 100;
        repeat (300) @(posedge clk);
        data_other_percent = (i == 0) ? 50 : 20;
        repeat (200) @(posedge clk);
      end
      data_other_percent = 30;
      ended              = (result_last_cycle[0] > result_last_cycle[1]) ? result_last_cycle[0] : result_last_cycle[1];
      $display("chain: round %0d, both copies' result beats over %0d cycles", i, ended - started);
      if (ended - started < 2 * RESULT_BEATS + 250)
        fail($sformatf("result beats of both copies took only %0d cycles", ended - started));
      wait_idle(0);
      wait_idle(1);
    end
    wait_checked();
    if (decoded_checked[0] != 2 || decoded_checked[1] != 2)
      fail($sformatf("codewords checked: %0d and %0d of 2", decoded_checked[0], decoded_checked[1]));
  endtask

  // ==========================================================================
  // Protocol test
  // ==========================================================================

  function automatic llr_slot_t own_beat(input int p, input int n, input int beat, input bit first, input bit last,
                                         input logic [1:0] channel);
    return '{1'b1, {last, first, 1'b0, 1'(p), channel}, llr_memory[n * LLR_BEATS + beat]};
  endfunction

  function automatic llr_slot_t gap_slot();
    return '{1'b0, 6'h0, 128'h0};
  endfunction

  function automatic result_t undecoded_result(input int p, input int n, input logic [1:0] channel);
    return '{n, {1'b0, 1'(p), channel}, 1'b1, 1'b1};
  endfunction

  task automatic expect_events(input int p, input logic [31:0] expected, input string what);
    repeat (8) axi_tick();
    axi_expect(p, ADDR_EVENTS, expected, what);
  endtask

  task automatic clear_events(input int p, input logic [31:0] bits);
    axi_write(p, ADDR_EVENTS, bits);
    axi_expect(p, ADDR_EVENTS, 32'h0, "EVENTS after clearing", bits);
  endtask

  task automatic wait_llr_sent(input int p);
    wait (llr_queue[p].size() == 0);
    repeat (4) @(posedge clk);
  endtask

  // A codeword of the given beats that ends undecoded, marked with a first beat when marked is set.
  task automatic send_malformed(input int p, input int n, input logic [1:0] channel, input int beats,
                                input int last_at, input bit marked);
    int earlier_firsts;
    earlier_firsts = first_count[p];
    for (int beat = 0; beat < beats; beat++)
      llr_queue[p].push_back(own_beat(p, n, beat, marked && beat == 0, beat == last_at, channel));
    if (marked) begin
      result_queue[p].push_back(undecoded_result(p, n, channel));
      fork
        expect_busy(p, earlier_firsts);
      join_none
    end
  endtask

  task automatic malformed_then_clear(input int p, input string what);
    wait_idle(p);
    wait (ended_queue[p].size() == 0 && !checker_busy[p]);
    expect_events(p, EVENT_MALFORMED, {"EVENTS after ", what});
    clear_events(p, EVENT_MALFORMED);
  endtask

  // Unmarked, short, single-beat and unterminated codewords, then beats for a copy that is loading,
  // decoding and unloading, while the other copy runs the same sequence.
  task automatic protocol_sequence(input int p);
    int clean_a;
    int clean_b;
    clean_a = find_codeword(CASE_CLEAN, 1 + p);
    clean_b = find_codeword(CASE_CLEAN, 4 - p);

    // unmarked beats while idle
    for (int beat = 1; beat < 17; beat++)
      llr_queue[p].push_back(own_beat(p, clean_a, beat, 1'b0, 1'b0, 2'(p + 1)));
    wait_llr_sent(p);
    expect_events(p, EVENT_MALFORMED, "EVENTS after unmarked beats");
    axi_expect(p, ADDR_COUNT,  32'h0, "COUNT after unmarked beats");
    axi_expect(p, ADDR_STATUS, 32'h0, "STATUS after unmarked beats");
    clear_events(p, EVENT_MALFORMED);

    // short, single beat, unterminated
    send_malformed(p, clean_a, 2'd1, 100, 99, 1'b1);
    malformed_then_clear(p, "a short codeword");
    send_malformed(p, clean_a, 2'd2, 1, 0, 1'b1);
    malformed_then_clear(p, "a single-beat codeword");
    send_malformed(p, clean_a, 2'd3, LLR_BEATS, -1, 1'b1);
    malformed_then_clear(p, "an unterminated codeword");

    // another channel of this copy and first marks while loading
    expect_codeword(p, clean_b, 2'(2 - p));
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      llr_queue[p].push_back(own_beat(p, clean_b, beat, beat == 0, beat == LLR_BEATS - 1, 2'(2 - p)));
      if (beat == 100)
        llr_queue[p].push_back(own_beat(p, clean_a, beat, 1'b0, 1'b0, 2'(3 - p)));
      if (beat == 200)
        llr_queue[p].push_back(own_beat(p, clean_a, 0, 1'b1, 1'b0, 2'(2 - p)));
      if (beat == 300)
        llr_queue[p].push_back(own_beat(p, clean_a, 0, 1'b1, 1'b1, 2'(1 + p)));
    end
    wait_llr_sent(p);
    expect_events(p, EVENT_OVERRUN, "EVENTS after beats for a loading copy");
    clear_events(p, EVENT_OVERRUN);

    // a whole codeword while decoding
    repeat (1000) @(posedge clk);
    for (int beat = 0; beat < LLR_BEATS; beat++)
      llr_queue[p].push_back(own_beat(p, clean_a, beat, beat == 0, beat == LLR_BEATS - 1, 2'(p)));
    wait_llr_sent(p);
    expect_events(p, EVENT_OVERRUN, "EVENTS after a codeword for a decoding copy");
    clear_events(p, EVENT_OVERRUN);

    // a beat while unloading
    wait (result_beat[p] > 0);
    llr_queue[p].push_back(own_beat(p, clean_a, 0, 1'b1, 1'b0, 2'(p)));
    wait_idle(p);
    wait (ended_queue[p].size() == 0 && !checker_busy[p]);
    expect_events(p, EVENT_OVERRUN, "EVENTS after a beat for an unloading copy");
    clear_events(p, EVENT_OVERRUN);

    // the dropped codeword, decoded over the previous one's memories
    send(p, clean_a, 2'(p));
    wait_idle(p);
    wait (ended_queue[p].size() == 0 && !checker_busy[p]);
    axi_expect(p, ADDR_EVENTS, 32'h0, "EVENTS at the end of the sequence");
  endtask

  // A gap of 1,023 empty cycles, holding a dropped beat, on copy p while copy 1 - p gets a gap of 1,024
  // cycles that ends its codeword. The long gap starts once copy p's beats are all sent, because the two
  // queues share the chain and only a lone queue keeps its gap exact.
  task automatic gap_pair(input int p);
    int     clean_b;
    int     q;
    longint last_accepted;
    q       = 1 - p;
    clean_b = find_codeword(CASE_CLEAN, 4 * p);
    expect_codeword(p, clean_b, 2'd0);
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      llr_queue[p].push_back(own_beat(p, clean_b, beat, beat == 0, beat == LLR_BEATS - 1, 2'd0));
      if (beat == 200)
        for (int gap = 0; gap < LOAD_GAP_LIMIT - 1; gap++)
          llr_queue[p].push_back(gap == 500 ? own_beat(p, clean_b, 7, 1'b0, 1'b0, 2'd3) : gap_slot());
    end
    wait_llr_sent(p);

    send_malformed(q, clean_b, 2'd1, 100, -1, 1'b1);
    for (int gap = 0; gap < LOAD_GAP_LIMIT; gap++)
      llr_queue[q].push_back(gap == 300 ? own_beat(q, clean_b, 5, 1'b1, 1'b0, 2'd1) : gap_slot());
    for (int beat = 100; beat < 110; beat++)
      llr_queue[q].push_back(own_beat(q, clean_b, beat, 1'b0, 1'b0, 2'd1));
    wait (llr_queue[q].size() <= 10 + LOAD_GAP_LIMIT);
    last_accepted = cycle;
    wait (result_beat[q] != 0);
    if (cycle - last_accepted < LOAD_GAP_LIMIT)
      fail($sformatf("copy %0d: timeout result started %0d cycles after the last beat", q, cycle - last_accepted));

    fork
      begin
        wait_idle(p);
        wait (ended_queue[p].size() == 0 && !checker_busy[p]);
        expect_events(p, EVENT_OVERRUN, "EVENTS after a gap of 1,023 cycles");
        clear_events(p, EVENT_OVERRUN);
      end
      begin
        wait_idle(q);
        wait (ended_queue[q].size() == 0 && !checker_busy[q]);
        expect_events(q, EVENT_TIMEOUT | EVENT_OVERRUN, "EVENTS after a gap of 1,024 cycles");
        clear_events(q, EVENT_TIMEOUT | EVENT_OVERRUN);
      end
    join
  endtask

  task automatic test_protocol();
    llr_other_percent  = 20;
    data_other_percent = 20;
    events_mask        = '{~EVENT_STICKY, ~EVENT_STICKY};
    initial_reset();
    fork
      protocol_sequence(0);
      protocol_sequence(1);
    join
    gap_pair(0);
    gap_pair(1);
    wait_checked();
    if (decoded_checked[0] != 7 || decoded_checked[1] != 7)
      fail($sformatf("codewords checked: %0d and %0d of 7", decoded_checked[0], decoded_checked[1]));
  endtask

  // ==========================================================================
  // AXI4-Lite test
  // ==========================================================================

  // Reset values, strobes, byte offsets, read-only and unmapped addresses, split and held transfers, and a
  // read and write together, on one copy while the other copy runs the same checks with its own values.
  task automatic axi_registers(input int p);
    logic [31:0] value;
    logic [31:0] read_value;
    longint      read_edge;
    longint      write_edge;
    int          waited;

    // reset values
    axi_expect(p, ADDR_ID,        ID_VALUE,      "ID");
    axi_expect(p, ADDR_CONTROL,   CONTROL_RESET, "CONTROL reset value");
    axi_expect(p, ADDR_STATUS,    32'h0,         "STATUS reset value");
    axi_expect(p, ADDR_EVENTS,    32'h0,         "EVENTS reset value");
    axi_expect(p, ADDR_COUNT,     32'h0,         "COUNT reset value");
    axi_expect(p, ADDR_RESULT,    32'h0,         "RESULT reset value");
    axi_expect(p, ADDR_PERF_ITER, 32'h0,         "PERF_ITER reset value");
    axi_expect(p, ADDR_PERF_TURN, 32'h0,         "PERF_TURN reset value");

    // read-write bits, strobes and address bits 1:0
    axi_write(p, ADDR_CONTROL, 32'hFFFF_FFFF);
    axi_expect(p, ADDR_CONTROL, 32'h0000_013F, "CONTROL after writing ones");
    axi_write(p, ADDR_CONTROL, 32'h0000_0005 + p, 4'h1);
    axi_expect(p, ADDR_CONTROL, 32'h0000_0105 + p, "CONTROL after a byte 0 write");
    axi_write(p, ADDR_CONTROL, 32'hFFFF_FE2A, 4'h2);
    axi_expect(p, ADDR_CONTROL, 32'h0000_0005 + p, "CONTROL after a byte 1 write");
    axi_write(p, ADDR_CONTROL, 32'hFFFF_FFFF, 4'hC);
    axi_write(p, ADDR_CONTROL, 32'hFFFF_FFFF, 4'h0);
    axi_expect(p, ADDR_CONTROL, 32'h0000_0005 + p, "CONTROL after writes with no strobe on its bits");
    axi_write(p, ADDR_CONTROL | 12'h3, 32'h0000_0112 + 32'(p << 5));
    axi_expect(p, ADDR_CONTROL | 12'h2, 32'h0000_0112 + 32'(p << 5), "CONTROL at byte offsets 2 and 3");
    axi_expect(p, ADDR_ID | 12'h1, ID_VALUE, "ID at byte offset 1");

    // read-only registers and unmapped addresses
    axi_write(p, ADDR_ID,        32'h0);
    axi_write(p, ADDR_STATUS,    32'hFFFF_FFFF);
    axi_write(p, ADDR_COUNT,     32'hFFFF_FFFF);
    axi_write(p, ADDR_RESULT,    32'hFFFF_FFFF);
    axi_write(p, ADDR_PERF_ITER, 32'hFFFF_FFFF);
    axi_write(p, ADDR_PERF_TURN, 32'hFFFF_FFFF);
    axi_expect(p, ADDR_ID,        ID_VALUE, "ID after a write");
    axi_expect(p, ADDR_STATUS,    32'h0,    "STATUS after a write");
    axi_expect(p, ADDR_COUNT,     32'h0,    "COUNT after a write");
    axi_expect(p, ADDR_RESULT,    32'h0,    "RESULT after a write");
    axi_expect(p, ADDR_PERF_ITER, 32'h0,    "PERF_ITER after a write");
    axi_expect(p, ADDR_PERF_TURN, 32'h0,    "PERF_TURN after a write");
    for (int i = 0; i < 7; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h024 : (i == 2) ? 12'h03C : (i == 3) ? 12'h104 :
                (i == 4) ? 12'h404 : (i == 5) ? 12'h80C : 12'hFFC;
      axi_write(p, address, 32'hFFFF_FFFF);
      axi_expect(p, address, 32'h0, $sformatf("unmapped address %h", address));
    end
    axi_expect(p, ADDR_CONTROL, 32'h0000_0112 + 32'(p << 5), "CONTROL after writes elsewhere");
    axi_expect(p, ADDR_EVENTS,  32'h0, "EVENTS after writes elsewhere");

    // write address without data, then data without address
    axi_lock[p] = 1'b1;
    axi_tick();
    awvalid[p] = 1'b1;
    awaddr[p]  = ADDR_CONTROL;
    wstrb[p]   = 4'hF;
    repeat (6) begin
      axi_tick();
      if (now.awready[p])
        fail($sformatf("s%0d: write address accepted without write data", p));
    end
    wvalid[p] = 1'b1;
    wdata[p]  = 32'h0000_0009 + p;
    axi_wait_ready(p, 1'b1);
    awvalid[p] = 1'b0;
    wvalid[p]  = 1'b0;
    model_write(p, ADDR_CONTROL, 32'h0000_0009 + p, 4'hF);
    axi_wait_response(p, 1'b1);
    wvalid[p] = 1'b1;
    wdata[p]  = 32'h0000_000A + p;
    repeat (6) begin
      axi_tick();
      if (now.awready[p])
        fail($sformatf("s%0d: write data accepted without write address", p));
    end
    awvalid[p] = 1'b1;
    axi_wait_ready(p, 1'b1);
    awvalid[p] = 1'b0;
    wvalid[p]  = 1'b0;
    model_write(p, ADDR_CONTROL, 32'h0000_000A + p, 4'hF);
    axi_wait_response(p, 1'b1);
    axi_lock[p] = 1'b0;
    axi_expect(p, ADDR_CONTROL, 32'h0000_000A + p, "CONTROL after split address and data");

    // a held write response blocks the next write
    axi_lock[p] = 1'b1;
    axi_tick();
    bready[p]  = 1'b0;
    awvalid[p] = 1'b1;
    wvalid[p]  = 1'b1;
    awaddr[p]  = ADDR_CONTROL;
    wdata[p]   = 32'h0000_000B + p;
    axi_wait_ready(p, 1'b1);
    model_write(p, ADDR_CONTROL, 32'h0000_000B + p, 4'hF);
    wdata[p] = 32'h0000_000C + p;
    repeat (8) begin
      axi_tick();
      if (now.awready[p])
        fail($sformatf("s%0d: write accepted while the previous response is held", p));
    end
    if (!now.bvalid[p])
      fail($sformatf("s%0d: write response not held without bready", p));
    bready[p] = 1'b1;
    axi_wait_ready(p, 1'b1);
    awvalid[p] = 1'b0;
    wvalid[p]  = 1'b0;
    model_write(p, ADDR_CONTROL, 32'h0000_000C + p, 4'hF);
    axi_wait_response(p, 1'b1);
    axi_lock[p] = 1'b0;
    axi_expect(p, ADDR_CONTROL, 32'h0000_000C + p, "CONTROL after a held write response");

    // a held read response blocks the next read
    axi_lock[p] = 1'b1;
    axi_tick();
    rready[p]  = 1'b0;
    arvalid[p] = 1'b1;
    araddr[p]  = ADDR_ID;
    axi_wait_ready(p, 1'b0);
    araddr[p] = ADDR_CONTROL;
    repeat (8) begin
      axi_tick();
      if (now.arready[p])
        fail($sformatf("s%0d: read accepted while the previous response is held", p));
    end
    if (!now.rvalid[p] || now.rdata[p] != ID_VALUE)
      fail($sformatf("s%0d: read response not held without rready", p));
    rready[p] = 1'b1;
    axi_wait_ready(p, 1'b0);
    arvalid[p] = 1'b0;
    axi_wait_response(p, 1'b0);
    if (now.rdata[p] != control_model[p])
      fail($sformatf("s%0d: read after a held response returned %h, expected %h", p, now.rdata[p],
                     control_model[p]));
    axi_lock[p] = 1'b0;

    // read and write of CONTROL presented together
    axi_lock[p] = 1'b1;
    axi_tick();
    arvalid[p] = 1'b1;
    araddr[p]  = ADDR_CONTROL;
    awvalid[p] = 1'b1;
    wvalid[p]  = 1'b1;
    awaddr[p]  = ADDR_CONTROL;
    wdata[p]   = 32'h0000_0110 + p;
    wstrb[p]   = 4'hF;
    read_edge  = -1;
    write_edge = -1;
    read_value = '0;
    waited     = 0;
    while ((read_edge < 0 || write_edge < 0 || read_value == '0) && waited < AXI_WAIT) begin
      axi_tick();
      waited++;
      if (read_edge >= 0 && now.rvalid[p])
        read_value = now.rdata[p];
      if (read_edge < 0 && now.arready[p]) begin
        read_edge  = now.axi_edge;
        arvalid[p] = 1'b0;
      end
      if (write_edge < 0 && now.awready[p]) begin
        write_edge = now.axi_edge;
        awvalid[p] = 1'b0;
        wvalid[p]  = 1'b0;
      end
    end
    if (read_edge < 0 || write_edge < 0)
      fail($sformatf("s%0d: read and write presented together not both accepted", p));
    else begin
      value = (read_edge <= write_edge) ? control_model[p] : 32'h0000_0110 + p;
      if (read_value != value)
        fail($sformatf("s%0d: read accepted at edge %0d with a write at %0d returned %h, expected %h", p,
                       read_edge, write_edge, read_value, value));
    end
    model_write(p, ADDR_CONTROL, 32'h0000_0110 + p, 4'hF);
    repeat (4) axi_tick();
    axi_lock[p] = 1'b0;
    axi_expect(p, ADDR_CONTROL, 32'h0000_0110 + p, "CONTROL after a read and write together");
  endtask

  task automatic axi_wait_ready(input int p, input bit write);
    int waited;
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!(write ? now.awready[p] : now.arready[p]) && waited < AXI_WAIT);
    if (!(write ? now.awready[p] : now.arready[p]))
      fail($sformatf("s%0d: %s not accepted", p, write ? "write" : "read"));
  endtask

  task automatic axi_wait_response(input int p, input bit write);
    int waited;
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!(write ? now.bvalid[p] : now.rvalid[p]) && waited < AXI_WAIT);
    if (!(write ? now.bvalid[p] : now.rvalid[p]))
      fail($sformatf("s%0d: %s got no response", p, write ? "write" : "read"));
  endtask

  // Sticky events, and status_irq and STATUS around a decode with irq_enable set.
  task automatic axi_events(input int p);
    int n;
    n = find_codeword(CASE_CLEAN, 2 + p);

    // write-one-to-clear, per bit and per strobe
    llr_queue[p].push_back(own_beat(p, n, 3, 1'b0, 1'b0, 2'd0));
    wait_llr_sent(p);
    expect_events(p, EVENT_MALFORMED, "EVENTS after an unmarked beat");
    axi_write(p, ADDR_EVENTS, 32'hFFFF_FFFB);
    axi_write(p, ADDR_EVENTS, 32'hFFFF_FFFF, 4'hE);
    axi_expect(p, ADDR_EVENTS, EVENT_MALFORMED, "EVENTS after writes that miss malformed");
    clear_events(p, EVENT_MALFORMED);
    axi_expect(p, ADDR_EVENTS, 32'h0, "EVENTS after clearing malformed");

    // busy and irq around a decode
    axi_write(p, ADDR_CONTROL, 32'h0000_0100 | 32'(summary[n][101:96]));
    send(p, n, 2'(3 - p));
    wait (busy_must[p]);
    axi_expect(p, ADDR_STATUS, 32'h1, "STATUS while decoding");
    axi_tick();
    if (now.status_irq[p] !== 1'b0)
      fail($sformatf("status%0d_irq 1 before done", p));
    wait_idle(p);
    axi_expect(p, ADDR_STATUS, 32'h2, "STATUS after decoding");
    axi_expect(p, ADDR_EVENTS, EVENT_DONE, "EVENTS after decoding");
    repeat (2) axi_tick();
    if (now.status_irq[p] !== 1'b1)
      fail($sformatf("status%0d_irq 0 with done and irq_enable", p));
    if (now.status_irq[1 - p] !== 1'b0)
      fail($sformatf("status%0d_irq follows the other copy", 1 - p));
    axi_write(p, ADDR_CONTROL, 32'(summary[n][101:96]));
    repeat (2) axi_tick();
    if (now.status_irq[p] !== 1'b0)
      fail($sformatf("status%0d_irq 1 after irq_enable cleared", p));
    axi_write(p, ADDR_CONTROL, 32'h0000_0100 | 32'(summary[n][101:96]));
    repeat (2) axi_tick();
    if (now.status_irq[p] !== 1'b1)
      fail($sformatf("status%0d_irq 0 after irq_enable set again", p));
    wait (ended_queue[p].size() == 0 && !checker_busy[p]);
    check_ended(p, '{n, {1'b0, 1'(p), 2'(3 - p)}, 1'b0, 1'b0});
    repeat (2) axi_tick();
    if (now.status_irq[p] !== 1'b0)
      fail($sformatf("status%0d_irq 1 after done cleared", p));
    axi_write(p, ADDR_CONTROL, 32'(summary[n][101:96]));
  endtask

  task automatic test_axi();
    llr_other_percent  = 10;
    data_other_percent = 10;
    initial_reset();
    fork
      axi_registers(0);
      begin
        repeat (40) axi_tick();
        axi_registers(1);
      end
    join
    for (int p = 0; p < 2; p++)
      axi_expect(p, ADDR_CONTROL, control_model[p], "CONTROL after both copies' checks");
    auto_check = 1'b0;
    axi_events(1);
    axi_expect(0, ADDR_EVENTS, 32'h0, "EVENTS of the copy that did not decode");
    axi_expect(0, ADDR_COUNT,  32'h0, "COUNT of the copy that did not decode");
    axi_events(0);
    auto_check = 1'b1;
    if (decoded_checked[0] != 1 || decoded_checked[1] != 1)
      fail($sformatf("codewords checked: %0d and %0d of 1", decoded_checked[0], decoded_checked[1]));
  endtask

  // ==========================================================================
  // Random starts, reset windows and sweeps
  // ==========================================================================

  // Output data registers are never reset, so a run from random flop contents shows them before the first
  // clock edge. A run that should start so and does not fails here.
  task automatic expect_random_start();
    #(period_ns / 4);
    if (llr_out_data == '0 && data_out_data == '0 && rdata[0] == '0 && rdata[1] == '0)
      fail("the run did not start from random register contents (+verilator+rand+reset+2 missing)");
  endtask

  // Completes a read held through an AXI reset on port p. It is sampled at edge 3 after the release, the
  // first out of reset, so its ready must come in the cycle after that edge and its response from edge 4.
  task automatic complete_held(input int p, input longint released, input bit hold_read);
    longint read_edge;
    bit     read_done;
    int     waited;
    do
      axi_tick();
    while (now.axi_edge < released + 2);

    // last cycle in reset
    if (now.status_irq[p] !== 1'b0 || now.status_busy[p] !== 1'b1 || now.bvalid[p] || now.rvalid[p])
      fail($sformatf("s%0d: status or a response valid wrong in the cycle an AXI reset ends", p));

    read_edge = -1;
    read_done = !hold_read;
    waited    = 0;
    forever begin
      if (read_edge >= 0 && !read_done && now.rvalid[p]) begin
        read_done = 1'b1;
        if (now.axi_edge != released + 4)
          fail($sformatf("s%0d: read held through an AXI reset answered before edge %0d, expected %0d", p,
                         now.axi_edge, released + 4));
        if (now.rdata[p] != ID_VALUE)
          fail($sformatf("s%0d: read held through an AXI reset returned %h", p, now.rdata[p]));
      end
      if ((now.rvalid[p] && read_edge < 0) || now.bvalid[p])
        fail($sformatf("s%0d: AXI response after an AXI reset without an accepted request", p));
      if (now.awready[p])
        fail($sformatf("s%0d: write ready after an AXI reset without a write request", p));
      if (read_edge < 0 && now.arready[p]) begin
        read_edge  = now.axi_edge;
        arvalid[p] = 1'b0;
        if (!hold_read || read_edge != released + 3)
          fail($sformatf("s%0d: read ready before edge %0d after an AXI reset released at edge %0d, expected %0d",
                         p, read_edge, released, released + 3));
      end
      if (read_done)
        break;
      if (waited == AXI_WAIT) begin
        fail($sformatf("s%0d: read held through an AXI reset did not complete after it", p));
        break;
      end
      axi_tick();
      waited++;
    end
    arvalid[p]   = 1'b0;
    held_done[p] = 1'b1;
  endtask

  // Asserts rst_n and/or axi_rst_n for the given numbers of clk cycles, a quarter period after a clk edge that
  // is (phase 0) or is not (phase 1) an axi_clk rising edge, or at once (phase -1), and checks both copies'
  // ports in the reset windows of the block's interface specification. Edge numbers are those of the first
  // clk or axi_clk edge after a port change. Options, as in the block's testbench: a read held through the AXI
  // reset on each port; open transfers on each port at the fall (a read response held by rready 0, withdrawn in
  // the cycle before edge 3, and a write first sampled at edge 2, which gets no ready), which get no response;
  // and a codeword for each copy from the first cycle after the core reset, or its first beat alone with
  // next_one_beat set.
  task automatic reset_window(input bit core, input bit axi, input int phase, input int core_cycles,
                              input int axi_cycles, input bit hold_read, input bit open_transfers,
                              input int next_codeword);
    longint asserted;
    longint asserted_axi;
    longint core_released;
    longint axi_released;
    longint edge_number;
    longint axi_edge;
    longint first_edge;
    int     earlier;
    core_released = -1;
    axi_released  = -1;
    axi_edge      = -1;
    if (axi) begin
      wait (!axi_lock[0] && !axi_lock[1]);
      axi_lock[0] = 1'b1;
      axi_lock[1] = 1'b1;
    end

    // read responses held open
    if (axi && open_transfers) begin
      for (int p = 0; p < 2; p++) begin
        axi_tick();
        rready[p]  = 1'b0;
        arvalid[p] = 1'b1;
        araddr[p]  = ADDR_ID;
        axi_wait_ready(p, 1'b0);
        arvalid[p] = 1'b0;
      end
      axi_tick();
      if (!now.rvalid[0] || !now.rvalid[1])
        fail("read responses not pending before the AXI reset");
    end

    // assertion
    if (phase >= 0)
      forever begin
        @(posedge clk);
        #(period_ns / 4);
        if (cycle[0] == (phase == 0))
          break;
      end
    asserted      = cycle;
    asserted_axi  = axi_cycle;
    last_asserted = asserted;
    if (core) begin
      rst_n            = 1'b0;
      core_maybe_from  = asserted - 3;
      core_maybe_until = NEVER;
      foreach (llr_expect[i])
        if (llr_expect[i].cycle >= core_maybe_from)
          llr_expect[i].maybe = 1'b1;
      foreach (data_expect[i])
        if (data_expect[i].cycle >= core_maybe_from)
          data_expect[i].maybe = 1'b1;
      for (int p = 0; p < 2; p++) begin
        llr_queue[p].delete();
        busy_must[p] = 1'b0;
      end

      // beats with first marks sampled while the cores are in reset, which neither copy may take
      if (next_codeword >= 0) begin
        llr_hold_until = asserted + 2;
        for (int p = 0; p < 2; p++)
          for (int beat = 0; beat < 2; beat++)
            llr_queue[p].push_back(own_beat(p, next_codeword, beat, beat == 0, 1'b0, 2'd0));
      end
    end
    if (axi) begin
      axi_rst_n        = 1'b0;
      axi_protocol_off = 1'b1;
      busy_must[0]     = 1'b0;
      busy_must[1]     = 1'b0;
      held_done[0]     = !hold_read;
      held_done[1]     = !hold_read;
    end

    forever begin
      clk_tick();
      edge_number = now.edge_number;

      // chains; result beats at data_out up to edge 3 still count, later ones are lost
      if (core && edge_number == asserted + 2)
        for (int p = 0; p < 2; p++) begin
          result_queue[p].delete();
          result_beat[p]   = 0;
          result_errors[p] = 0;
          busy_must[p]     = 1'b0;
        end
      if (core && edge_number >= asserted + 3 && (core_released < 0 || edge_number <= core_released + 4))
        if (now.llr_out_valid || now.data_out_valid)
          fail("chain output valid while the cores are in reset");

      // AXI ports
      if (!edge_number[0]) begin
        axi_edge = now.axi_edge;
        for (int p = 0; p < 2; p++) begin
          if (core && axi_edge >= asserted_axi + 3 && (core_released < 0 || edge_number <= core_released + 2) &&
              now.status_busy[p] !== 1'b1)
            fail($sformatf("status%0d_busy 0 during a core reset", p));
          if (axi && axi_edge >= asserted_axi + (axi_started ? 2 : 3) &&
              (axi_released < 0 || axi_edge <= axi_released + 1) &&
              (now.arready[p] || (now.awready[p] && !(open_transfers && axi_edge == asserted_axi + 2))))
            fail($sformatf("s%0d: AXI ready while the AXI domain is in reset", p));
          if (axi && axi_edge >= asserted_axi + 3 && (axi_released < 0 || axi_edge <= axi_released + 1)) begin
            if (now.bvalid[p] || now.rvalid[p])
              fail($sformatf("s%0d: AXI response valid while the AXI domain is in reset", p));
            if (now.status_busy[p] !== 1'b1)
              fail($sformatf("status%0d_busy 0 during an AXI reset", p));
            if (now.status_irq[p] !== 1'b0)
              fail($sformatf("status%0d_irq 1 during an AXI reset", p));
          end
          if (axi && open_transfers && axi_edge == asserted_axi) begin
            awvalid[p] = 1'b1;
            wvalid[p]  = 1'b1;
            awaddr[p]  = ADDR_CONTROL;
            wdata[p]   = 32'h0000_0105;
            wstrb[p]   = 4'hF;
          end
          if (axi && axi_edge == asserted_axi + 1) begin
            rready[p]  = !open_transfers;
            bready[p]  = 1'b1;
            arvalid[p] = hold_read;
            araddr[p]  = ADDR_ID;
          end
          if (axi && open_transfers && axi_edge == asserted_axi + 1)
            if (!now.rvalid[p] || now.rdata[p] != ID_VALUE)
              fail($sformatf("s%0d: read response dropped before the second edge after an AXI reset fell", p));
          if (axi && open_transfers && axi_edge == asserted_axi + 2) begin
            if (now.awready[p])
              fail($sformatf("s%0d: write sampled at the second edge after an AXI reset fell got a ready", p));
            if (now.rvalid[p] || now.bvalid[p])
              fail($sformatf("s%0d: AXI response valid in the cycle before the third edge after an AXI reset fell", p));
            awvalid[p] = 1'b0;
            wvalid[p]  = 1'b0;
          end
        end
        if (axi && axi_released >= 0 && axi_edge == axi_released + 1)
          axi_protocol_off = 1'b0;
      end

      // one copy's first beat in the first cycle after the core reset, the other's in the next
      if (core && next_codeword >= 0 && core_released >= 0 && edge_number == core_released + 3) begin
        first_edge = first_cycle[0] < first_cycle[1] ? first_cycle[0] : first_cycle[1];
        if (first_edge != core_reset_end || first_cycle[0] + first_cycle[1] != 2 * core_reset_end + 1)
          fail($sformatf("first beats sampled at edges %0d and %0d, expected %0d and the next", first_cycle[0],
                         first_cycle[1], core_reset_end));
      end

      // releases
      if (core && core_released < 0 && edge_number == asserted + core_cycles - 1) begin
        rst_n            = 1'b1;
        monitors_on      = 1'b1;
        core_released    = cycle;
        core_reset_end   = core_released + 2;
        core_maybe_until = core_released + 1;
        llr_hold_until   = core_released + 1;
        data_force_at    = core_released + 2;
        if (next_codeword >= 0)
          for (int p = 0; p < 2; p++)
            if (next_one_beat) begin
              earlier = first_count[p];
              result_queue[p].push_back(undecoded_result(p, next_codeword, 2'(p + 1)));
              llr_queue[p].push_back(own_beat(p, next_codeword, 0, 1'b1, 1'b1, 2'(p + 1)));
              fork
                expect_busy(p, earlier);
              join_none
            end
            else
              send(p, next_codeword, 2'(p + 1));
      end
      if (axi && axi_released < 0 && edge_number == asserted + axi_cycles - 1) begin
        axi_rst_n     = 1'b1;
        axi_released  = axi_cycle;
        axi_started   = 1'b1;
        control_model = '{CONTROL_RESET, CONTROL_RESET};
        count_ended   = '{0, 0};
        count_success = '{0, 0};
        sticky_model  = '{32'h0, 32'h0};
        if (open_transfers) begin
          rready[0] = 1'b1;
          rready[1] = 1'b1;
        end
        fork
          complete_held(0, axi_released, hold_read);
          complete_held(1, axi_released, hold_read);
        join_none
      end

      if ((!core || (core_released >= 0 && edge_number >= core_released + 4)) &&
          (!axi || (axi_released >= 0 && axi_edge >= axi_released + 1)))
        break;
    end

    if (axi) begin
      wait (held_done[0] && held_done[1]);
      axi_lock[0] = 1'b0;
      axi_lock[1] = 1'b0;
    end
  endtask

  task automatic expect_reset_values(input int p, input logic [31:0] status, input string when);
    axi_expect(p, ADDR_CONTROL,   control_model[p], {"CONTROL ", when});
    axi_expect(p, ADDR_EVENTS,    32'h0,            {"EVENTS ", when});
    axi_expect(p, ADDR_COUNT,     32'h0,            {"COUNT ", when});
    axi_expect(p, ADDR_RESULT,    32'h0,            {"RESULT ", when});
    axi_expect(p, ADDR_PERF_ITER, 32'h0,            {"PERF_ITER ", when});
    axi_expect(p, ADDR_PERF_TURN, 32'h0,            {"PERF_TURN ", when});
    axi_expect(p, ADDR_STATUS,    status,           {"STATUS ", when});
  endtask

  // Both copies' counts are taken from COUNT and their events cleared, after a core reset ended whatever a
  // random start had left running.
  task automatic take_counts();
    logic [31:0] value;
    for (int p = 0; p < 2; p++) begin
      axi_read(p, ADDR_COUNT, value);
      count_ended[p]   = int'(value[15:0]);
      count_success[p] = int'(value[31:16]);
      clear_events(p, 32'h1F);
    end
  endtask

  task automatic expect_idle(input string when);
    repeat (8)
      axi_tick();
    if (now.status_busy[0] !== 1'b0 || now.status_busy[1] !== 1'b0)
      fail($sformatf("status_busy not 0 for both copies %s", when));
  endtask

  function automatic logic [31:0] result_word(input int p, input int n, input logic [1:0] channel);
    return {12'h0, 1'b0, 1'(p), channel, 6'h0, 1'b0, summary[n][87:80] != 0, 2'h0, 6'(summary[n][95:88])};
  endfunction

  function automatic logic [31:0] perf_turn_word(input int n);
    return {summary[n][47:32], 10'h0, 6'(summary[n][71:64])};
  endfunction

  // Queues codeword n for copy p so that its first beat is sampled at the first edge of the given parity at
  // least 8 edges ahead, and returns that edge.
  task automatic send_at(input int p, input int n, input logic [1:0] channel, input int parity,
                         output longint first_edge);
    if (control_model[p][5:0] != summary[n][101:96])
      axi_write(p, ADDR_CONTROL, (control_model[p] & ~32'h3F) | 32'(summary[n][101:96]));
    if (llr_queue[0].size() != 0 || llr_queue[1].size() != 0)
      fail("bench cannot place a first beat behind queued beats");
    first_edge = cycle + 8;
    if (first_edge % 2 != parity)
      first_edge++;
    llr_hold_until = first_edge - 1;
    send(p, n, channel);
  endtask

  task automatic wait_for_edge(input longint target);
    while (cycle < target)
      clk_tick();
    if (cycle != target)
      fail($sformatf("sweep reached edge %0d after its target %0d", cycle, target));
  endtask

  // Edges from a codeword's first beat to the loading of its last result beat into the pair's last data
  // stage, for each copy with the data chain empty. Copy 0's beats take 3 more edges through copy 1. Copy 1's
  // codeword starts CALIBRATE_GAP edges after copy 0's, once copy 0's beats are all sent, and its result beats
  // follow copy 0's last one.
  task automatic calibrate_copy(input int p, input int n);
    longint first_edge;
    send_at(p, n, 2'd0, 0, first_edge);
    wait_idle(p);
    wait (ended_queue[p].size() == 0 && !checker_busy[p]);
    if (first_cycle[p] != first_edge)
      fail($sformatf("copy %0d: first beat sampled at edge %0d, sent for %0d", p, first_cycle[p], first_edge));
    end_offset[p] = result_last_cycle[p] - 1 - first_edge;
    $display("sweep: copy %0d's last result beat of codeword %0d leaves the pair %0d edges after its first beat",
             p, n, end_offset[p]);
  endtask

  task automatic calibrate_end(input int n);
    longint start;
    data_other_percent = 0;
    wait_idle(0);
    wait_idle(1);
    if (control_model[0][5:0] != summary[n][101:96])
      axi_write(0, ADDR_CONTROL, (control_model[0] & ~32'h3F) | 32'(summary[n][101:96]));
    if (control_model[1][5:0] != summary[n][101:96])
      axi_write(1, ADDR_CONTROL, (control_model[1] & ~32'h3F) | 32'(summary[n][101:96]));
    start = cycle;
    fork
      calibrate_copy(0, n);
      begin
        wait_for_edge(start + CALIBRATE_GAP);
        calibrate_copy(1, n);
      end
    join
    if (CALIBRATE_GAP + end_offset[1] - end_offset[0] <= RESULT_BEATS)
      fail($sformatf("copy 1's result beats met copy 0's during calibration (offsets %0d and %0d)", end_offset[0],
                     end_offset[1]));
  endtask

  // Core resets of the minimum length with edge 3 on each edge from one before the loading of copy p's last
  // result beat into its own data chain to past the axi_clk edge that samples its done event, with that last
  // beat loaded on an edge of the given parity, which sets the clk cycle of the axi_clk cycle in which the done
  // event starts. The rules are the block's: nothing is recorded for a cut codeword, an ended one is recorded
  // once when the core is still out of reset at the sampling edge, and otherwise once or not at all, with
  // failed for a codeword stopped at its cap. With irq_enable set, status_irq rises with a recorded done event
  // only, and falls when it is cleared. The last beat of copy 0 still has 3 stages of copy 1 to cross, so it
  // can be lost at the pair's output after the codeword ended.
  task automatic sweep_core_reset(input int n, input int end_parity);
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] perf_iteration;
    logic [31:0] perf_turn;
    logic [31:0] result_kept [2];
    longint      first_edge;
    longint      left;
    longint      loaded;
    longint      sampled;
    longint      reset_edge;
    int          done_before;
    bit          seen;
    bit          recorded;
    string       record;
    logic [1:0]  channel;
    logic [31:0] done_events;
    bit          success;
    success        = summary[n][87:80] != 0;
    done_events    = success ? EVENT_DONE : EVENT_DONE | EVENT_FAILED;
    result_kept[0] = result_word(0, n, 2'd0);
    result_kept[1] = result_word(1, n, 2'd0);
    for (int p = 0; p < 2; p++)
      for (int offset = -1; offset <= 5; offset++) begin
        channel = 2'(offset + 2);
        send_at(p, n, channel, int'((end_parity + 4 - end_offset[p] % 2 + (p == 0 ? 3 : 0)) % 2), first_edge);
        left        = first_edge + end_offset[p];
        loaded      = left - (p == 0 ? 3 : 0);
        sampled     = loaded + 2 + (loaded % 2);
        if (loaded % 2 != end_parity)
          fail($sformatf("copy %0d: last result beat due at edge %0d, not of parity %0d", p, loaded, end_parity));
        reset_edge  = loaded + offset;
        done_before = results_done[p];
        irq_first   = '{-1, -1};
        irq_watch   = '{1'b1, 1'b1};
        wait_for_edge(reset_edge - 2);
        reset_window(1'b1, 1'b0, -1, CORE_RESET_MIN, 0, 1'b0, 1'b0, -1);
        expect_idle("after a core reset");
        irq_watch = '{1'b0, 1'b0};
        seen = results_done[p] != done_before;
        if (first_cycle[p] != first_edge)
          fail($sformatf("copy %0d: first beat sampled at edge %0d, sent for %0d", p, first_cycle[p], first_edge));
        if (last_asserted + 2 != reset_edge)
          fail($sformatf("cores in reset from edge %0d, planned for %0d", last_asserted + 2, reset_edge));
        if (seen && result_last_cycle[p] - 1 != left)
          fail($sformatf("copy %0d: last result beat left at edge %0d, calibrated for %0d", p,
                         result_last_cycle[p] - 1, left));
        if (seen != (reset_edge > left))
          fail($sformatf("copy %0d: last result beat %s, with the cores in reset from edge %0d and the beat due at %0d",
                         p, seen ? "seen" : "lost", reset_edge, left));

        axi_read(p, ADDR_EVENTS, events);
        axi_read(p, ADDR_COUNT, count);
        axi_read(p, ADDR_RESULT, result);
        axi_read(p, ADDR_PERF_ITER, perf_iteration);
        axi_read(p, ADDR_PERF_TURN, perf_turn);
        recorded = events[0];
        record   = recorded ? "recorded" : "not recorded";
        $display("sweep: copy %0d, core reset from edge %0d, last beat loaded at %0d, done sampled at %0d: %s", p,
                 reset_edge, loaded, sampled, record);
        if (recorded && reset_edge <= loaded)
          fail($sformatf("copy %0d: done recorded for a codeword cut by a core reset", p));
        if (!recorded && reset_edge >= sampled)
          fail($sformatf("copy %0d: done event lost although the cores left reset only after its sampling edge", p));
        if (recorded) begin
          count_ended[p]++;
          count_success[p] += int'(success);
          result_kept[p] = result_word(p, n, channel);
        end
        if (events != (recorded ? done_events : 32'h0))
          fail($sformatf("s%0d: EVENTS reads %h after a core reset over a codeword's end", p, events));
        if (control_model[p][8] && (recorded ? irq_first[p] != sampled + 2 : irq_first[p] >= 0))
          fail($sformatf("status%0d_irq seen first before edge %0d, expected %0d", p, irq_first[p],
                         recorded ? sampled + 2 : -1));
        if (irq_first[1 - p] >= 0)
          fail($sformatf("status%0d_irq raised by the idle copy", 1 - p));
        if (count != {16'(count_success[p]), 16'(count_ended[p])})
          fail($sformatf("s%0d: COUNT reads %h, expected %h", p, count, {16'(count_success[p]), 16'(count_ended[p])}));
        if (result != result_kept[p])
          fail($sformatf("s%0d: RESULT reads %h, expected %h", p, result, result_kept[p]));
        if (perf_iteration != 32'(summary[n][63:48]) || perf_turn != perf_turn_word(n))
          fail($sformatf("s%0d: PERF reads %h and %h after a core reset over a codeword's end", p, perf_iteration,
                         perf_turn));
        axi_expect(1 - p, ADDR_COUNT, {16'(count_success[1 - p]), 16'(count_ended[1 - p])}, "COUNT of the idle copy");
        if (recorded) begin
          axi_write(p, ADDR_EVENTS, EVENT_DONE | EVENT_FAILED);
          axi_expect(p, ADDR_EVENTS, 32'h0, "EVENTS after clearing done");
        end
        repeat (2)
          axi_tick();
        if (now.status_irq[p] !== 1'b0)
          fail($sformatf("status%0d_irq 1 with done cleared after a core reset", p));
      end
  endtask

  // AXI resets of the minimum length that fall after each clk edge from 15 before to 1 after the edge that
  // samples copy p's done event, with irq_enable set. The event stays recorded only when sampled at or after
  // edge 3 of the release, and one sampled before edge 3 of the assertion raises status_irq until that edge.
  // The copies take turns, each sending its next codeword once its checks are done, so that every reset but
  // the last falls in the middle of the other copy's decode. That copy reads its reset values, with busy set
  // while it decodes, and its status_irq stays 0. Each copy sets irq_enable again shortly before its own
  // reset, because the other copy's reset clears it.
  task automatic sweep_axi_copy(input int p, input int n);
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] perf_iteration;
    logic [31:0] perf_turn;
    longint      first_edge;
    longint      loaded;
    longint      sampled;
    longint      fall_edge;
    longint      in_reset;
    longint      out_of_reset;
    longint      window;
    bit          kept;
    bit          irq_expected;
    string       record;
    logic [1:0]  channel;
    logic [31:0] done_events;
    bit          success;
    success     = summary[n][87:80] != 0;
    done_events = success ? EVENT_DONE : EVENT_DONE | EVENT_FAILED;
    for (int offset = -15; offset <= 1; offset++) begin
      channel = 2'(offset);
      send_at(p, n, channel, p, first_edge);
      loaded       = first_edge + end_offset[p] - (p == 0 ? 3 : 0);
      sampled      = loaded + 2 + (loaded % 2);
      fall_edge    = sampled + offset;
      in_reset     = fall_edge + (fall_edge % 2) + 4;
      out_of_reset = fall_edge + AXI_RESET_MIN + ((fall_edge + AXI_RESET_MIN) % 2) + 4;
      kept         = sampled >= out_of_reset;
      irq_expected = sampled < in_reset;
      window       = fall_edge - IRQ_LEAD;
      wait_for_edge(window);
      irq_first[p] = -1;
      irq_watch[p] = 1'b1;
      axi_write(p, ADDR_CONTROL, 32'h0000_0100 | 32'(summary[n][101:96]));
      wait_for_edge(fall_edge);
      reset_window(1'b0, 1'b1, -1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1);
      wait_idle(p);
      wait (ended_queue[p].size() == 0 && !checker_busy[p]);
      irq_watch[p] = 1'b0;
      if (last_asserted != fall_edge)
        fail($sformatf("AXI reset fell before edge %0d, planned for %0d", last_asserted, fall_edge));
      if (result_last_cycle[p] - 1 != first_edge + end_offset[p])
        fail($sformatf("copy %0d: last result beat left at edge %0d, calibrated for %0d", p,
                       result_last_cycle[p] - 1, first_edge + end_offset[p]));

      axi_read(p, ADDR_EVENTS, events);
      axi_read(p, ADDR_COUNT, count);
      axi_read(p, ADDR_RESULT, result);
      axi_read(p, ADDR_PERF_ITER, perf_iteration);
      axi_read(p, ADDR_PERF_TURN, perf_turn);
      record = events[0] ? "recorded" : "not recorded";
      $display("sweep: copy %0d, AXI reset from edge %0d to edge %0d, done sampled at %0d: %s, status_irq from %0d",
               p, in_reset, out_of_reset, sampled, record, irq_first[p]);
      if (irq_expected ? irq_first[p] != sampled + 2 : irq_first[p] >= 0)
        fail($sformatf("status%0d_irq seen first before edge %0d, expected %0d", p, irq_first[p],
                       irq_expected ? sampled + 2 : -1));
      if (kept) begin
        count_ended[p]   = 1;
        count_success[p] = int'(success);
      end
      if (events != (kept ? done_events : 32'h0))
        fail($sformatf("s%0d: EVENTS reads %h, expected %h", p, events, kept ? done_events : 32'h0));
      if (count != {16'(count_success[p]), 16'(count_ended[p])})
        fail($sformatf("s%0d: COUNT reads %h, expected %h", p, count, {16'(count_success[p]), 16'(count_ended[p])}));
      if (result != (kept ? result_word(p, n, channel) : 32'h0))
        fail($sformatf("s%0d: RESULT reads %h after an AXI reset over a codeword's end", p, result));
      if (perf_iteration != (kept ? 32'(summary[n][63:48]) : 32'h0) || perf_turn != (kept ? perf_turn_word(n) : 32'h0))
        fail($sformatf("s%0d: PERF reads %h and %h after an AXI reset over a codeword's end", p, perf_iteration,
                       perf_turn));
      expect_reset_values(1 - p, 32'(result_queue[1 - p].size() != 0), "of the other copy after an AXI reset");
      if (irq_last[1 - p] >= window)
        fail($sformatf("status%0d_irq raised by the other copy's done event or AXI reset", 1 - p));
      if (kept) begin
        axi_write(p, ADDR_EVENTS, EVENT_DONE | EVENT_FAILED);
        axi_expect(p, ADDR_EVENTS, 32'h0, "EVENTS after clearing done");
      end
    end
  endtask

  task automatic sweep_axi_reset(input int n);
    longint start;
    start = cycle;
    fork
      sweep_axi_copy(0, n);
      begin
        wait_for_edge(start + end_offset[1] / 2);
        sweep_axi_copy(1, n);
      end
    join
  endtask

  // Both resets of the minimum length, asserted together with edge 3 of the core reset on each edge from one
  // before the loading of copy p's last result beat to past the sampling of its done event. Both register
  // files hold their reset values afterwards, and reads held through the resets complete from their first
  // cycle.
  task automatic sweep_both_reset(input int n);
    longint     first_edge;
    longint     left;
    longint     reset_edge;
    int         done_before;
    bit         seen;
    string      outcome;
    logic [1:0] channel;
    for (int p = 0; p < 2; p++)
      for (int offset = -1; offset <= 5; offset++) begin
        channel = 2'(offset + 2);
        send_at(p, n, channel, p, first_edge);
        left        = first_edge + end_offset[p];
        reset_edge  = left - (p == 0 ? 3 : 0) + offset;
        done_before = results_done[p];
        wait_for_edge(reset_edge - 2);
        reset_window(1'b1, 1'b1, -1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1, 1'b0, -1);
        expect_idle("after both resets");
        wait_checked();
        seen    = results_done[p] != done_before;
        outcome = seen ? "seen" : "lost";
        $display("sweep: copy %0d, both resets, cores from edge %0d, last beat due at the output at %0d: %s", p,
                 reset_edge, left, outcome);
        if (last_asserted + 2 != reset_edge)
          fail($sformatf("cores in reset from edge %0d, planned for %0d", last_asserted + 2, reset_edge));
        if (seen != (reset_edge > left))
          fail($sformatf("copy %0d: last result beat %s, with the cores in reset from edge %0d and the beat due at %0d",
                         p, outcome, reset_edge, left));
        expect_reset_values(0, 32'h0, "after both resets over a codeword's end");
        expect_reset_values(1, 32'h0, "after both resets over a codeword's end");
      end
  endtask

  // ==========================================================================
  // Core resets over events
  // ==========================================================================

  // Queues for copy p the beats that raise one sticky event, so that the edge at which the copy raises it,
  // returned as trigger, has the given parity: an unmarked beat while idle (malformed), a beat of another
  // channel after 8 beats of a codeword (overrun), or the 1,024th empty edge after the 8 beats of a codeword
  // (timeout). Copy 1 samples a beat 3 edges after the pair's input. The edge at which the last beat is sampled
  // at the pair's input returns as last_beat.
  task automatic send_sticky(input int p, input logic [31:0] kind, input int n, input int parity,
                             output longint trigger, output longint last_beat);
    longint first_edge;
    int     beats;
    int     lead;
    beats = (kind == EVENT_MALFORMED) ? 0 : 8;
    lead  = (kind == EVENT_TIMEOUT) ? beats - 1 + LOAD_GAP_LIMIT : beats;
    if (llr_queue[0].size() != 0 || llr_queue[1].size() != 0)
      fail("bench cannot place an event behind queued beats");
    first_edge = cycle + 8;
    if ((first_edge + lead + 3 * p) % 2 != parity)
      first_edge++;
    trigger        = first_edge + lead + 3 * p;
    llr_hold_until = first_edge - 1;
    for (int beat = 0; beat < beats; beat++)
      llr_queue[p].push_back(own_beat(p, n, beat, beat == 0, 1'b0, 2'd1));
    if (kind == EVENT_TIMEOUT) begin
      result_queue[p].push_back(undecoded_result(p, n, 2'd1));
      last_beat = first_edge + beats - 1;
    end
    else begin
      llr_queue[p].push_back(own_beat(p, n, beats, 1'b0, 1'b0, 2'd2));
      last_beat = first_edge + lead;
    end
  endtask

  // A core reset of the minimum length with edge 3 at offset edges after copy p's trigger of a sticky event.
  // The event is recorded or not, nothing else is in either copy, and every other register keeps its value.
  task automatic cut_sticky_event(input int p, input logic [31:0] kind, input int n, input int parity,
                                  input int offset, output bit recorded);
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] perf_iteration;
    logic [31:0] perf_turn;
    logic [31:0] status;
    longint      trigger;
    longint      last_beat;
    longint      reset_edge;
    send_sticky(p, kind, n, parity, trigger, last_beat);
    reset_edge = trigger + offset;
    irq_first  = '{-1, -1};
    irq_watch  = '{1'b1, 1'b1};
    wait_for_edge(reset_edge - 2);
    reset_window(1'b1, 1'b0, -1, CORE_RESET_MIN, 0, 1'b0, 1'b0, -1);
    expect_idle("after a core reset over an event");
    irq_watch = '{1'b0, 1'b0};
    if (last_asserted + 2 != reset_edge)
      fail($sformatf("cores in reset from edge %0d, planned for %0d", last_asserted + 2, reset_edge));
    if (last_own_cycle[p] != last_beat)
      fail($sformatf("copy %0d: last own beat sampled at edge %0d, sent for %0d", p, last_own_cycle[p], last_beat));

    axi_read(p, ADDR_EVENTS, events);
    axi_read(p, ADDR_COUNT, count);
    axi_read(p, ADDR_RESULT, result);
    axi_read(p, ADDR_PERF_ITER, perf_iteration);
    axi_read(p, ADDR_PERF_TURN, perf_turn);
    axi_read(p, ADDR_STATUS, status);
    axi_expect(p, ADDR_CONTROL, control_model[p], "CONTROL after a core reset over an event");
    recorded = (events & kind) != 0;
    if (events != (recorded ? kind : 32'h0))
      fail($sformatf("s%0d: EVENTS reads %h after a core reset %0d edges after the event's trigger, expected 0 or %h",
                     p, events, offset, kind));
    if (count != 32'h0 || result != 32'h0 || perf_iteration != 32'h0 || perf_turn != 32'h0)
      fail($sformatf("s%0d: COUNT, RESULT or PERF changed by a core reset over an event: %h %h %h %h", p, count,
                     result, perf_iteration, perf_turn));
    if (status != 32'h0)
      fail($sformatf("s%0d: STATUS reads %h after a core reset over an event, expected 0", p, status));
    axi_expect(1 - p, ADDR_EVENTS, 32'h0, "EVENTS of the other copy after a core reset over an event");
    axi_expect(1 - p, ADDR_COUNT,  32'h0, "COUNT of the other copy after a core reset over an event");
    if (irq_first[0] >= 0 || irq_first[1] >= 0)
      fail("status_irq 1 without a done event");
    if (recorded)
      clear_events(p, kind);
  endtask

  // Edge 3 of the reset on each edge from 2 to EVENT_CUT_LAST edges after the trigger, which falls on an even
  // edge at copy 0 and on an odd edge at copy 1. A reset that comes later may record more but never less, a
  // reset early in the window must find the event still in flight, and one at its end must find it recorded.
  task automatic sweep_sticky(input logic [31:0] kind, input string name);
    int n;
    bit recorded;
    bit previous;
    bit lost;
    int first_recorded;
    n = find_codeword(CASE_CLEAN, 0);
    for (int p = 0; p < 2; p++) begin
      previous       = 1'b0;
      lost           = 1'b0;
      first_recorded = -1;
      for (int offset = 2; offset <= EVENT_CUT_LAST; offset++) begin
        cut_sticky_event(p, kind, n, p, offset, recorded);
        if (previous && !recorded)
          fail($sformatf("copy %0d: %s recorded with a core reset %0d edges after its trigger but not %0d edges after",
                         p, name, offset - 1, offset));
        if (!recorded)
          lost = 1'b1;
        if (recorded && first_recorded < 0)
          first_recorded = offset;
        previous = recorded;
      end
      $display("reset_event: copy %0d, %s on edge parity %0d, recorded with edge 3 of the core reset from %0d edges after it",
               p, name, p, first_recorded);
      if (!lost)
        fail($sformatf("copy %0d: %s recorded with every core reset in the window, so no reset cut it", p, name));
      if (!previous)
        fail($sformatf("copy %0d: %s lost with a core reset %0d edges after its trigger", p, name, EVENT_CUT_LAST));
    end
  endtask

  // The shared core reset at its minimum length over each kind of core event of either copy: the sticky
  // malformed, overrun and timeout events, and the done and failed events of a codeword that stops at its
  // cap. The reset is asserted in both clk cycles of an axi_clk cycle, with status_irq enabled on both ports.
  task automatic test_reset_event();
    int n;
    llr_other_percent  = 20;
    data_other_percent = 20;
    n = find_codeword(CASE_CAP_ZERO, 0);
    initial_reset();
    axi_write(0, ADDR_CONTROL, 32'h0000_0110);
    axi_write(1, ADDR_CONTROL, 32'h0000_0110);
    sweep_sticky(EVENT_MALFORMED, "malformed");
    sweep_sticky(EVENT_OVERRUN, "overrun");
    sweep_sticky(EVENT_TIMEOUT, "timeout");

    axi_write(0, ADDR_CONTROL, 32'h0000_0100 | 32'(summary[n][101:96]));
    axi_write(1, ADDR_CONTROL, 32'h0000_0100 | 32'(summary[n][101:96]));
    calibrate_end(n);
    auto_check = 1'b0;
    sweep_core_reset(n, 0);
    if (decoded_checked[0] != 1 || decoded_checked[1] != 1)
      fail($sformatf("codewords checked: %0d and %0d of 1", decoded_checked[0], decoded_checked[1]));
  endtask

  // ==========================================================================
  // Reset tests from random starts
  // ==========================================================================

  // From random register contents, the shared core reset alone at its minimum length while both AXI domains
  // run unreset. Beats sent during it are not taken, one-beat codewords for both copies in the first two
  // cycles after it end undecoded, and beats of channels 8 to 15 pass both copies. Then the AXI reset alone at
  // its minimum length with reads held on both ports, a codeword for each copy, and core resets over the end
  // of codewords of each copy.
  task automatic test_reset_start_core();
    int clean;
    int capped;
    llr_other_percent  = 30;
    data_other_percent = 30;
    auto_check         = 1'b0;
    clean              = find_codeword(CASE_CLEAN, 1);
    capped             = find_codeword(CASE_CAP_ZERO, 0);
    idle_inputs();
    rst_n     = 1'b0;
    axi_rst_n = 1'b1;
    expect_random_start();
    next_one_beat = 1'b1;
    reset_window(1'b1, 1'b0, -1, CORE_RESET_MIN, 0, 1'b0, 1'b0, clean);
    next_one_beat = 1'b0;
    wait_idle(0);
    wait_idle(1);
    wait_checked();

    // both AXI domains from their own random state
    reset_window(1'b0, 1'b1, 1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1);
    expect_reset_values(0, 32'h0, "after an AXI reset from random contents");
    expect_reset_values(1, 32'h0, "after an AXI reset from random contents");
    auto_check = 1'b1;
    send(0, clean, 2'd2);
    send(1, clean, 2'd3);
    wait_idle(0);
    wait_idle(1);
    wait_checked();

    calibrate_end(capped);
    auto_check = 1'b0;
    sweep_core_reset(capped, 1);
    if (decoded_checked[0] != 2 || decoded_checked[1] != 2)
      fail($sformatf("codewords checked: %0d and %0d of 2", decoded_checked[0], decoded_checked[1]));
  endtask

  // From random register contents, the AXI reset alone at its minimum length with reads held on both ports
  // while both cores run unreset. Then the core reset alone at its minimum length with a codeword for each
  // copy from the first cycles after it, an AXI reset with transfers open on both ports while both copies
  // load, and AXI resets over the end of codewords of each copy.
  task automatic test_reset_start_axi();
    int capped;
    llr_other_percent  = 30;
    data_other_percent = 30;
    auto_check         = 1'b0;
    capped             = find_codeword(CASE_CAP_ZERO, 0);
    idle_inputs();
    rst_n     = 1'b1;
    axi_rst_n = 1'b0;
    expect_random_start();
    reset_window(1'b0, 1'b1, -1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1);
    axi_expect(0, ADDR_CONTROL, CONTROL_RESET, "CONTROL after an AXI reset from random contents");
    axi_expect(1, ADDR_CONTROL, CONTROL_RESET, "CONTROL after an AXI reset from random contents");

    // both cores from their own random state; events that they raised before are cleared
    repeat (40) @(posedge clk);
    reset_window(1'b1, 1'b0, 0, CORE_RESET_MIN, 0, 1'b0, 1'b0, find_codeword(CASE_CLEAN, 0));
    take_counts();
    auto_check = 1'b1;
    wait_idle(0);
    wait_idle(1);
    wait_checked();

    // open transfers while both copies load
    send(0, find_codeword(CASE_CLEAN, 2), 2'd3);
    send(1, find_codeword(CASE_CLEAN, 3), 2'd0);
    wait (llr_queue[1].size() < 200);
    reset_window(1'b0, 1'b1, 0, 0, AXI_RESET_MIN, 1'b1, 1'b1, -1);
    expect_reset_values(0, 32'h1, "after an AXI reset with open transfers");
    expect_reset_values(1, 32'h1, "after an AXI reset with open transfers");
    wait_idle(0);
    wait_idle(1);
    wait_checked();

    calibrate_end(capped);
    auto_check = 1'b0;
    sweep_axi_reset(capped);
    if (decoded_checked[0] != 3 || decoded_checked[1] != 3)
      fail($sformatf("codewords checked: %0d and %0d of 3", decoded_checked[0], decoded_checked[1]));
  endtask

  // From random register contents, both resets together at their minimum lengths with beats sent during them,
  // a codeword for each copy and a read on each port in the first cycles after them. Then both resets while
  // both copies decode, and both resets over the end of codewords of each copy, which decode for one iteration
  // at a cap of 0.
  task automatic test_reset_start_both();
    int capped;
    llr_other_percent  = 30;
    data_other_percent = 30;
    capped             = find_codeword(CASE_CAP_ZERO, 0);
    idle_inputs();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    expect_random_start();
    reset_window(1'b1, 1'b1, -1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1, 1'b0, find_codeword(CASE_CLEAN, 2));
    expect_reset_values(0, 32'h1, "after both resets from random contents");
    expect_reset_values(1, 32'h1, "after both resets from random contents");
    wait_idle(0);
    wait_idle(1);
    wait_checked();

    // mid-decode, the next codewords from the first cycles after the resets
    send(0, find_codeword(CASE_CLEAN, 0), 2'd3);
    send(1, find_codeword(CASE_CLEAN, 1), 2'd2);
    wait (llr_queue[0].size() == 0 && llr_queue[1].size() == 0);
    repeat (300) @(posedge clk);
    reset_window(1'b1, 1'b1, 1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1, 1'b0, find_codeword(CASE_CLEAN, 3));
    expect_reset_values(0, 32'h1, "after both resets while decoding");
    expect_reset_values(1, 32'h1, "after both resets while decoding");
    wait_idle(0);
    wait_idle(1);
    wait_checked();

    calibrate_end(capped);
    auto_check = 1'b0;
    sweep_both_reset(capped);
    if (decoded_checked[0] != 3 || decoded_checked[1] != 3)
      fail($sformatf("codewords checked: %0d and %0d of 3", decoded_checked[0], decoded_checked[1]));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases_directory));
    void'($value$plusargs("flip_decoded_bit=%d", flip_decoded_bit));
    build_subcodes();
    load_vectors();
    if (codewords == 0)
      finish_run();
    fork
      register_checker(0);
      register_checker(1);
    join_none
    case (test)
      "workload":     begin watchdog_cycles = 60000; test_workload();     end
      "reset_axi":    begin watchdog_cycles = 60000; test_reset_axi();    end
      "reset_core":   begin watchdog_cycles = 60000; test_reset_core();   end
      "noise":        begin watchdog_cycles = 120000; test_noise();       end
      "special":      begin watchdog_cycles = 60000; test_special();      end
      "reset_event":  begin watchdog_cycles = 200000; test_reset_event(); end
      "chain":        begin watchdog_cycles = 40000; test_chain();        end
      "protocol":     begin watchdog_cycles = 80000; test_protocol();     end
      "axi":          begin watchdog_cycles = 40000; test_axi();          end
      "reset_start_core": begin watchdog_cycles = 150000; test_reset_start_core(); end
      "reset_start_axi":  begin watchdog_cycles = 300000; test_reset_start_axi();  end
      "reset_start_both": begin watchdog_cycles = 150000; test_reset_start_both(); end
      default:        fail($sformatf("unknown test '%s'", test));
    endcase
    $display("pair: %0d LLR and %0d data beats passed both copies", llr_passed, data_passed);
    if (llr_passed == 0 || data_passed == 0)
      fail("no beat passed both copies");
    finish_run();
  end

endmodule
