// ============================================================================
// gldpc_dec_tb.sv
// Self-checking testbench of the decoder macro
// ============================================================================

`timescale 1ns / 1ps

module gldpc_dec_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          CODEWORDS_MAX   = 64;
  localparam int          LLR_BEATS       = 512;
  localparam int          RESULT_BEATS    = 256;
  localparam int          CHAIN_LATENCY   = 3;
  localparam int          LOAD_GAP_LIMIT  = 1024;
  localparam int          CORE_RESET_MIN  = 8;
  localparam int          AXI_RESET_MIN   = 8;
  localparam int          AXI_WAIT        = 64;
  localparam int          EVENT_POLLS     = 40;
  localparam int          EVENT_CUT_LAST  = 12;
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
  localparam logic [31:0] CONTROL_MASK    = 32'h0000_013F;
  localparam logic [31:0] EVENT_DONE      = 32'h0000_0001;
  localparam logic [31:0] EVENT_OVERRUN   = 32'h0000_0002;
  localparam logic [31:0] EVENT_MALFORMED = 32'h0000_0004;
  localparam logic [31:0] EVENT_TIMEOUT   = 32'h0000_0008;
  localparam logic [31:0] EVENT_FAILED    = 32'h0000_0010;

  // case numbers of tests/cases/README.rst
  localparam int          CASE_CLEAN        = 0;
  localparam int          CASE_HARD         = 1;
  localparam int          CASE_FAIL         = 2;
  localparam int          CASE_ZERO         = 3;
  localparam int          CASE_UNLISTED     = 4;
  localparam int          CASE_MINUS8       = 5;
  localparam int          CASE_CAP_CLEAN    = 6;
  localparam int          CASE_CAP_ZERO     = 7;
  localparam int          CASE_LAST_PATTERN = 8;

  // code construction of the specification, section 2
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

  localparam int          BUSY_ANY        = 0;
  localparam int          BUSY_ONE        = 1;
  localparam int          BUSY_ZERO       = 2;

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
    logic [5:0]   tag;
    logic [127:0] data;
  } llr_seen_t;

  typedef struct packed {
    longint       cycle;
    logic         maybe;
    logic [6:0]   tag;
    logic [63:0]  data;
  } data_seen_t;

  typedef struct packed {
    longint       edge_number;
    longint       axi_edge;
    logic         llr_out_valid;
    logic         data_out_valid;
    logic         awready;
    logic         wready;
    logic         bvalid;
    logic         arready;
    logic         rvalid;
    logic [31:0]  rdata;
    logic         status_busy;
    logic         status_irq;
  } sample_t;

  typedef struct packed {
    int           codeword;
    logic [3:0]   channel;
    logic         fail;
    logic         undecoded;
    logic         tags_only;
  } result_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic [1:0]   instance_number;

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

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         status_irq;
  logic         status_busy;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  gldpc_dec dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .instance_id     (instance_number),
    .llr_in_valid    (llr_in_valid),
    .llr_in_tag      (llr_in_tag),
    .llr_in_data     (llr_in_data),
    .llr_out_valid   (llr_out_valid),
    .llr_out_tag     (llr_out_tag),
    .llr_out_data    (llr_out_data),
    .data_in_valid   (data_in_valid),
    .data_in_tag     (data_in_tag),
    .data_in_data    (data_in_data),
    .data_out_valid  (data_out_valid),
    .data_out_tag    (data_out_tag),
    .data_out_data   (data_out_data),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .status_irq      (status_irq),
    .status_busy     (status_busy),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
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
  longint       watchdog_cycles    = 200000;
  bit           monitors_on        = 1'b0;
  bit           axi_started        = 1'b0;
  sample_t      now                = '0;

  // vectors
  logic [127:0] summary       [0:CODEWORDS_MAX];
  logic [127:0] llr_memory    [0:CODEWORDS_MAX * LLR_BEATS - 1];
  logic [63:0]  result_memory [0:CODEWORDS_MAX * RESULT_BEATS - 1];
  int           codewords          = 0;

  // chain drivers
  llr_slot_t    llr_queue [$];
  int           own_percent        = 100;
  int           llr_other_percent  = 0;
  int           data_other_percent = 0;
  longint       llr_hold_until     = 0;
  longint       data_force_at      = -1;

  // chain monitors
  llr_seen_t    llr_expect [$];
  data_seen_t   data_expect [$];
  longint       core_maybe_from    = NEVER;
  longint       core_maybe_until   = -1;
  int           chain_latency_max  = 0;
  longint       own_first_cycle    = 0;
  int           own_first_count    = 0;
  int           own_beats_seen     = 0;
  longint       own_last_cycle     = -1;

  // results
  result_t      result_queue [$];
  result_t      ended_queue [$];
  int           result_beat        = 0;
  int           result_errors      = 0;
  string        result_first_error = "";
  int           results_done       = 0;
  longint       result_first_cycle = 0;
  longint       result_last_cycle  = 0;

  // status
  int           busy_expect        = BUSY_ANY;
  longint       irq_quiet_from     = 0;

  // AXI master and register model
  bit           axi_lock           = 1'b0;
  bit           axi_protocol_off   = 1'b1;
  int           axi_reads_open     = 0;
  int           axi_writes_open    = 0;
  logic         last_bvalid        = 1'b0;
  logic         last_bready        = 1'b0;
  logic [1:0]   last_bresp         = 2'b00;
  logic         last_rvalid        = 1'b0;
  logic         last_rready        = 1'b0;
  logic [31:0]  last_rdata         = '0;
  logic [31:0]  control_model      = CONTROL_RESET;
  int           count_ended        = 0;
  int           count_success      = 0;
  bit           auto_check         = 1'b1;
  bit           checker_busy       = 1'b0;
  int           perf_iteration_max = 0;
  int           perf_turn_max      = 0;
  int           decoded_checked    = 0;
  bit           release_request    = 1'b0;
  longint       core_reset_end     = 0;
  longint       last_asserted      = 0;
  bit           next_one_beat      = 1'b0;
  longint       end_offset         = -1;
  bit           irq_watch          = 1'b0;
  longint       irq_first          = -1;
  bit           held_done          = 1'b1;

  // subcode check of decoded words
  int           subcode_bit [LAYERS * LANES][POSITIONS];
  logic [CODE_BITS - 1:0] decoded_word;
  bit           decoded_fail_mark  = 1'b0;
  int           subcode_words      = 0;
  int           flip_decoded_bit   = -1;

  // ==========================================================================
  // Reporting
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
    repeat (8) @(posedge clk);
    $display("subcodes: %0d words reported with success, each checked against all 256 subcodes", subcode_words);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // ==========================================================================
  // Clocks and counters
  // ==========================================================================

  // axi_clk toggles on every clk rising edge, so its rising edges are aligned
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

  // Ports are read half a clk period before the rising edge that samples them, and tasks change inputs a
  // quarter period after it, because Verilator lets a flop see a task's assignment made at the same edge,
  // even a nonblocking one. At a falling edge, cycle and axi_cycle hold the numbers of the next clk and
  // axi_clk rising edges. axi_clk rises at the even clk edges.
  function automatic sample_t port_sample();
    return '{cycle, axi_cycle, llr_out_valid, data_out_valid, s_axil_awready, s_axil_wready, s_axil_bvalid,
             s_axil_arready, s_axil_rvalid, s_axil_rdata, status_busy, status_irq};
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

  always @(posedge clk)
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running", test));
      $finish;
    end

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
      if (summary[n][15:0] != 16'(n))
        fail($sformatf("cases.hex line %0d names codeword %0d", n, summary[n][15:0]));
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
    $display("vectors: %0d codewords, LIST_SIZE %0d", codewords, summary[0][111:104]);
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

  function automatic int iter_max_of(input int n);
    return int'(summary[n][103:96]);
  endfunction

  function automatic int iterations_of(input int n);
    return int'(summary[n][95:88]);
  endfunction

  function automatic bit success_of(input int n);
    return summary[n][87:80] != 0;
  endfunction

  function automatic logic [1:0] channel_of(input int n);
    return summary[n][73:72];
  endfunction

  function automatic int turnaround_of(input int n);
    return int'(summary[n][71:64]);
  endfunction

  function automatic int longest_of(input int n);
    return int'(summary[n][63:48]);
  endfunction

  function automatic int stalls_of(input int n);
    return int'(summary[n][47:32]);
  endfunction

  // ==========================================================================
  // Chain drivers
  // ==========================================================================

  function automatic logic [127:0] random_wide();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [5:0] other_llr_tag();
    logic [1:0] upper;
    upper = instance_number + 2'($urandom_range(3, 1));
    return {2'($urandom_range(3)), upper, 2'($urandom_range(3))};
  endfunction

  function automatic llr_slot_t own_beat(input int n, input int beat, input logic first, input logic last,
                                         input logic [1:0] channel);
    llr_slot_t slot;
    slot.valid = 1'b1;
    slot.tag   = {last, first, instance_number, channel};
    slot.data  = llr_memory[n * LLR_BEATS + beat];
    return slot;
  endfunction

  function automatic llr_slot_t gap_slot();
    llr_slot_t slot;
    slot = '0;
    return slot;
  endfunction

  // Idle slots carry random tags and data, so that a design that ignores valid is caught.
  always @(posedge clk) begin
    llr_slot_t slot;
    slot = '{1'b0, 6'($urandom), random_wide()};
    if (llr_queue.size() != 0 && cycle >= llr_hold_until && $urandom_range(99) < own_percent) begin
      slot = llr_queue.pop_front();
      if (!slot.valid) begin
        slot.tag  = 6'($urandom);
        slot.data = random_wide();
      end
    end
    if (!slot.valid && $urandom_range(99) < llr_other_percent)
      slot = '{1'b1, other_llr_tag(), random_wide()};
    llr_in_valid <= slot.valid;
    llr_in_tag   <= slot.tag;
    llr_in_data  <= slot.data;
  end

  always @(posedge clk) begin
    data_in_valid <= ($urandom_range(99) < data_other_percent) || (cycle + 1 == data_force_at);
    data_in_tag   <= 7'($urandom);
    data_in_data  <= {$urandom, $urandom};
  end

  // ==========================================================================
  // Chain monitors
  // ==========================================================================

  function automatic bit core_maybe(input longint sampled);
    return sampled >= core_maybe_from && sampled <= core_maybe_until;
  endfunction

  function automatic void note_latency(input longint sampled, input bit maybe);
    if (cycle - sampled != CHAIN_LATENCY)
      fail($sformatf("beat sampled in cycle %0d passed in %0d cycles", sampled, cycle - sampled));
    if (!maybe && int'(cycle - sampled) > chain_latency_max)
      chain_latency_max = int'(cycle - sampled);
  endfunction

  function automatic void monitor_llr();
    llr_seen_t seen;

    // inputs
    if (llr_in_valid) begin
      if (llr_in_tag[3:2] != instance_number)
        llr_expect.push_back('{cycle, core_maybe(cycle), llr_in_tag, llr_in_data});
      else begin
        own_beats_seen++;
        own_last_cycle = cycle;
        if (llr_in_tag[4]) begin
          own_first_cycle = cycle;
          own_first_count++;
        end
      end
    end

    // lost beats
    while (llr_expect.size() != 0 && llr_expect[0].cycle + CHAIN_LATENCY < cycle) begin
      seen = llr_expect.pop_front();
      if (!seen.maybe)
        fail($sformatf("LLR beat of cycle %0d, tag %h, not passed on", seen.cycle, seen.tag));
    end

    // outputs
    if (llr_out_valid) begin
      if (llr_expect.size() == 0)
        fail($sformatf("LLR beat with tag %h at llr_out that was never sent or was taken", llr_out_tag));
      else begin
        seen = llr_expect.pop_front();
        if (llr_out_tag != seen.tag || llr_out_data != seen.data)
          fail($sformatf("LLR beat of cycle %0d changed: tag %h data %h, expected tag %h data %h",
                         seen.cycle, llr_out_tag, llr_out_data, seen.tag, seen.data));
        note_latency(seen.cycle, seen.maybe);
      end
    end
  endfunction

  function automatic void check_result_beat();
    result_t     expected;
    logic [6:0]  tag;
    logic [63:0] data;

    expected = result_queue[0];
    tag      = {expected.fail, result_beat == RESULT_BEATS - 1, result_beat == 0, expected.channel};
    data     = expected.undecoded ? 64'h0 : result_memory[expected.codeword * RESULT_BEATS + result_beat];
    if (data_out_tag != tag || (data_out_data != data && !expected.tags_only)) begin
      if (result_errors == 0)
        result_first_error = $sformatf("beat %0d tag %h data %h, expected tag %h data %h",
                                       result_beat, data_out_tag, data_out_data, tag, data);
      result_errors++;
    end
    if (result_beat == 0) begin
      result_first_cycle = cycle;
      decoded_fail_mark  = 1'b0;
    end
    decoded_word[64 * result_beat +: 64] = data_out_data;
    decoded_fail_mark |= data_out_tag[6];
    result_beat++;

    if (result_beat == RESULT_BEATS) begin
      if (result_errors != 0)
        fail($sformatf("codeword %0d on channel %h: %0d of 256 result beats differ, first %s",
                       expected.codeword, expected.channel, result_errors, result_first_error));

      // Every result without the fail mark must be a codeword. +flip_decoded_bit=N flips bit N of the
      // word first, so that the check can be seen to fail.
      if (!decoded_fail_mark) begin
        if (flip_decoded_bit >= 0)
          decoded_word[flip_decoded_bit] = ~decoded_word[flip_decoded_bit];
        check_subcodes(decoded_word, $sformatf("codeword %0d on channel %h", expected.codeword, expected.channel));
      end
      void'(result_queue.pop_front());
      result_beat       = 0;
      result_errors     = 0;
      results_done++;
      result_last_cycle = cycle;
      ended_queue.push_back(expected);
      if (busy_expect == BUSY_ONE)
        busy_expect = BUSY_ANY;
    end
  endfunction

  function automatic void monitor_data();
    data_seen_t seen;

    // inputs
    if (data_in_valid)
      data_expect.push_back('{cycle, core_maybe(cycle), data_in_tag, data_in_data});

    // lost beats
    while (data_expect.size() != 0 && data_expect[0].cycle + CHAIN_LATENCY < cycle) begin
      seen = data_expect.pop_front();
      if (!seen.maybe)
        fail($sformatf("data beat of cycle %0d, tag %h, not passed on", seen.cycle, seen.tag));
    end

    // outputs: a beat from the west due now, else a result beat
    if (data_out_valid) begin
      if (data_expect.size() != 0 && data_expect[0].cycle + CHAIN_LATENCY == cycle) begin
        seen = data_expect.pop_front();
        if (data_out_tag != seen.tag || data_out_data != seen.data)
          fail($sformatf("data beat of cycle %0d changed: tag %h data %h, expected tag %h data %h",
                         seen.cycle, data_out_tag, data_out_data, seen.tag, seen.data));
        note_latency(seen.cycle, seen.maybe);
      end
      else if (result_queue.size() == 0)
        fail($sformatf("unexpected beat at data_out, tag %h data %h", data_out_tag, data_out_data));
      else
        check_result_beat();
    end
  endfunction

  always @(negedge clk)
    if (monitors_on) begin
      monitor_llr();
      monitor_data();
    end

  // ==========================================================================
  // Status monitor
  // ==========================================================================

  always @(negedge clk)
    if (monitors_on && !cycle[0]) begin
      if (busy_expect == BUSY_ONE && status_busy !== 1'b1)
        fail("status_busy is 0 while the instance holds a codeword");
      if (busy_expect == BUSY_ZERO && status_busy !== 1'b0)
        fail("status_busy is 1 while the instance is idle");
      if (axi_started && !control_model[8] && axi_cycle >= irq_quiet_from && status_irq !== 1'b0)
        fail("status_irq is 1 with irq_enable 0");
    end

  // First axi_clk cycle with status_irq at 1, for the AXI reset sweep
  always @(negedge clk)
    if (irq_watch && !cycle[0] && status_irq === 1'b1 && irq_first < 0)
      irq_first = cycle;

  // ==========================================================================
  // AXI4-Lite protocol monitor
  // ==========================================================================

  always @(negedge clk) if (!cycle[0]) begin
    bit aw_fire;
    bit ar_fire;
    bit b_fire;
    bit r_fire;
    aw_fire = s_axil_awvalid && s_axil_awready;
    ar_fire = s_axil_arvalid && s_axil_arready;
    b_fire  = s_axil_bvalid && s_axil_bready;
    r_fire  = s_axil_rvalid && s_axil_rready;

    if (axi_started && !axi_protocol_off) begin
      if (s_axil_awready !== s_axil_wready)
        fail("awready and wready differ");
      if (s_axil_awready && !(s_axil_awvalid && s_axil_wvalid))
        fail("awready without both awvalid and wvalid");
      if (s_axil_awready && (s_axil_bvalid || axi_writes_open != 0))
        fail("write accepted while a write response is pending");
      if (s_axil_bvalid && axi_writes_open == 0)
        fail("write response without a write");
      if (s_axil_rvalid && axi_reads_open == 0)
        fail("read response without a read");
      if (ar_fire && axi_reads_open != 0 && !r_fire)
        fail("second read accepted while a read response is pending");
      if (last_bvalid && !last_bready && (!s_axil_bvalid || s_axil_bresp != last_bresp))
        fail("write response changed before bready");
      if (last_rvalid && !last_rready && (!s_axil_rvalid || s_axil_rdata != last_rdata))
        fail("read response changed before rready");
      if (s_axil_bvalid && s_axil_bresp != 2'b00)
        fail($sformatf("bresp %0d", s_axil_bresp));
      if (s_axil_rvalid && s_axil_rresp != 2'b00)
        fail($sformatf("rresp %0d", s_axil_rresp));
      axi_writes_open = axi_writes_open + int'(aw_fire) - int'(b_fire);
      axi_reads_open  = axi_reads_open + int'(ar_fire) - int'(r_fire);
    end
    else begin
      axi_writes_open = 0;
      axi_reads_open  = 0;
    end

    last_bvalid = s_axil_bvalid;
    last_bready = s_axil_bready;
    last_bresp  = s_axil_bresp;
    last_rvalid = s_axil_rvalid;
    last_rready = s_axil_rready;
    last_rdata  = s_axil_rdata;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_acquire();
    while (axi_lock)
      axi_tick();
    axi_lock = 1'b1;
  endtask

  function automatic void model_write(input logic [11:0] address, input logic [31:0] value,
                                      input logic [3:0] strobe);
    if (address[11:2] == ADDR_CONTROL[11:2]) begin
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          control_model[8 * b +: 8] = value[8 * b +: 8];
      control_model  = control_model & CONTROL_MASK;
      irq_quiet_from = now.axi_edge + 3;
    end
  endfunction

  task automatic axi_write_locked(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    int waited;
    axi_tick();
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr  <= address;
    s_axil_wvalid  <= 1'b1;
    s_axil_wdata   <= value;
    s_axil_wstrb   <= strobe;
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!now.awready && waited < AXI_WAIT);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    if (!now.awready) begin
      fail($sformatf("write to %h not accepted", address));
      return;
    end
    model_write(address, value, strobe);
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!(now.bvalid && s_axil_bready) && waited < AXI_WAIT);
    if (!now.bvalid)
      fail($sformatf("write to %h got no response", address));
  endtask

  task automatic axi_read_locked(input logic [11:0] address, output logic [31:0] value);
    int waited;
    value = '0;
    axi_tick();
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= address;
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!now.arready && waited < AXI_WAIT);
    s_axil_arvalid <= 1'b0;
    if (!now.arready) begin
      fail($sformatf("read of %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!(now.rvalid && s_axil_rready) && waited < AXI_WAIT);
    if (!now.rvalid)
      fail($sformatf("read of %h got no response", address));
    value = now.rdata;
  endtask

  // Waits for a write (awready) or read (arready) handshake on the held request.
  task automatic axi_wait_ready(input bit write);
    int waited;
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!(write ? now.awready : now.arready) && waited < AXI_WAIT);
    if (!(write ? now.awready : now.arready))
      fail(write ? "held write not accepted" : "held read not accepted");
  endtask

  task automatic axi_wait_response(input bit write);
    int waited;
    waited = 0;
    do begin
      axi_tick();
      waited++;
    end while (!(write ? now.bvalid && s_axil_bready : now.rvalid && s_axil_rready) && waited < AXI_WAIT);
    if (!(write ? now.bvalid : now.rvalid))
      fail(write ? "no write response" : "no read response");
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe);
    axi_acquire();
    axi_write_locked(address, value, strobe);
    axi_lock = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    axi_acquire();
    axi_read_locked(address, value);
    axi_lock = 1'b0;
  endtask

  task automatic axi_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic set_cap(input int cap);
    if (control_model[5:0] != 6'(cap))
      axi_write(ADDR_CONTROL, (control_model & ~32'h3F) | 32'(cap), 4'hF);
  endtask

  // ==========================================================================
  // Register checks after each codeword
  // ==========================================================================

  task automatic check_ended(input result_t ended);
    logic [31:0] value;
    logic [31:0] expected;
    int          polls;
    bit          decoded;
    int          n;

    decoded = !ended.undecoded;
    n       = ended.codeword;

    // done event
    polls = 0;
    do begin
      axi_read(ADDR_EVENTS, value);
      polls++;
    end while (!value[0] && polls < EVENT_POLLS);
    if (!value[0])
      fail($sformatf("codeword %0d: EVENTS.done not set after its last result beat", n));
    if (value[4] != (decoded && ended.fail))
      fail($sformatf("codeword %0d: EVENTS.failed is %0d", n, value[4]));
    count_ended++;
    if (decoded && !ended.fail)
      count_success++;

    // result and performance
    expected = {12'h0, ended.channel, 6'h0, ended.undecoded, decoded && !ended.fail, 2'h0,
                decoded ? 6'(iterations_of(n)) : 6'h0};
    axi_expect(ADDR_RESULT, expected, 32'hFFFF_FFFF, $sformatf("codeword %0d RESULT", n));
    expected = decoded ? 32'(longest_of(n)) : 32'h0;
    axi_read(ADDR_PERF_ITER, value);
    if (value != expected)
      fail($sformatf("codeword %0d: PERF_ITER reads %0d, expected %0d", n, value, expected));
    if (decoded && int'(value[11:0]) > perf_iteration_max)
      perf_iteration_max = int'(value[11:0]);
    expected = decoded ? {16'(stalls_of(n)), 10'h0, 6'(turnaround_of(n))} : 32'h0;
    axi_read(ADDR_PERF_TURN, value);
    if (value != expected)
      fail($sformatf("codeword %0d: PERF_TURN reads %h (stalls %0d, turnaround %0d), expected %h",
                     n, value, value[31:16], value[5:0], expected));
    if (decoded && int'(value[5:0]) > perf_turn_max)
      perf_turn_max = int'(value[5:0]);
    axi_expect(ADDR_COUNT, {16'(count_success), 16'(count_ended)}, 32'hFFFF_FFFF, "COUNT");
    axi_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFE, "STATUS.result_valid");

    // clear done and failed only
    axi_write(ADDR_EVENTS, EVENT_DONE | EVENT_FAILED, 4'hF);
    axi_expect(ADDR_EVENTS, 32'h0, EVENT_DONE | EVENT_FAILED, "EVENTS after clearing done and failed");
    if (decoded)
      decoded_checked++;
  endtask

  task automatic register_checker();
    result_t ended;
    forever begin
      wait (ended_queue.size() != 0);
      ended        = ended_queue.pop_front();
      checker_busy = 1'b1;
      if (auto_check)
        check_ended(ended);
      checker_busy = 1'b0;
    end
  endtask

  task automatic wait_checked();
    wait (ended_queue.size() == 0 && !checker_busy);
  endtask

  // ==========================================================================
  // Codeword flow
  // ==========================================================================

  // Returns at the count-th axi_clk edge after clk edge 'after', and fails when that edge has passed.
  task automatic wait_axi_edges_after(input longint after, input int count);
    longint target;
    target = after + 1 + ((after + 1) % 2) + 2 * (count - 1);
    do
      clk_tick();
    while (now.edge_number < target);
    if (now.edge_number != target)
      fail($sformatf("bench reached clk edge %0d after the check at edge %0d", now.edge_number, target));
  endtask

  // status_busy must be 1 from the third axi_clk edge after the first beat.
  task automatic expect_busy_after_first(input int first_count);
    wait (own_first_count > first_count);
    wait_axi_edges_after(own_first_cycle, 4);
    if (now.status_busy !== 1'b1)
      fail("status_busy not 1 three axi_clk edges after a first beat");
    if (result_queue.size() != 0)
      busy_expect = BUSY_ONE;
  endtask

  task automatic push_codeword(input int n, input logic [1:0] channel);
    for (int beat = 0; beat < LLR_BEATS; beat++)
      llr_queue.push_back(own_beat(n, beat, beat == 0, beat == LLR_BEATS - 1, channel));
  endtask

  function automatic result_t decoded_result(input int n, input logic [1:0] channel);
    return '{n, {instance_number, channel}, !success_of(n), 1'b0, 1'b0};
  endfunction

  function automatic result_t undecoded_result(input logic [1:0] channel);
    return '{-1, {instance_number, channel}, 1'b1, 1'b1, 1'b0};
  endfunction

  // A well-formed codeword with its case's cap, sent from the next free slot.
  task automatic decode(input int n);
    int first_count;
    if (n < 0)
      return;
    set_cap(iter_max_of(n));
    first_count = own_first_count;
    busy_expect = BUSY_ANY;
    result_queue.push_back(decoded_result(n, channel_of(n)));
    push_codeword(n, channel_of(n));
    fork
      expect_busy_after_first(first_count);
    join_none
  endtask

  // Waits for every result and for status_busy 0, which must come by the third axi_clk edge after the last
  // result beat was loaded into the data chain.
  task automatic wait_idle();
    longint loaded;
    int     seen;
    wait (result_queue.size() == 0 && llr_queue.size() == 0);
    loaded = result_last_cycle - 1;
    seen   = 0;
    do begin
      axi_tick();
      if (now.edge_number > loaded)
        seen++;
    end while (now.status_busy !== 1'b0 && seen < 64);
    if (now.status_busy !== 1'b0)
      fail("status_busy stays 1 after the last result beat");
    else if (results_done != 0 && seen > 4)
      fail($sformatf("status_busy fell %0d axi_clk edges after the last result beat was loaded", seen));
    busy_expect = BUSY_ZERO;
  endtask

  task automatic wait_llr_sent();
    wait (llr_queue.size() == 0);
    repeat (CHAIN_LATENCY + 1) @(posedge clk);
  endtask

  task automatic wait_results();
    wait (result_queue.size() == 0);
  endtask

  task automatic expect_events(input logic [31:0] expected, input logic [31:0] mask, input string what);
    axi_expect(ADDR_EVENTS, expected, mask, what);
  endtask

  task automatic clear_events(input logic [31:0] bits);
    axi_write(ADDR_EVENTS, bits, 4'hF);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic model_axi_reset();
    control_model   = CONTROL_RESET;
    count_ended     = 0;
    count_success   = 0;
    irq_quiet_from  = 0;
  endtask

  // Completes requests that were held valid through an AXI reset. Edge 3 after the release is the first out
  // of reset, so each held request must see its ready in the cycle after it, complete its handshake at edge
  // 4 and get its response from there. No response may come without an accepted request.
  task automatic complete_held(input longint released, input bit hold_read, input bit hold_write,
                               input logic [31:0] write_value);
    longint read_edge;
    longint write_edge;
    bit     read_done;
    bit     write_done;
    int     waited;
    do
      axi_tick();
    while (now.axi_edge < released + 2);

    // last cycle in reset
    if (now.status_irq !== 1'b0 || now.status_busy !== 1'b1 || now.bvalid || now.rvalid)
      fail("status or a response valid wrong in the cycle an AXI reset ends");

    read_edge  = -1;
    write_edge = -1;
    read_done  = !hold_read;
    write_done = !hold_write;
    waited     = 0;
    forever begin
      if (read_edge >= 0 && !read_done && now.rvalid) begin
        read_done = 1'b1;
        if (now.axi_edge != released + 4)
          fail($sformatf("read held through an AXI reset answered before edge %0d, expected %0d", now.axi_edge,
                         released + 4));
        if (now.rdata != ID_VALUE)
          fail($sformatf("read held through an AXI reset returned %h", now.rdata));
      end
      if (write_edge >= 0 && !write_done && now.bvalid) begin
        write_done = 1'b1;
        if (now.axi_edge != released + 4)
          fail($sformatf("write held through an AXI reset answered before edge %0d, expected %0d", now.axi_edge,
                         released + 4));
      end
      if ((now.rvalid && read_edge < 0) || (now.bvalid && write_edge < 0))
        fail("AXI response after an AXI reset without an accepted request");
      if (read_edge < 0 && now.arready) begin
        read_edge       = now.axi_edge;
        s_axil_arvalid <= 1'b0;
        if (!hold_read || read_edge != released + 3)
          fail($sformatf("read ready before edge %0d after an AXI reset released at edge %0d, expected %0d",
                         read_edge, released, released + 3));
      end
      if (write_edge < 0 && (now.awready || now.wready)) begin
        write_edge      = now.axi_edge;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
        if (hold_write)
          model_write(ADDR_CONTROL, write_value, 4'hF);
        if (!hold_write || write_edge != released + 3)
          fail($sformatf("write ready before edge %0d after an AXI reset released at edge %0d, expected %0d",
                         write_edge, released, released + 3));
      end
      if (read_done && write_done)
        break;
      if (waited == AXI_WAIT) begin
        fail("access held through an AXI reset did not complete after it");
        break;
      end
      axi_tick();
      waited++;
    end
    s_axil_arvalid <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    held_done       = 1'b1;
  endtask

  // Asserts rst_n and/or axi_rst_n for the given number of clk cycles (0: until release_request), a quarter
  // period after a clk edge that is (phase 0) or is not (phase 1) an axi_clk rising edge, and checks the ports
  // in the reset windows of the interface specification. Edge numbers are those of the first clk or
  // axi_clk edge after a port change. A core release sends the next codeword, if any, so that its first
  // beat is sampled in the first cycle after the reset. With next_one_beat set, that beat alone is sent,
  // with the first and last marks, and ends undecoded. With open transfers, an AXI reset falls while a read
  // response is held by rready 0 and a write is first sampled at edge 2. The response must be withdrawn in the
  // cycle before edge 3 and the write must get no ready, so that no handshake falls on edge 3. Neither may get
  // a response, and the write must have no effect.
  task automatic reset_pulse(input bit core, input bit axi, input int phase, input int core_cycles,
                             input int axi_cycles, input bit hold_read, input bit hold_write,
                             input int junk_codeword, input int next_codeword, input bit open_transfers = 1'b0);
    longint      asserted;
    longint      asserted_axi;
    longint      core_released;
    longint      axi_released;
    longint      edge_number;
    longint      axi_edge;
    bit          core_due;
    bit          axi_due;
    int          first_count;
    logic [31:0] write_value;

    write_value   = 32'h0000_0107;
    core_released = -1;
    axi_released  = -1;
    axi_edge      = -1;
    if (axi)
      axi_acquire();

    // read response held open
    if (axi && open_transfers) begin
      axi_tick();
      s_axil_rready  <= 1'b0;
      s_axil_arvalid <= 1'b1;
      s_axil_araddr  <= ADDR_ID;
      axi_wait_ready(1'b0);
      s_axil_arvalid <= 1'b0;
      axi_tick();
      if (!now.rvalid)
        fail("read response not pending before the AXI reset");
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
      rst_n           = 1'b0;
      core_maybe_from = asserted;
      core_maybe_until = NEVER;
      llr_queue.delete();
      busy_expect     = BUSY_ANY;
      if (junk_codeword >= 0) begin
        llr_hold_until = asserted + 2;
        for (int beat = 0; beat < 3; beat++)
          llr_queue.push_back(own_beat(junk_codeword, beat, beat == 0, 1'b0, 2'd0));
      end
    end
    if (axi) begin
      axi_rst_n        = 1'b0;
      axi_protocol_off = 1'b1;
      busy_expect      = BUSY_ANY;
      held_done        = !(hold_read || hold_write);
    end

    forever begin
      clk_tick();
      edge_number = now.edge_number;

      // core domain; result beats at data_out up to edge 3 still count, later ones are lost
      if (core && edge_number == asserted + 2) begin
        result_queue.delete();
        result_beat   = 0;
        result_errors = 0;
        busy_expect   = BUSY_ANY;
      end
      if (core && edge_number >= asserted + 3 && (core_released < 0 || edge_number <= core_released + 4))
        if (now.llr_out_valid || now.data_out_valid)
          fail("chain output valid while the core is in reset");

      // AXI domain
      if (!edge_number[0]) begin
        axi_edge = now.axi_edge;
        if (core && axi_edge >= asserted_axi + 3 && (core_released < 0 || edge_number <= core_released + 2)
            && now.status_busy !== 1'b1)
          fail("status_busy 0 during a core reset");
        if (core && !axi && axi_started && axi_edge == asserted_axi + 2)
          fork
            axi_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.busy read during a core reset");
          join_none
        if (axi && axi_edge >= asserted_axi + (axi_started ? 2 : 3) &&
            (axi_released < 0 || axi_edge <= axi_released + 1))
          if (now.arready || ((now.awready || now.wready) && !(open_transfers && axi_edge == asserted_axi + 2)))
            fail("AXI ready while the AXI domain is in reset");
        if (axi && axi_edge >= asserted_axi + 3 && (axi_released < 0 || axi_edge <= axi_released + 1)) begin
          if (now.bvalid || now.rvalid)
            fail("AXI response valid while the AXI domain is in reset");
          if (now.status_busy !== 1'b1)
            fail("status_busy 0 during an AXI reset");
          if (now.status_irq !== 1'b0)
            fail("status_irq 1 during an AXI reset");
        end
        if (axi && open_transfers && axi_edge == asserted_axi) begin
          s_axil_awvalid <= 1'b1;
          s_axil_wvalid  <= 1'b1;
          s_axil_awaddr  <= ADDR_CONTROL;
          s_axil_wdata   <= 32'h0000_0105;
          s_axil_wstrb   <= 4'hF;
        end
        if (axi && axi_edge == asserted_axi + 1) begin
          s_axil_rready  <= !open_transfers;
          s_axil_bready  <= 1'b1;
          s_axil_arvalid <= hold_read;
          s_axil_araddr  <= ADDR_ID;
          if (!open_transfers) begin
            s_axil_awvalid <= hold_write;
            s_axil_wvalid  <= hold_write;
            s_axil_awaddr  <= ADDR_CONTROL;
            s_axil_wdata   <= write_value;
            s_axil_wstrb   <= 4'hF;
          end
        end
        if (axi && open_transfers && axi_edge == asserted_axi + 1)
          if (!now.rvalid || now.rdata != ID_VALUE)
            fail("read response dropped before the second edge after an AXI reset fell");
        if (axi && open_transfers && axi_edge == asserted_axi + 2) begin
          if (now.awready || now.wready)
            fail("write sampled at the second edge after an AXI reset fell got a ready");
          if (now.rvalid || now.bvalid)
            fail("AXI response valid in the cycle before the third edge after an AXI reset fell");
          s_axil_awvalid <= 1'b0;
          s_axil_wvalid  <= 1'b0;
        end
        if (axi && axi_released >= 0 && axi_edge == axi_released + 1)
          axi_protocol_off = 1'b0;
      end

      if (core && next_codeword >= 0 && core_released >= 0 && edge_number == core_released + 2 &&
          own_first_cycle != edge_number)
        fail("bench did not send the first beat in the first cycle after the core reset");

      // releases
      core_due = core && core_released < 0 &&
                 (core_cycles > 0 ? edge_number == asserted + core_cycles - 1 : release_request);
      axi_due  = axi && axi_released < 0 &&
                 (axi_cycles > 0 ? edge_number == asserted + axi_cycles - 1 : release_request);
      if (core_due || axi_due) begin
        if (core_due) begin
          rst_n            = 1'b1;
          monitors_on      = 1'b1;
          core_released    = cycle;
          core_reset_end   = core_released + 2;
          core_maybe_until = core_released + 1;
          llr_hold_until   = core_released + 1;
          data_force_at    = core_released + 2;
          if (next_codeword >= 0) begin
            first_count = own_first_count;
            if (next_one_beat) begin
              result_queue.push_back(undecoded_result(2'd1));
              llr_queue.push_back(own_beat(next_codeword, 0, 1'b1, 1'b1, 2'd1));
            end
            else begin
              result_queue.push_back(decoded_result(next_codeword, channel_of(next_codeword)));
              push_codeword(next_codeword, channel_of(next_codeword));
            end
            fork
              expect_busy_after_first(first_count);
            join_none
          end
        end
        if (axi_due) begin
          axi_rst_n    = 1'b1;
          axi_released = axi_cycle;
          axi_started  = 1'b1;
          if (open_transfers)
            s_axil_rready <= 1'b1;
          model_axi_reset();
          fork
            complete_held(axi_released, hold_read, hold_write, write_value);
          join_none
        end
      end

      if ((!core || (core_released >= 0 && edge_number >= core_released + 4)) &&
          (!axi || (axi_released >= 0 && axi_edge >= axi_released + 1)))
        break;
    end

    if (axi) begin
      wait (held_done);
      axi_lock = 1'b0;
    end
    release_request = 1'b0;
  endtask

  // status_busy must be 0 from the third axi_clk edge after the core's reset ends, with nothing sent.
  task automatic expect_idle_after_reset(input longint reset_end);
    wait_axi_edges_after(reset_end, 4);
    if (now.status_busy !== 1'b0)
      fail("status_busy not 0 three axi_clk edges after a core reset ended");
    busy_expect = BUSY_ZERO;
  endtask

  task automatic idle_inputs();
    llr_in_valid    = 1'b0;
    llr_in_tag      = '0;
    llr_in_data     = '0;
    data_in_valid   = 1'b0;
    data_in_tag     = '0;
    data_in_data    = '0;
    s_axil_awvalid  = 1'b0;
    s_axil_awaddr   = '0;
    s_axil_wvalid   = 1'b0;
    s_axil_wdata    = '0;
    s_axil_wstrb    = '0;
    s_axil_bready   = 1'b1;
    s_axil_arvalid  = 1'b0;
    s_axil_araddr   = '0;
    s_axil_rready   = 1'b1;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
  endtask

  task automatic initial_reset();
    int llr_percent_saved;
    int data_percent_saved;
    rst_n           = 1'b0;
    axi_rst_n       = 1'b0;
    idle_inputs();
    llr_percent_saved  = llr_other_percent;
    data_percent_saved = data_other_percent;
    llr_other_percent  = 0;
    data_other_percent = 0;

    // Edges 0 to 8 see the ports low, so the reset is at least its minimum length from time 0.
    reset_pulse(1'b1, 1'b1, -1, CORE_RESET_MIN + 1, AXI_RESET_MIN + 1, 1'b0, 1'b0, -1, -1);
    llr_other_percent  = llr_percent_saved;
    data_other_percent = data_percent_saved;
    expect_idle_after_reset(core_reset_end);
  endtask

  // Waits until the own beats of the current codeword reach a count, so a reset falls mid-load.
  task automatic wait_own_beats(input int count);
    int start;
    start = own_beats_seen;
    wait (own_beats_seen >= start + count);
  endtask

  task automatic print_figures(input bit iteration);
    if (iteration)
      $display("FIGURE iteration_cycles %0d", perf_iteration_max);
    if (perf_turn_max != 0)
      $display("FIGURE turnaround_cycles %0d", perf_turn_max);
    if (chain_latency_max != 0)
      $display("FIGURE chain_latency_cycles %0d", chain_latency_max);
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  // Clean codewords back to back, each sent as soon as the previous result is back and status_busy is 0.
  task automatic test_workload();
    longint started;
    instance_number   = 2'd2;
    llr_other_percent = 10;
    data_other_percent = 10;
    initial_reset();
    started = cycle;
    for (int i = 0; i < 5; i++) begin
      wait_idle();
      decode(find_codeword(CASE_CLEAN, i));
    end
    wait_idle();
    wait_checked();
    if (decoded_checked != 5)
      fail($sformatf("%0d of 5 codewords checked", decoded_checked));
    $display("workload: 5 codewords in %0d cycles", cycle - started);
    print_figures(1'b1);
  endtask

  // ==========================================================================
  // Test: noise
  // ==========================================================================

  // Codewords that converge slowly and codewords that reach a cap set through CONTROL, one of them at cap 24
  // with a word that depends on lane 13's last test pattern. The last one checks that a CONTROL write after
  // the first beat does not change the latched cap.
  task automatic test_noise();
    int n;
    int first_count;
    instance_number    = 2'd1;
    llr_other_percent  = 20;
    data_other_percent = 20;
    initial_reset();

    for (int i = 0; i < 2; i++) begin
      wait_idle();
      decode(find_codeword(CASE_HARD, i));
    end
    wait_idle();
    decode(find_codeword(CASE_FAIL, 0));
    wait_idle();
    decode(find_codeword(CASE_LAST_PATTERN, 0));
    wait_idle();

    n = find_codeword(CASE_FAIL, 1);
    if (n >= 0) begin
      set_cap(iter_max_of(n));
      first_count = own_first_count;
      decode(n);
      wait (own_first_count > first_count);
      axi_write(ADDR_CONTROL, 32'h0000_0010, 4'hF);
    end
    wait_idle();
    wait_checked();
    if (decoded_checked != 5)
      fail($sformatf("%0d of 5 codewords checked", decoded_checked));
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Test: special
  // ==========================================================================

  // All-zero LLRs, a located bit outside the list, LLRs of -8, a cap that ends decoding after a clean normal
  // iteration, and a cap of 0 that acts as 1.
  task automatic test_special();
    instance_number    = 2'd3;
    llr_other_percent  = 15;
    data_other_percent = 15;
    initial_reset();
    decode(find_codeword(CASE_ZERO, 0));
    wait_idle();
    decode(find_codeword(CASE_UNLISTED, 0));
    wait_idle();
    decode(find_codeword(CASE_MINUS8, 0));
    wait_idle();
    decode(find_codeword(CASE_CAP_CLEAN, 0));
    wait_idle();
    decode(find_codeword(CASE_CAP_ZERO, 0));
    wait_idle();
    wait_checked();
    if (decoded_checked != 5)
      fail($sformatf("%0d of 5 codewords checked", decoded_checked));
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Test: chain
  // ==========================================================================

  // Own beats interleaved with other instances' beats on the LLR chain, and a data chain that is full for
  // long stretches, so result beats wait for empty slots.
  task automatic test_chain();
    instance_number    = 2'd0;
    initial_reset();

    // pass-through only
    llr_other_percent  = 100;
    data_other_percent = 100;
    repeat (300) @(posedge clk);
    llr_other_percent  = 50;
    data_other_percent = 50;
    repeat (300) @(posedge clk);

    for (int i = 0; i < 2; i++) begin
      own_percent       = (i == 0) ? 50 : 25;
      llr_other_percent = 70;
      wait_idle();
      decode(find_codeword(CASE_CLEAN, 3 * i));
      fork
        begin
          while (result_queue.size() != 0) begin
            data_other_percent = 100;
            repeat (400) @(posedge clk);
            data_other_percent = 60;
            repeat (150) @(posedge clk);
          end
          data_other_percent = 30;
        end
      join_none
      wait_results();
      if (result_last_cycle - result_first_cycle < RESULT_BEATS + 100)
        fail($sformatf("result beats took only %0d cycles on a busy data chain",
                       result_last_cycle - result_first_cycle));
      $display("chain: codeword %0d result beats over %0d cycles", i, result_last_cycle - result_first_cycle);
    end
    own_percent = 100;
    wait_idle();
    wait_checked();
    if (decoded_checked != 2)
      fail($sformatf("%0d of 2 codewords checked", decoded_checked));
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Test: protocol
  // ==========================================================================

  task automatic send_malformed(input int n, input logic [1:0] channel, input int beats, input int last_at,
                                input bit marked);
    int first_count;
    first_count = own_first_count;
    busy_expect = BUSY_ANY;
    for (int beat = 0; beat < beats; beat++)
      llr_queue.push_back(own_beat(n, beat, marked && beat == 0, beat == last_at, channel));
    if (marked) begin
      result_queue.push_back(undecoded_result(channel));
      fork
        expect_busy_after_first(first_count);
      join_none
    end
  endtask

  // Unmarked, short, single-beat, unterminated and timed-out codewords, gaps of 1,023 and 1,024 cycles,
  // and beats for a busy instance during loading, decoding and unloading.
  task automatic test_protocol();
    int     clean_a;
    int     clean_b;
    int     clean_c;
    longint last_accepted;
    instance_number    = 2'd1;
    llr_other_percent  = 20;
    data_other_percent = 20;
    clean_a            = find_codeword(CASE_CLEAN, 1);
    clean_b            = find_codeword(CASE_CLEAN, 2);
    clean_c            = find_codeword(CASE_CLEAN, 4);
    initial_reset();

    // unmarked beats while idle
    for (int beat = 1; beat < 17; beat++)
      llr_queue.push_back(own_beat(clean_a, beat, 1'b0, 1'b0, 2'd2));
    wait_llr_sent();
    repeat (16) @(posedge axi_clk);
    expect_events(EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS after unmarked beats");
    axi_expect(ADDR_COUNT, 32'h0, 32'hFFFF_FFFF, "COUNT after unmarked beats");
    clear_events(EVENT_MALFORMED);
    expect_events(32'h0, 32'hFFFF_FFFF, "EVENTS after clearing malformed");

    // short, single beat, unterminated
    send_malformed(clean_a, 2'd1, 100, 99, 1'b1);
    wait_idle();
    wait_checked();
    expect_events(EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS after a short codeword");
    clear_events(EVENT_MALFORMED);
    send_malformed(clean_a, 2'd2, 1, 0, 1'b1);
    wait_idle();
    wait_checked();
    expect_events(EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS after a single-beat codeword");
    clear_events(EVENT_MALFORMED);
    send_malformed(clean_a, 2'd3, 512, -1, 1'b1);
    wait_idle();
    wait_checked();
    expect_events(EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS after an unterminated codeword");
    clear_events(EVENT_MALFORMED);

    // A gap of 1,023 empty cycles holds a dropped beat, which must not restart the count.
    own_percent = 100;
    busy_expect = BUSY_ANY;
    set_cap(iter_max_of(clean_b));
    result_queue.push_back(decoded_result(clean_b, 2'd0));
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      llr_queue.push_back(own_beat(clean_b, beat, beat == 0, beat == LLR_BEATS - 1, 2'd0));
      if (beat == 200) begin
        for (int gap = 0; gap < LOAD_GAP_LIMIT - 1; gap++)
          llr_queue.push_back(gap == 500 ? own_beat(clean_a, 7, 1'b0, 1'b0, 2'd3) : gap_slot());
      end
    end
    wait_idle();
    wait_checked();
    expect_events(EVENT_OVERRUN, 32'hFFFF_FFFF, "EVENTS after a gap of 1,023 cycles");
    clear_events(EVENT_OVERRUN);

    // A gap of 1,024 empty cycles ends the codeword; the beats after it are dropped.
    busy_expect = BUSY_ANY;
    result_queue.push_back(undecoded_result(2'd1));
    for (int beat = 0; beat < 100; beat++)
      llr_queue.push_back(own_beat(clean_b, beat, beat == 0, 1'b0, 2'd1));
    for (int gap = 0; gap < LOAD_GAP_LIMIT; gap++)
      llr_queue.push_back(gap == 300 ? own_beat(clean_b, 5, 1'b1, 1'b0, 2'd1) : gap_slot());
    for (int beat = 100; beat < 110; beat++)
      llr_queue.push_back(own_beat(clean_b, beat, 1'b0, 1'b0, 2'd1));
    wait (llr_queue.size() <= 10 + LOAD_GAP_LIMIT);
    last_accepted = cycle;
    wait_idle();
    wait_checked();
    if (result_first_cycle - last_accepted < LOAD_GAP_LIMIT)
      fail($sformatf("timeout result started %0d cycles after the last beat", result_first_cycle - last_accepted));
    expect_events(EVENT_TIMEOUT | EVENT_OVERRUN, 32'hFFFF_FFFF, "EVENTS after a gap of 1,024 cycles");
    clear_events(EVENT_TIMEOUT | EVENT_OVERRUN);

    // Beats for a busy instance: other channel and a repeated first mark while loading, a whole codeword
    // while decoding.
    own_percent = 60;
    busy_expect = BUSY_ANY;
    set_cap(iter_max_of(clean_c));
    result_queue.push_back(decoded_result(clean_c, 2'd2));
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      llr_queue.push_back(own_beat(clean_c, beat, beat == 0, beat == LLR_BEATS - 1, 2'd2));
      if (beat == 100)
        llr_queue.push_back(own_beat(clean_a, beat, 1'b0, 1'b0, 2'd3));
      if (beat == 200)
        llr_queue.push_back(own_beat(clean_a, 0, 1'b1, 1'b0, 2'd2));
      if (beat == 300)
        llr_queue.push_back(own_beat(clean_a, 0, 1'b1, 1'b0, 2'd0));
    end
    wait_llr_sent();
    expect_events(EVENT_OVERRUN, 32'hFFFF_FFFF, "EVENTS after beats for a loading instance");
    clear_events(EVENT_OVERRUN);
    own_percent = 100;
    repeat (1000) @(posedge clk);
    push_codeword(clean_a, 2'd3);
    wait_llr_sent();
    expect_events(EVENT_OVERRUN, 32'hFFFF_FFFF, "EVENTS after a codeword for a decoding instance");
    clear_events(EVENT_OVERRUN);

    // a beat while unloading
    wait (result_beat > 0);
    llr_queue.push_back(own_beat(clean_a, 0, 1'b1, 1'b0, 2'd3));
    wait_idle();
    wait_checked();
    expect_events(EVENT_OVERRUN, 32'hFFFF_FFFF, "EVENTS after a beat for an unloading instance");
    clear_events(EVENT_OVERRUN);

    // the codeword that was dropped, now decoded over the previous one's memories
    decode(clean_a);
    wait_idle();
    wait_checked();
    expect_events(32'h0, 32'hFFFF_FFFF, "EVENTS at the end");
    if (decoded_checked != 3)
      fail($sformatf("%0d of 3 decoded codewords checked", decoded_checked));
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Test: axi
  // ==========================================================================

  task automatic test_axi();
    logic [31:0] value;
    logic [31:0] read_value;
    longint      read_edge;
    longint      write_edge;
    int          waited;
    int          n;
    instance_number = 2'd2;
    initial_reset();

    // reset values
    axi_expect(ADDR_ID,        ID_VALUE,      32'hFFFF_FFFF, "ID");
    axi_expect(ADDR_CONTROL,   CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL reset value");
    axi_expect(ADDR_STATUS,    32'h0,         32'hFFFF_FFFF, "STATUS reset value");
    axi_expect(ADDR_EVENTS,    32'h0,         32'hFFFF_FFFF, "EVENTS reset value");
    axi_expect(ADDR_COUNT,     32'h0,         32'hFFFF_FFFF, "COUNT reset value");
    axi_expect(ADDR_RESULT,    32'h0,         32'hFFFF_FFFF, "RESULT reset value");
    axi_expect(ADDR_PERF_ITER, 32'h0,         32'hFFFF_FFFF, "PERF_ITER reset value");
    axi_expect(ADDR_PERF_TURN, 32'h0,         32'hFFFF_FFFF, "PERF_TURN reset value");

    // read-write bits, strobes, and address bits 1:0
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hF);
    axi_expect(ADDR_CONTROL, 32'h0000_013F, 32'hFFFF_FFFF, "CONTROL after writing ones");
    axi_write(ADDR_CONTROL, 32'h0000_0005, 4'h1);
    axi_expect(ADDR_CONTROL, 32'h0000_0105, 32'hFFFF_FFFF, "CONTROL after a byte 0 write");
    axi_write(ADDR_CONTROL, 32'hFFFF_FE2A, 4'h2);
    axi_expect(ADDR_CONTROL, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL after a byte 1 write");
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'hC);
    axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'h0);
    axi_expect(ADDR_CONTROL, 32'h0000_0005, 32'hFFFF_FFFF, "CONTROL after writes with no strobe on its bits");
    axi_write(ADDR_CONTROL | 12'h3, 32'h0000_0112, 4'hF);
    axi_expect(ADDR_CONTROL | 12'h2, 32'h0000_0112, 32'hFFFF_FFFF, "CONTROL at byte offsets 2 and 3");

    // read-only registers and unmapped addresses
    axi_write(ADDR_ID,        32'h0, 4'hF);
    axi_write(ADDR_STATUS,    32'hFFFF_FFFF, 4'hF);
    axi_write(ADDR_COUNT,     32'hFFFF_FFFF, 4'hF);
    axi_write(ADDR_RESULT,    32'hFFFF_FFFF, 4'hF);
    axi_write(ADDR_PERF_ITER, 32'hFFFF_FFFF, 4'hF);
    axi_write(ADDR_PERF_TURN, 32'hFFFF_FFFF, 4'hF);
    axi_expect(ADDR_ID,        ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    axi_expect(ADDR_STATUS,    32'h0,    32'hFFFF_FFFF, "STATUS after a write");
    axi_expect(ADDR_COUNT,     32'h0,    32'hFFFF_FFFF, "COUNT after a write");
    axi_expect(ADDR_RESULT,    32'h0,    32'hFFFF_FFFF, "RESULT after a write");
    axi_expect(ADDR_PERF_ITER, 32'h0,    32'hFFFF_FFFF, "PERF_ITER after a write");
    axi_expect(ADDR_PERF_TURN, 32'h0,    32'hFFFF_FFFF, "PERF_TURN after a write");
    for (int i = 0; i < 7; i++) begin
      logic [11:0] address;
      address = (i == 0) ? 12'h020 : (i == 1) ? 12'h024 : (i == 2) ? 12'h03C : (i == 3) ? 12'h104 :
                (i == 4) ? 12'h404 : (i == 5) ? 12'h80C : 12'hFFC;
      axi_write(address, 32'hFFFF_FFFF, 4'hF);
      axi_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("unmapped address %h", address));
    end
    axi_expect(ADDR_CONTROL, 32'h0000_0112, 32'hFFFF_FFFF, "CONTROL after writes to unmapped addresses");
    axi_expect(ADDR_EVENTS,  32'h0,         32'hFFFF_FFFF, "EVENTS after writes to unmapped addresses");

    // AW without W, then W without AW
    axi_acquire();
    axi_tick();
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr  <= ADDR_CONTROL;
    repeat (6) begin
      axi_tick();
      if (now.awready || now.wready)
        fail("write address accepted without write data");
    end
    s_axil_wvalid <= 1'b1;
    s_axil_wdata  <= 32'h0000_0009;
    s_axil_wstrb  <= 4'hF;
    axi_wait_ready(1'b1);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    model_write(ADDR_CONTROL, 32'h0000_0009, 4'hF);
    axi_wait_response(1'b1);
    s_axil_wvalid <= 1'b1;
    s_axil_wdata  <= 32'h0000_000A;
    repeat (6) begin
      axi_tick();
      if (now.awready || now.wready)
        fail("write data accepted without write address");
    end
    s_axil_awvalid <= 1'b1;
    axi_wait_ready(1'b1);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    model_write(ADDR_CONTROL, 32'h0000_000A, 4'hF);
    axi_wait_response(1'b1);
    axi_lock = 1'b0;
    axi_expect(ADDR_CONTROL, 32'h0000_000A, 32'hFFFF_FFFF, "CONTROL after split AW and W");

    // held write response blocks the next write
    axi_acquire();
    axi_tick();
    s_axil_bready  <= 1'b0;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    s_axil_awaddr  <= ADDR_CONTROL;
    s_axil_wdata   <= 32'h0000_000B;
    axi_wait_ready(1'b1);
    model_write(ADDR_CONTROL, 32'h0000_000B, 4'hF);
    s_axil_wdata <= 32'h0000_000C;
    repeat (8) begin
      axi_tick();
      if (now.awready)
        fail("write accepted while the previous write response is held");
    end
    if (!now.bvalid)
      fail("write response not held without bready");
    s_axil_bready <= 1'b1;
    axi_wait_ready(1'b1);
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid  <= 1'b0;
    model_write(ADDR_CONTROL, 32'h0000_000C, 4'hF);
    axi_wait_response(1'b1);
    axi_lock = 1'b0;
    axi_expect(ADDR_CONTROL, 32'h0000_000C, 32'hFFFF_FFFF, "CONTROL after a held write response");

    // held read response blocks the next read
    axi_acquire();
    axi_tick();
    s_axil_rready  <= 1'b0;
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= ADDR_ID;
    axi_wait_ready(1'b0);
    s_axil_araddr <= ADDR_CONTROL;
    repeat (8) begin
      axi_tick();
      if (now.arready)
        fail("read accepted while the previous read response is held");
    end
    if (!now.rvalid || now.rdata != ID_VALUE)
      fail("read response not held without rready");
    s_axil_rready <= 1'b1;
    axi_wait_ready(1'b0);
    s_axil_arvalid <= 1'b0;
    axi_wait_response(1'b0);
    if (now.rdata != control_model)
      fail($sformatf("read after a held response returned %h, expected %h", now.rdata, control_model));
    axi_lock = 1'b0;

    // read and write of CONTROL presented together
    axi_acquire();
    axi_tick();
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= ADDR_CONTROL;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid  <= 1'b1;
    s_axil_awaddr  <= ADDR_CONTROL;
    s_axil_wdata   <= 32'h0000_0110;
    s_axil_wstrb   <= 4'hF;
    read_edge  = -1;
    write_edge = -1;
    read_value = '0;
    waited     = 0;
    while ((read_edge < 0 || write_edge < 0 || read_value == '0) && waited < AXI_WAIT) begin
      axi_tick();
      waited++;
      if (read_edge >= 0 && now.rvalid)
        read_value = now.rdata;
      if (read_edge < 0 && now.arready) begin
        read_edge       = now.axi_edge;
        s_axil_arvalid <= 1'b0;
      end
      if (write_edge < 0 && now.awready) begin
        write_edge      = now.axi_edge;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid  <= 1'b0;
      end
    end
    if (read_edge < 0 || write_edge < 0)
      fail("read and write presented together not both accepted");
    else begin
      value = (read_edge <= write_edge) ? control_model : 32'h0000_0110;
      if (read_value != value)
        fail($sformatf("read accepted at edge %0d with a write at %0d returned %h, expected %h",
                       read_edge, write_edge, read_value, value));
      $display("axi: read and write accepted at axi edges %0d and %0d", read_edge, write_edge);
    end
    model_write(ADDR_CONTROL, 32'h0000_0110, 4'hF);
    repeat (4) axi_tick();
    axi_lock = 1'b0;

    // write-one-to-clear on sticky events
    llr_queue.push_back(own_beat(find_codeword(CASE_CLEAN, 0), 3, 1'b0, 1'b0, 2'd0));
    wait_llr_sent();
    repeat (4) @(posedge axi_clk);
    expect_events(EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS after an unmarked beat");
    clear_events(32'hFFFF_FFFB);
    axi_write(ADDR_EVENTS, 32'hFFFF_FFFF, 4'h0);
    expect_events(EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS after writes that do not hit malformed");
    clear_events(EVENT_MALFORMED);
    expect_events(32'h0, 32'hFFFF_FFFF, "EVENTS after clearing malformed");

    // busy and irq around a decode
    auto_check = 1'b0;
    n = find_codeword(CASE_CLEAN, 2);
    axi_write(ADDR_CONTROL, 32'h0000_0100 | 32'(iter_max_of(n)), 4'hF);
    decode(n);
    wait (busy_expect == BUSY_ONE);
    axi_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS while decoding");
    axi_tick();
    if (now.status_irq !== 1'b0)
      fail("status_irq 1 before done");
    wait_idle();
    axi_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after decoding");
    axi_expect(ADDR_EVENTS, EVENT_DONE, 32'hFFFF_FFFF, "EVENTS after decoding");
    repeat (2) axi_tick();
    if (now.status_irq !== 1'b1)
      fail("status_irq 0 with done and irq_enable");
    axi_write(ADDR_CONTROL, 32'(iter_max_of(n)), 4'hF);
    repeat (2) axi_tick();
    if (now.status_irq !== 1'b0)
      fail("status_irq 1 after irq_enable cleared");
    axi_write(ADDR_CONTROL, 32'h0000_0100 | 32'(iter_max_of(n)), 4'hF);
    repeat (2) axi_tick();
    if (now.status_irq !== 1'b1)
      fail("status_irq 0 after irq_enable set again");
    wait (ended_queue.size() == 0 && !checker_busy);
    check_ended('{n, {instance_number, channel_of(n)}, !success_of(n), 1'b0, 1'b0});
    repeat (2) axi_tick();
    if (now.status_irq !== 1'b0)
      fail("status_irq 1 after done cleared");
    axi_write(ADDR_CONTROL, 32'(iter_max_of(n)), 4'hF);
    auto_check = 1'b1;
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Test: reset_core
  // ==========================================================================

  task automatic expect_registers_kept(input logic [31:0] events, input logic [31:0] result, input string when);
    axi_expect(ADDR_CONTROL, control_model, 32'hFFFF_FFFF, {"CONTROL ", when});
    axi_expect(ADDR_EVENTS,  events,  32'hFFFF_FFFF, {"EVENTS ", when});
    axi_expect(ADDR_COUNT,   {16'(count_success), 16'(count_ended)}, 32'hFFFF_FFFF, {"COUNT ", when});
    axi_expect(ADDR_RESULT,  result,  32'hFFFF_FFFF, {"RESULT ", when});
    axi_expect(ADDR_STATUS,  32'h2,   32'hFFFF_FFFE, {"STATUS ", when});
  endtask

  task automatic expect_result_copies(input logic [31:0] result, input logic [31:0] iteration,
                                      input logic [31:0] turnaround, input string step);
    axi_expect(ADDR_RESULT,    result,     32'hFFFF_FFFF, {"RESULT ", step});
    axi_expect(ADDR_PERF_ITER, iteration,  32'hFFFF_FFFF, {"PERF_ITER ", step});
    axi_expect(ADDR_PERF_TURN, turnaround, 32'hFFFF_FFFF, {"PERF_TURN ", step});
  endtask

  // Asserts the AXI reset, with the core reset when core is set, and after AXI_RESET_MIN clk cycles, when the
  // synchronizers hold their reset, sets test_mode to the given value. The caller releases the resets.
  task automatic hold_resets_for_mode(input logic mode, input bit core);
    axi_acquire();
    axi_tick();
    if (core)
      rst_n = 1'b0;
    axi_rst_n        = 1'b0;
    axi_protocol_off = 1'b1;
    busy_expect      = BUSY_ANY;
    repeat (AXI_RESET_MIN)
      clk_tick();
    test_mode = mode;
    repeat (2)
      clk_tick();
  endtask

  // In test mode the RESULT and PERF copies load the core's result registers at every axi_clk edge, so an AXI
  // reset alone leaves them at the core's values, and a core reset clears them. Codeword last is the one that
  // func mode ended with. No codeword is decoded in test mode, whose decoded words the interface does not
  // define.
  task automatic test_mode_phase(input int last);
    logic [31:0] result;
    logic [31:0] iteration;
    logic [31:0] turnaround;
    longint      released;

    result     = result_word(last, channel_of(last), success_of(last), iterations_of(last));
    iteration  = 32'(longest_of(last));
    turnaround = perf_turn_word(last);
    expect_result_copies(result, iteration, turnaround, "in func mode before test mode");

    // AXI reset alone, test_mode set while it is held
    llr_other_percent  = 0;
    data_other_percent = 0;
    repeat (CHAIN_LATENCY + 1)
      axi_tick();
    hold_resets_for_mode(1'b1, 1'b0);

    // The domain leaves reset at the first edge after the release, because test mode takes the reset port
    // past the synchronizer.
    axi_rst_n = 1'b1;
    released  = cycle;
    model_axi_reset();
    expect_idle_after_reset(released);
    axi_protocol_off = 1'b0;
    axi_lock         = 1'b0;
    expect_result_copies(result, iteration, turnaround, "in test mode after an AXI reset alone");

    // core reset alone
    axi_tick();
    rst_n       = 1'b0;
    busy_expect = BUSY_ANY;
    repeat (CORE_RESET_MIN)
      clk_tick();
    rst_n    = 1'b1;
    released = cycle;
    expect_idle_after_reset(released);
    expect_result_copies(32'h0, 32'h0, 32'h0, "in test mode after a core reset alone");
    axi_expect(ADDR_COUNT, {16'(count_success), 16'(count_ended)}, 32'hFFFF_FFFF,
               "COUNT in test mode after a core reset alone");

    // both resets
    hold_resets_for_mode(1'b1, 1'b1);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    released  = cycle;
    model_axi_reset();
    expect_idle_after_reset(released);
    axi_protocol_off = 1'b0;
    axi_lock         = 1'b0;
    axi_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in test mode after both resets");
    expect_result_copies(32'h0, 32'h0, 32'h0, "in test mode after both resets");

    // back to func mode
    hold_resets_for_mode(1'b0, 1'b1);
    axi_lock = 1'b0;
    initial_reset();
  endtask

  // Core resets alone, mid-load and mid-decode, asserted and released in both clk phases of an axi_clk cycle.
  // Then the test mode phase, in which RESULT and PERF follow the core's result registers.
  task automatic test_reset_core();
    int          clean [5];
    logic [31:0] result;
    instance_number    = 2'd0;
    llr_other_percent  = 30;
    data_other_percent = 30;
    for (int i = 0; i < 5; i++)
      clean[i] = find_codeword(CASE_CLEAN, i);
    initial_reset();

    // a decoded codeword and a sticky event to keep
    axi_write(ADDR_CONTROL, 32'h0000_010E, 4'hF);
    decode(clean[0]);
    wait_idle();
    wait_checked();
    llr_queue.push_back(own_beat(clean[1], 9, 1'b0, 1'b0, 2'd1));
    wait_llr_sent();
    repeat (4) @(posedge axi_clk);
    result = {12'h0, instance_number, channel_of(clean[0]), 6'h0, 2'b01, 2'h0, 6'(iterations_of(clean[0]))};
    expect_registers_kept(EVENT_MALFORMED, result, "before the core resets");

    // mid-load, assert and release in phase 0, beats with a first mark during the reset
    decode(clean[1]);
    wait_own_beats(200);
    reset_pulse(1'b1, 1'b0, 0, CORE_RESET_MIN, 0, 1'b0, 1'b0, clean[2], -1);
    expect_idle_after_reset(core_reset_end);
    expect_registers_kept(EVENT_MALFORMED, result, "after a core reset mid-load");

    // mid-decode, phase 1, the next codeword sent in the first cycle after the reset
    decode(clean[2]);
    wait_llr_sent();
    repeat (2500) @(posedge clk);
    reset_pulse(1'b1, 1'b0, 1, CORE_RESET_MIN, 0, 1'b0, 1'b0, -1, clean[3]);
    wait_own_beats(100);
    expect_registers_kept(EVENT_MALFORMED, result, "after a core reset mid-decode");

    // mid-decode again, asserted in phase 0 and released in phase 1
    wait_llr_sent();
    repeat (3000) @(posedge clk);
    reset_pulse(1'b1, 1'b0, 0, CORE_RESET_MIN + 1, 0, 1'b0, 1'b0, -1, clean[4]);

    // mid-load, asserted in phase 1 and released in phase 0
    wait_own_beats(300);
    reset_pulse(1'b1, 1'b0, 1, CORE_RESET_MIN + 1, 0, 1'b0, 1'b0, -1, clean[1]);
    wait_idle();
    wait_checked();
    if (decoded_checked != 2)
      fail($sformatf("%0d of 2 decoded codewords checked", decoded_checked));
    axi_expect(ADDR_EVENTS, EVENT_MALFORMED, 32'hFFFF_FFFF, "EVENTS at the end");
    test_mode_phase(clean[1]);
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Test: reset_axi
  // ==========================================================================

  // AXI resets alone while the core loads and decodes; the latched cap stays, the chains pass on every
  // beat, and an access held through the reset completes after it.
  task automatic test_reset_axi();
    int n;
    instance_number    = 2'd3;
    llr_other_percent  = 30;
    data_other_percent = 30;
    initial_reset();
    decode(find_codeword(CASE_CLEAN, 0));
    wait_idle();
    wait_checked();

    // mid-decode of a capped codeword, phase 0, held read
    n = find_codeword(CASE_FAIL, 0);
    axi_write(ADDR_CONTROL, 32'h0000_0100 | 32'(iter_max_of(n)), 4'hF);
    decode(n);
    wait_llr_sent();
    repeat (2000) @(posedge clk);
    reset_pulse(1'b0, 1'b1, 0, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1, -1);
    axi_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after an AXI reset");
    axi_expect(ADDR_EVENTS,  32'h0,         32'hFFFF_FFFF, "EVENTS after an AXI reset");
    axi_expect(ADDR_COUNT,   32'h0,         32'hFFFF_FFFF, "COUNT after an AXI reset");
    axi_expect(ADDR_RESULT,  32'h0,         32'hFFFF_FFFF, "RESULT after an AXI reset");
    axi_expect(ADDR_PERF_ITER, 32'h0,       32'hFFFF_FFFF, "PERF_ITER after an AXI reset");
    axi_expect(ADDR_PERF_TURN, 32'h0,       32'hFFFF_FFFF, "PERF_TURN after an AXI reset");
    axi_expect(ADDR_STATUS,  32'h1,         32'hFFFF_FFFF, "STATUS after an AXI reset while decoding");
    wait_idle();
    wait_checked();

    // mid-load, phase 1, a write of cap 7 held through it
    n = find_codeword(CASE_HARD, 0);
    decode(n);
    wait_own_beats(150);
    reset_pulse(1'b0, 1'b1, 1, 0, AXI_RESET_MIN, 1'b0, 1'b1, -1, -1);
    axi_expect(ADDR_CONTROL, 32'h0000_0107, 32'hFFFF_FFFF, "CONTROL written in the first cycle after an AXI reset");
    wait_idle();
    wait_checked();

    // a reset over the end of a codeword: its events are lost
    n = find_codeword(CASE_CLEAN, 1);
    set_cap(iter_max_of(n));
    decode(n);
    wait_llr_sent();
    auto_check = 1'b0;
    repeat (1000) @(posedge clk);
    fork
      begin
        wait_results();
        repeat (100) @(posedge clk);
        release_request = 1'b1;
      end
    join_none
    reset_pulse(1'b0, 1'b1, 0, 0, 0, 1'b1, 1'b1, -1, -1);
    wait_idle();
    ended_queue.delete();
    auto_check = 1'b1;
    axi_expect(ADDR_EVENTS, 32'h0, 32'hFFFF_FFFF, "EVENTS after an AXI reset over a codeword's end");
    axi_expect(ADDR_COUNT,  32'h0, 32'hFFFF_FFFF, "COUNT after an AXI reset over a codeword's end");
    axi_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after an AXI reset over a codeword's end");
    axi_expect(ADDR_RESULT, 32'h0, 32'hFFFF_FFFF, "RESULT after an AXI reset over a codeword's end");

    // and the next codeword is recorded as usual
    decode(find_codeword(CASE_CLEAN, 2));
    wait_idle();
    wait_checked();
    if (decoded_checked != 4)
      fail($sformatf("%0d of 4 decoded codewords checked", decoded_checked));
    print_figures(1'b0);
  endtask

  // ==========================================================================
  // Both resets in mid-traffic
  // ==========================================================================

  // Both resets mid-decode in phase 0, released together, with the next codeword and a held read in the first
  // cycle after them. Then both mid-load in phase 1, the core released one cycle after the AXI domain, with a
  // held write.
  task automatic resets_both_mid_traffic();
    int clean [4];
    for (int i = 0; i < 4; i++)
      clean[i] = find_codeword(CASE_CLEAN, i);
    axi_write(ADDR_CONTROL, 32'h0000_010C, 4'hF);
    decode(clean[0]);
    wait_idle();
    wait_checked();

    decode(clean[1]);
    wait_llr_sent();
    repeat (1500) @(posedge clk);
    reset_pulse(1'b1, 1'b1, 0, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1, 1'b0, -1, clean[2]);
    axi_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after both resets");
    axi_expect(ADDR_COUNT,   32'h0,         32'hFFFF_FFFF, "COUNT after both resets");
    axi_expect(ADDR_RESULT,  32'h0,         32'hFFFF_FFFF, "RESULT after both resets");

    wait_own_beats(250);
    reset_pulse(1'b1, 1'b1, 1, CORE_RESET_MIN + 1, AXI_RESET_MIN, 1'b0, 1'b1, clean[0], clean[3]);
    axi_expect(ADDR_CONTROL, 32'h0000_0107, 32'hFFFF_FFFF, "CONTROL written in the first cycle after both resets");
    wait_idle();
    wait_checked();
  endtask

  // ==========================================================================
  // Random starts and reset sweeps
  // ==========================================================================

  // Output data registers are never reset, so a run from random flop contents shows them before the first
  // clock edge. A run that should start so and does not fails here.
  task automatic expect_random_start();
    #(period_ns / 4);
    if (llr_out_data == '0 && data_out_data == '0 && s_axil_rdata == '0)
      fail("the run did not start from random register contents (+verilator+rand+reset+2 missing)");
  endtask

  function automatic logic [31:0] result_word(input int n, input logic [1:0] channel, input bit success,
                                              input int iterations);
    return {12'h0, instance_number, channel, 6'h0, 1'b0, success, 2'h0, 6'(iterations)};
  endfunction

  function automatic logic [31:0] perf_turn_word(input int n);
    return {16'(stalls_of(n)), 10'h0, 6'(turnaround_of(n))};
  endfunction

  task automatic expect_reset_values(input logic [31:0] status, input string when);
    axi_expect(ADDR_CONTROL,   control_model, 32'hFFFF_FFFF, {"CONTROL ", when});
    axi_expect(ADDR_EVENTS,    32'h0,         32'hFFFF_FFFF, {"EVENTS ", when});
    axi_expect(ADDR_COUNT,     32'h0,         32'hFFFF_FFFF, {"COUNT ", when});
    axi_expect(ADDR_RESULT,    32'h0,         32'hFFFF_FFFF, {"RESULT ", when});
    axi_expect(ADDR_PERF_ITER, 32'h0,         32'hFFFF_FFFF, {"PERF_ITER ", when});
    axi_expect(ADDR_PERF_TURN, 32'h0,         32'hFFFF_FFFF, {"PERF_TURN ", when});
    axi_expect(ADDR_STATUS,    status,        32'hFFFF_FFFF, {"STATUS ", when});
  endtask

  // Queues codeword n so that its first beat is sampled at clk edge first_edge.
  task automatic send_at(input int n, input logic [1:0] channel, input longint first_edge, input bit fail_mark,
                         input bit tags_only);
    int first_count;
    if (llr_queue.size() != 0 || cycle > first_edge - 1)
      fail($sformatf("bench cannot send a first beat at edge %0d", first_edge));
    llr_hold_until = first_edge - 1;
    first_count    = own_first_count;
    busy_expect    = BUSY_ANY;
    result_queue.push_back('{n, {instance_number, channel}, fail_mark, 1'b0, tags_only});
    push_codeword(n, channel);
    fork
      expect_busy_after_first(first_count);
    join_none
  endtask

  // Returns a quarter period after clk edge target - 1, so that a port changed then is first sampled at edge
  // target.
  task automatic wait_for_edge(input longint target);
    while (cycle < target)
      clk_tick();
    if (cycle != target)
      fail($sformatf("sweep reached edge %0d after its target %0d", cycle, target));
  endtask

  // Edges from a codeword's first beat to the loading of its last result beat, with the data chain empty.
  // The sweeps place their resets from this figure, and each codeword that ends checks it again.
  task automatic calibrate_end(input int n);
    longint first_edge;
    data_other_percent = 0;
    wait_idle();
    first_edge = cycle + 8;
    send_at(n, 2'd0, first_edge, !success_of(n), 1'b0);
    wait_idle();
    wait_checked();
    if (own_first_cycle != first_edge)
      fail($sformatf("first beat sampled at edge %0d, sent for %0d", own_first_cycle, first_edge));
    end_offset = result_last_cycle - 1 - first_edge;
    $display("sweep: codeword %0d loads its last result beat %0d edges after its first beat", n, end_offset);
  endtask

  task automatic check_sweep_end(input longint first_edge, input longint loaded, input longint reset_edge,
                                 input int done_before, output bit ended);
    ended = results_done != done_before;
    if (own_first_cycle != first_edge)
      fail($sformatf("first beat sampled at edge %0d, sent for %0d", own_first_cycle, first_edge));
    if (last_asserted + 2 != reset_edge)
      fail($sformatf("reset in reset from edge %0d, planned for %0d", last_asserted + 2, reset_edge));
    if (ended && result_last_cycle - 1 != loaded)
      fail($sformatf("last result beat loaded at edge %0d, calibrated for %0d", result_last_cycle - 1, loaded));
    if (ended != (reset_edge > loaded))
      fail($sformatf("codeword %s, with the core in reset from edge %0d and its last beat due at edge %0d",
                     ended ? "ended" : "cut", reset_edge, loaded));
  endtask

  // Core resets of the minimum length with edge 3 on each edge from one before the loading of a codeword's
  // last result beat to past the axi_clk edge that samples its done event, with the first beat on an even and
  // on an odd edge. A cut codeword records nothing. An ended one is recorded once when the core is still out
  // of reset at the sampling edge, and otherwise once or not at all, with failed, COUNT, RESULT and PERF
  // together. With irq_enable set, status_irq rises with a recorded done event only, and falls when it is
  // cleared.
  task automatic sweep_core_reset(input int n);
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] perf_iteration;
    logic [31:0] perf_turn;
    logic [31:0] status;
    logic [31:0] result_kept;
    longint      first_edge;
    longint      loaded;
    longint      sampled;
    longint      reset_edge;
    int          done_before;
    bit          ended;
    bit          recorded;
    string       outcome;
    string       record;
    logic [1:0]  channel;
    logic [31:0] done_events;
    done_events = success_of(n) ? EVENT_DONE : EVENT_DONE | EVENT_FAILED;
    result_kept = result_word(n, 2'd0, success_of(n), iterations_of(n));
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -1; offset <= 5; offset++) begin
        channel    = 2'(offset + 2);
        first_edge = cycle + 8;
        if (first_edge % 2 != parity)
          first_edge++;
        send_at(n, channel, first_edge, !success_of(n), 1'b0);
        loaded      = first_edge + end_offset;
        sampled     = loaded + 2 + (loaded % 2);
        reset_edge  = loaded + offset;
        done_before = results_done;
        irq_first   = -1;
        irq_watch   = 1'b1;
        wait_for_edge(reset_edge - 2);
        reset_pulse(1'b1, 1'b0, -1, CORE_RESET_MIN, 0, 1'b0, 1'b0, -1, -1);
        expect_idle_after_reset(core_reset_end);
        check_sweep_end(first_edge, loaded, reset_edge, done_before, ended);
        irq_watch = 1'b0;

        axi_read(ADDR_EVENTS, events);
        axi_read(ADDR_COUNT, count);
        axi_read(ADDR_RESULT, result);
        axi_read(ADDR_PERF_ITER, perf_iteration);
        axi_read(ADDR_PERF_TURN, perf_turn);
        axi_read(ADDR_STATUS, status);
        recorded = events[0];
        outcome = ended ? "ended" : "cut";
        record  = recorded ? "recorded" : "not recorded";
        $display("sweep: core reset from edge %0d, last beat loaded at %0d, done sampled at %0d: %s, %s",
                 reset_edge, loaded, sampled, outcome, record);
        if (recorded && !ended)
          fail("done recorded for a codeword cut by a core reset");
        if (!recorded && reset_edge >= sampled)
          fail("done event lost although the core left reset only after its sampling edge");
        if (recorded) begin
          count_ended++;
          count_success += int'(success_of(n));
          result_kept = result_word(n, channel, success_of(n), iterations_of(n));
        end
        if (events != (recorded ? done_events : 32'h0))
          fail($sformatf("EVENTS reads %h after a core reset over a codeword's end", events));
        if (control_model[8] && (recorded ? irq_first != sampled + 2 : irq_first >= 0))
          fail($sformatf("status_irq seen first before edge %0d, expected %0d", irq_first, recorded ? sampled + 2 : -1));
        if (count != {16'(count_success), 16'(count_ended)})
          fail($sformatf("COUNT reads %h, expected %h", count, {16'(count_success), 16'(count_ended)}));
        if (result != result_kept)
          fail($sformatf("RESULT reads %h, expected %h", result, result_kept));
        if (perf_iteration != 32'(longest_of(n)) || perf_turn != perf_turn_word(n))
          fail($sformatf("PERF reads %h and %h after a core reset over a codeword's end", perf_iteration, perf_turn));
        if (status != 32'h2)
          fail($sformatf("STATUS reads %h after a core reset over a codeword's end", status));
        if (recorded)
          clear_events(EVENT_DONE | EVENT_FAILED);
        repeat (2)
          axi_tick();
        if (now.status_irq !== 1'b0)
          fail("status_irq 1 with done cleared after a core reset");
      end
  endtask

  // AXI resets of the minimum length that fall after each clk edge from 15 before to 1 after the edge that
  // samples a codeword's done event, with irq_enable set. The event stays recorded only when sampled at or
  // after edge 3 of the release. One sampled before edge 3 of the assertion raises status_irq until that
  // edge.
  task automatic sweep_axi_reset(input int n);
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] perf_iteration;
    logic [31:0] perf_turn;
    logic [31:0] status;
    longint      first_edge;
    longint      loaded;
    longint      sampled;
    longint      fall_edge;
    longint      in_reset;
    longint      out_of_reset;
    bit          kept;
    bit          irq_expected;
    string       record;
    logic [1:0]  channel;
    for (int offset = -15; offset <= 1; offset++) begin
      channel = 2'(offset);
      axi_write(ADDR_CONTROL, 32'h0000_0110, 4'hF);
      first_edge = cycle + 8;
      send_at(n, channel, first_edge, !success_of(n), 1'b0);
      loaded       = first_edge + end_offset;
      sampled      = loaded + 2 + (loaded % 2);
      fall_edge    = sampled + offset;
      in_reset     = fall_edge + (fall_edge % 2) + 4;
      out_of_reset = fall_edge + AXI_RESET_MIN + ((fall_edge + AXI_RESET_MIN) % 2) + 4;
      kept         = sampled >= out_of_reset;
      irq_expected = sampled < in_reset;
      irq_first    = -1;
      irq_watch    = 1'b1;
      wait_for_edge(fall_edge);
      reset_pulse(1'b0, 1'b1, -1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1, -1);
      wait_idle();
      wait_checked();
      irq_watch = 1'b0;
      if (last_asserted != fall_edge)
        fail($sformatf("AXI reset fell before edge %0d, planned for %0d", last_asserted, fall_edge));
      if (result_last_cycle - 1 != loaded)
        fail($sformatf("last result beat loaded at edge %0d, calibrated for %0d", result_last_cycle - 1, loaded));

      axi_read(ADDR_EVENTS, events);
      axi_read(ADDR_COUNT, count);
      axi_read(ADDR_RESULT, result);
      axi_read(ADDR_PERF_ITER, perf_iteration);
      axi_read(ADDR_PERF_TURN, perf_turn);
      axi_read(ADDR_STATUS, status);
      record = events[0] ? "recorded" : "not recorded";
      $display("sweep: AXI reset from edge %0d to edge %0d, done sampled at %0d: %s, status_irq from %0d",
               in_reset, out_of_reset, sampled, record, irq_first);
      if (irq_expected ? irq_first != sampled + 2 : irq_first >= 0)
        fail($sformatf("status_irq seen first before edge %0d, expected %0d", irq_first,
                       irq_expected ? sampled + 2 : -1));
      if (kept) begin
        count_ended   = 1;
        count_success = int'(success_of(n));
      end
      if (events != (kept ? EVENT_DONE : 32'h0))
        fail($sformatf("EVENTS reads %h, expected %h", events, kept ? EVENT_DONE : 32'h0));
      if (count != {16'(count_success), 16'(count_ended)})
        fail($sformatf("COUNT reads %h, expected %h", count, {16'(count_success), 16'(count_ended)}));
      if (result != (kept ? result_word(n, channel, success_of(n), iterations_of(n)) : 32'h0))
        fail($sformatf("RESULT reads %h after an AXI reset over a codeword's end", result));
      if (perf_iteration != (kept ? 32'(longest_of(n)) : 32'h0) || perf_turn != (kept ? perf_turn_word(n) : 32'h0))
        fail($sformatf("PERF reads %h and %h after an AXI reset over a codeword's end", perf_iteration, perf_turn));
      if (status != (kept ? 32'h2 : 32'h0))
        fail($sformatf("STATUS reads %h after an AXI reset over a codeword's end", status));
      if (kept)
        clear_events(EVENT_DONE | EVENT_FAILED);
    end
  endtask

  // AXI resets of the minimum length whose edge 3, which returns CONTROL to its cap of 16, falls on each edge
  // from 3 before to 4 after the first beat of a codeword sent with a cap of 2, the first beat on an even and
  // on an odd edge. The codeword uses the cap held
  // in the cycle after its first beat: 16 decodes it in 3 iterations, 2 stops it at the cap without success.
  // Only the tags of the second outcome are checked, since the vectors hold no word for that cap.
  task automatic sweep_axi_cap(input int n);
    logic [31:0] expected;
    longint      first_edge;
    longint      fall_edge;
    longint      cap_edge;
    bit          full;
    logic [1:0]  channel;
    if (iterations_of(n) != 3 || !success_of(n) || iter_max_of(n) != 16)
      fail($sformatf("codeword %0d does not decode in 3 iterations at cap 16", n));
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -7; offset <= -1; offset++) begin
        channel = 2'(offset);
        axi_write(ADDR_CONTROL, 32'h0000_0002, 4'hF);
        first_edge = cycle + 24;
        if (first_edge % 2 != parity)
          first_edge++;
        fall_edge  = first_edge + offset;
        cap_edge   = fall_edge + (fall_edge % 2) + 4;
        full       = cap_edge <= first_edge;
        send_at(n, channel, first_edge, !full, !full);
        wait_for_edge(fall_edge);
        reset_pulse(1'b0, 1'b1, -1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1, -1);
        wait_idle();
        wait_checked();
        if (last_asserted != fall_edge)
          fail($sformatf("AXI reset fell before edge %0d, planned for %0d", last_asserted, fall_edge));
        if (own_first_cycle != first_edge)
          fail($sformatf("first beat sampled at edge %0d, sent for %0d", own_first_cycle, first_edge));
        $display("sweep: CONTROL reset at edge %0d, first beat at %0d: cap %0d", cap_edge, first_edge, full ? 16 : 2);

        count_ended   = 1;
        count_success = int'(full);
        expected      = full ? EVENT_DONE : EVENT_DONE | EVENT_FAILED;
        axi_expect(ADDR_EVENTS, expected, 32'hFFFF_FFFF, "EVENTS after a codeword around an AXI reset");
        axi_expect(ADDR_COUNT, {16'(count_success), 16'(count_ended)}, 32'hFFFF_FFFF, "COUNT");
        axi_expect(ADDR_RESULT, result_word(n, channel, full, full ? 3 : 2), 32'hFFFF_FFFF, "RESULT of the cap used");
        if (full) begin
          axi_expect(ADDR_PERF_ITER, 32'(longest_of(n)), 32'hFFFF_FFFF, "PERF_ITER");
          axi_expect(ADDR_PERF_TURN, perf_turn_word(n), 32'hFFFF_FFFF, "PERF_TURN");
        end
        clear_events(EVENT_DONE | EVENT_FAILED);
      end
  endtask

  // Both resets of the minimum length, asserted together with edge 3 of the core reset on each edge from one
  // before the loading of a codeword's last result beat to past the sampling of its done event. Whatever the
  // core delivered, the register file holds its reset values, and requests held through the resets complete
  // from their first cycle.
  task automatic sweep_both_reset(input int n);
    longint     first_edge;
    longint     loaded;
    longint     reset_edge;
    int         done_before;
    bit         ended;
    string      outcome;
    logic [1:0] channel;
    for (int parity = 0; parity < 2; parity++)
      for (int offset = -1; offset <= 5; offset++) begin
        channel    = 2'(offset + 2);
        first_edge = cycle + 8;
        if (first_edge % 2 != parity)
          first_edge++;
        send_at(n, channel, first_edge, !success_of(n), 1'b0);
        loaded      = first_edge + end_offset;
        reset_edge  = loaded + offset;
        done_before = results_done;
        wait_for_edge(reset_edge - 2);
        reset_pulse(1'b1, 1'b1, -1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1, 1'(offset % 2), -1, -1);
        check_sweep_end(first_edge, loaded, reset_edge, done_before, ended);
        outcome = ended ? "ended" : "cut";
        $display("sweep: both resets, core from edge %0d, last beat loaded at %0d: %s", reset_edge, loaded, outcome);
        repeat (8)
          axi_tick();
        if (now.status_busy !== 1'b0)
          fail("status_busy not 0 after both resets with the core idle");
        busy_expect = BUSY_ZERO;
        wait_checked();
        expect_reset_values(32'h0, "after both resets over a codeword's end");
      end
  endtask

  // ==========================================================================
  // Test: reset_event
  // ==========================================================================

  // Queues the beats that raise one sticky event, so that the edge that raises it, and returns as trigger,
  // has the given parity: an unmarked beat while idle (malformed), a beat of another channel after 8 beats
  // of a codeword (overrun), or the 1,024th empty edge after the 8 beats of a codeword (timeout). The last
  // beat sent returns as last_beat.
  task automatic send_sticky(input logic [31:0] kind, input int n, input int parity, output longint trigger,
                             output longint last_beat);
    longint first_edge;
    int     beats;
    int     lead;
    beats = (kind == EVENT_MALFORMED) ? 0 : 8;
    lead  = (kind == EVENT_TIMEOUT) ? beats - 1 + LOAD_GAP_LIMIT : beats;
    if (llr_queue.size() != 0)
      fail("bench cannot place an event behind queued beats");
    first_edge = cycle + 8;
    if ((first_edge + lead) % 2 != parity)
      first_edge++;
    trigger        = first_edge + lead;
    llr_hold_until = first_edge - 1;
    busy_expect    = BUSY_ANY;
    for (int beat = 0; beat < beats; beat++)
      llr_queue.push_back(own_beat(n, beat, beat == 0, 1'b0, 2'd1));
    if (kind == EVENT_TIMEOUT) begin
      result_queue.push_back(undecoded_result(2'd1));
      last_beat = first_edge + beats - 1;
    end
    else begin
      llr_queue.push_back(own_beat(n, beats, 1'b0, 1'b0, 2'd2));
      last_beat = trigger;
    end
  endtask

  // A core reset of the minimum length with edge 3 at offset edges after the trigger of a sticky event. The
  // event is recorded or not, nothing else is, and every other register keeps its value.
  task automatic cut_sticky_event(input logic [31:0] kind, input int n, input int parity, input int offset,
                                  output bit recorded);
    logic [31:0] events;
    logic [31:0] count;
    logic [31:0] result;
    logic [31:0] perf_iteration;
    logic [31:0] perf_turn;
    logic [31:0] status;
    longint      trigger;
    longint      last_beat;
    longint      reset_edge;
    send_sticky(kind, n, parity, trigger, last_beat);
    reset_edge = trigger + offset;
    irq_first  = -1;
    irq_watch  = 1'b1;
    wait_for_edge(reset_edge - 2);
    reset_pulse(1'b1, 1'b0, -1, CORE_RESET_MIN, 0, 1'b0, 1'b0, -1, -1);
    expect_idle_after_reset(core_reset_end);
    irq_watch = 1'b0;
    if (last_asserted + 2 != reset_edge)
      fail($sformatf("core in reset from edge %0d, planned for %0d", last_asserted + 2, reset_edge));
    if (own_last_cycle != last_beat)
      fail($sformatf("last own beat sampled at edge %0d, sent for %0d", own_last_cycle, last_beat));

    axi_read(ADDR_EVENTS, events);
    axi_read(ADDR_COUNT, count);
    axi_read(ADDR_RESULT, result);
    axi_read(ADDR_PERF_ITER, perf_iteration);
    axi_read(ADDR_PERF_TURN, perf_turn);
    axi_read(ADDR_STATUS, status);
    axi_expect(ADDR_CONTROL, control_model, 32'hFFFF_FFFF, "CONTROL after a core reset over an event");
    recorded = (events & kind) != 0;
    if (events != (recorded ? kind : 32'h0))
      fail($sformatf("EVENTS reads %h after a core reset %0d edges after the event's trigger, expected 0 or %h",
                     events, offset, kind));
    if (count != 32'h0 || result != 32'h0 || perf_iteration != 32'h0 || perf_turn != 32'h0)
      fail($sformatf("COUNT, RESULT or PERF changed by a core reset over an event: %h %h %h %h", count, result,
                     perf_iteration, perf_turn));
    if (status != 32'h0)
      fail($sformatf("STATUS reads %h after a core reset over an event, expected 0", status));
    if (irq_first >= 0)
      fail("status_irq 1 without a done event");
    if (recorded)
      clear_events(kind);
  endtask

  // Edge 3 of the reset on each edge from 2 to EVENT_CUT_LAST edges after the trigger, which falls on an even
  // and on an odd edge. A reset that comes later may record more but never less, a reset early in the window
  // must find the event still in flight, and one at its end must find it recorded.
  task automatic sweep_sticky(input logic [31:0] kind, input string name);
    int n;
    bit recorded;
    bit previous;
    bit lost;
    int first_recorded;
    n = find_codeword(CASE_CLEAN, 0);
    for (int parity = 0; parity < 2; parity++) begin
      previous       = 1'b0;
      lost           = 1'b0;
      first_recorded = -1;
      for (int offset = 2; offset <= EVENT_CUT_LAST; offset++) begin
        cut_sticky_event(kind, n, parity, offset, recorded);
        if (previous && !recorded)
          fail($sformatf("%s recorded with a core reset %0d edges after its trigger but not %0d edges after", name,
                         offset - 1, offset));
        if (!recorded)
          lost = 1'b1;
        if (recorded && first_recorded < 0)
          first_recorded = offset;
        previous = recorded;
      end
      $display("reset_event: %s on edge parity %0d, recorded with edge 3 of the core reset from %0d edges after it",
               name, parity, first_recorded);
      if (!lost)
        fail($sformatf("%s recorded with every core reset in the window, so no reset cut it", name));
      if (!previous)
        fail($sformatf("%s lost with a core reset %0d edges after its trigger", name, EVENT_CUT_LAST));
    end
  endtask

  // Core resets of the minimum length that cut each kind of core event: the sticky malformed, overrun and
  // timeout events, and the done and failed events of a codeword that stops at its cap. The reset is
  // asserted in both clk cycles of an axi_clk cycle, with status_irq enabled.
  task automatic test_reset_event();
    int n;
    instance_number    = 2'd2;
    llr_other_percent  = 20;
    data_other_percent = 20;
    n = find_codeword(CASE_CAP_ZERO, 0);
    initial_reset();
    axi_write(ADDR_CONTROL, 32'h0000_0110, 4'hF);
    sweep_sticky(EVENT_MALFORMED, "malformed");
    sweep_sticky(EVENT_OVERRUN, "overrun");
    sweep_sticky(EVENT_TIMEOUT, "timeout");

    axi_write(ADDR_CONTROL, 32'h0000_0100 | 32'(iter_max_of(n)), 4'hF);
    calibrate_end(n);
    auto_check = 1'b0;
    sweep_core_reset(n);
    if (decoded_checked != 1)
      fail($sformatf("%0d of 1 codewords checked", decoded_checked));
  endtask

  // ==========================================================================
  // Test: reset_start_core
  // ==========================================================================

  // From random register contents, the core reset alone at its minimum length while the AXI domain runs
  // unreset. Beats sent during the reset are not taken, a one-beat codeword sent in the first cycle after it
  // ends undecoded, the chains pass every other beat and status_busy follows the core. Then the AXI reset
  // alone at its minimum length, a decoded codeword, and core resets over the end of codewords.
  task automatic test_reset_start_core();
    int clean;
    int zero;
    instance_number    = 2'd2;
    llr_other_percent  = 30;
    data_other_percent = 30;
    auto_check         = 1'b0;
    clean              = find_codeword(CASE_CLEAN, 1);
    zero               = find_codeword(CASE_ZERO, 0);
    idle_inputs();
    rst_n     = 1'b0;
    axi_rst_n = 1'b1;
    expect_random_start();

    next_one_beat = 1'b1;
    reset_pulse(1'b1, 1'b0, -1, CORE_RESET_MIN, 0, 1'b0, 1'b0, clean, clean);
    next_one_beat = 1'b0;
    wait_idle();
    wait_checked();

    // AXI domain from its own random state
    reset_pulse(1'b0, 1'b1, 1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1, -1);
    expect_reset_values(32'h0, "after an AXI reset from random contents");
    auto_check = 1'b1;
    decode(clean);
    wait_idle();
    wait_checked();

    calibrate_end(zero);
    auto_check = 1'b0;
    sweep_core_reset(zero);
    if (decoded_checked != 2)
      fail($sformatf("%0d of 2 codewords checked", decoded_checked));
  endtask

  // ==========================================================================
  // Test: reset_start_axi
  // ==========================================================================

  // From random register contents, the AXI reset alone at its minimum length while the core runs unreset,
  // with a read held through it. Then the core reset alone at its minimum length with the next codeword sent
  // in its first cycle, an AXI reset with transfers open while the core loads, and AXI resets over the end of
  // codewords and around the latching of the cap.
  task automatic test_reset_start_axi();
    logic [31:0] value;
    int          zero;
    int          capped;
    instance_number    = 2'd1;
    llr_other_percent  = 30;
    data_other_percent = 30;
    auto_check         = 1'b0;
    zero               = find_codeword(CASE_ZERO, 0);
    capped             = find_codeword(CASE_CLEAN, 3);
    idle_inputs();
    rst_n     = 1'b1;
    axi_rst_n = 1'b0;
    expect_random_start();
    reset_pulse(1'b0, 1'b1, -1, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1, -1);
    axi_expect(ADDR_CONTROL, CONTROL_RESET, 32'hFFFF_FFFF, "CONTROL after an AXI reset from random contents");

    // core from its own random state; events that it raised before are cleared
    repeat (40) @(posedge clk);
    reset_pulse(1'b1, 1'b0, 0, CORE_RESET_MIN, 0, 1'b0, 1'b0, find_codeword(CASE_CLEAN, 2),
                find_codeword(CASE_CLEAN, 0));
    axi_read(ADDR_COUNT, value);
    count_ended   = int'(value[15:0]);
    count_success = int'(value[31:16]);
    clear_events(32'h1F);
    expect_events(32'h0, 32'hFFFF_FFFF, "EVENTS after clearing");
    auto_check = 1'b1;
    wait_idle();
    wait_checked();

    // open transfers while the core loads
    decode(find_codeword(CASE_CLEAN, 1));
    wait_own_beats(300);
    reset_pulse(1'b0, 1'b1, 0, 0, AXI_RESET_MIN, 1'b1, 1'b0, -1, -1, 1'b1);
    expect_reset_values(32'h1, "after an AXI reset with open transfers");
    wait_idle();
    wait_checked();

    calibrate_end(zero);
    auto_check = 1'b0;
    sweep_axi_reset(zero);
    sweep_axi_cap(capped);
    if (decoded_checked != 3)
      fail($sformatf("%0d of 3 codewords checked", decoded_checked));
  endtask

  // ==========================================================================
  // Test: reset_start_both
  // ==========================================================================

  // From random register contents, both resets together at their minimum lengths, with beats sent during them,
  // a codeword and a read in the first cycle after them. Then both resets mid-decode and mid-load, and both
  // resets over the end of codewords.
  task automatic test_reset_start_both();
    int zero;
    instance_number    = 2'd3;
    llr_other_percent  = 30;
    data_other_percent = 30;
    zero               = find_codeword(CASE_ZERO, 0);
    idle_inputs();
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    expect_random_start();
    reset_pulse(1'b1, 1'b1, -1, CORE_RESET_MIN, AXI_RESET_MIN, 1'b1, 1'b0, find_codeword(CASE_CLEAN, 1),
                find_codeword(CASE_CLEAN, 2));
    expect_reset_values(32'h1, "after both resets from random contents");
    wait_idle();
    wait_checked();
    resets_both_mid_traffic();

    calibrate_end(zero);
    auto_check = 1'b0;
    sweep_both_reset(zero);
    if (decoded_checked != 4)
      fail($sformatf("%0d of 4 codewords checked", decoded_checked));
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
      register_checker();
    join_none

    case (test)
      "workload":   begin watchdog_cycles = 120000; test_workload();   end
      "noise":      begin watchdog_cycles = 180000; test_noise();      end
      "special":    begin watchdog_cycles = 80000;  test_special();    end
      "chain":      begin watchdog_cycles = 80000;  test_chain();      end
      "protocol":   begin watchdog_cycles = 80000;  test_protocol();   end
      "axi":        begin watchdog_cycles = 40000;  test_axi();        end
      "reset_core": begin watchdog_cycles = 80000;  test_reset_core(); end
      "reset_axi":  begin watchdog_cycles = 120000; test_reset_axi();  end
      "reset_event": begin watchdog_cycles = 150000; test_reset_event(); end
      "reset_start_core": begin watchdog_cycles = 150000; test_reset_start_core(); end
      "reset_start_axi":  begin watchdog_cycles = 250000; test_reset_start_axi();  end
      "reset_start_both": begin watchdog_cycles = 150000; test_reset_start_both(); end
      default:      fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
