// ============================================================================
// gldpc_invariant_tb.sv
// Invariants inside gldpc_dec on every test vector
// ============================================================================

`timescale 1ns / 1ps

package gldpc_invariant_pkg;

  // Monitor instances
  int     lanes             = 0;
  int     ports             = 0;
  int     sequencers        = 0;
  int     prior_buffers     = 0;

  // Checked cycles, also by lane and by bank
  longint lane_beats [16]   = '{default: 0};
  longint lane_loads [16]   = '{default: 0};
  longint bank_forwards [4] = '{default: 0};
  longint prior_beats       = 0;
  longint posterior_beats   = 0;
  longint metric_cycles     = 0;
  longint competitor_cycles = 0;
  longint extrinsic_loads   = 0;
  longint forwards          = 0;
  longint core_cycles       = 0;
  longint last_reads        = 0;
  longint prior_writes      = 0;
  longint prior_reads       = 0;
  longint odd_bubbles       = 0;

  // Violations by invariant
  int     range_errors      = 0;
  int     metric_errors     = 0;
  int     forward_errors    = 0;
  int     stall_errors      = 0;
  int     pair_errors       = 0;

  // Every monitor samples at the falling edge of clk, when the registers
  // and nets of the cycle have settled. Ten lines of each kind are printed.
  function automatic void report(inout int count, input string message);
    count++;
    if (count <= 10)
      $display("BENCH FAIL %s", message);
  endfunction

endpackage

// ============================================================================
// Prior and posterior range, metrics and competitors (every lane)
// ============================================================================

// A prior is the channel LLR (-8 to 7) plus the extrinsic of the other
// subcode (at most 31), and a posterior adds one more extrinsic, so neither
// saturation is reached. A metric sums at most five magnitudes of at most
// 39, so only the empty competitor 1023 has bit 8 set, and every tested bit
// has a competitor among the patterns of odd test parity.
module gldpc_lane_monitor #(
  parameter int LIST_SIZE = 5
) (
  input logic                      clk,
  input logic                      rst,
  input logic                      rd_valid,
  input logic signed [9:0]         difference,
  input logic                      writeback_valid,
  input logic signed [8:0]         writeback_sum,
  input logic                      metric_valid,
  input logic                      metric_allowed,
  input logic [9:0]                metric_value,
  input logic                      metrics_clear,
  input logic [LIST_SIZE-1:0][9:0] rival,
  input logic [9:0]                best_metric,
  input logic                      extrinsic_load
);

  import gldpc_invariant_pkg::*;

  localparam int         TESTED    = 4;
  localparam logic [9:0] NO_METRIC = 10'd1023;

  bit cleared = 1'b0;
  int index;

  initial begin
    index = lanes;
    lanes++;
  end

  always @(negedge clk)
    if (!rst) begin
      if (rd_valid) begin
        prior_beats++;
        lane_beats[index % 16]++;
        if (difference < -10'sd39 || difference > 10'sd38)
          report(range_errors, $sformatf("%m: prior %0d outside -39..38 at %0t", difference, $time));
      end

      if (writeback_valid) begin
        posterior_beats++;
        if (writeback_sum < -9'sd70 || writeback_sum > 9'sd69)
          report(range_errors, $sformatf("%m: posterior %0d outside -70..69 at %0t", writeback_sum, $time));
      end

      if (metric_valid && metric_allowed) begin
        metric_cycles++;
        if (metric_value >= 10'd256)
          report(metric_errors, $sformatf("%m: valid metric %0d at %0t", metric_value, $time));
      end

      // Competitors hold the empty value or a metric from the first clear on
      if (cleared) begin
        competitor_cycles++;
        for (int j = 0; j < LIST_SIZE; j++)
          if (rival[j] != NO_METRIC && rival[j] >= 10'd256)
            report(metric_errors, $sformatf("%m: competitor %0d of entry %0d at %0t", rival[j], j, $time));
      end

      if (extrinsic_load) begin
        extrinsic_loads++;
        lane_loads[index % 16]++;
        if (best_metric >= 10'd256)
          report(metric_errors, $sformatf("%m: best metric %0d when the extrinsic is formed at %0t",
                                          best_metric, $time));
        for (int j = 0; j < TESTED; j++)
          if (rival[j] == NO_METRIC)
            report(metric_errors, $sformatf("%m: tested entry %0d without a competitor at %0t", j, $time));
      end

      if (metrics_clear)
        cleared = 1'b1;
    end

endmodule

bind gldpc_lane gldpc_lane_monitor #(
  .LIST_SIZE (LIST_SIZE)
) u_invariant (
  .clk             (clk),
  .rst             (rst),
  .rd_valid        (rd_valid),
  .difference      (difference),
  .writeback_valid (writeback_valid),
  .writeback_sum   (writeback_sum),
  .metric_valid    (metric_valid),
  .metric_allowed  (metric_allowed),
  .metric_value    (metric_value),
  .metrics_clear   (metrics_clear),
  .rival           (rival),
  .best_metric     (best_metric),
  .extrinsic_load  (extrinsic_load)
);

// ============================================================================
// Forward against the bank write (every posterior bank)
// ============================================================================

// A read decided in cycle c is at the bank pins in c + 1. When it is
// forwarded, the write of its column must be at the pins in c + 2, the cycle
// in which the output register takes the write data.
module gldpc_port_monitor (
  input logic       clk,
  input logic       rst,
  input logic       decode_read,
  input logic [7:0] decode_read_address,
  input logic       forward,
  input logic       mem_ce,
  input logic       mem_we,
  input logic [7:0] mem_addr
);

  import gldpc_invariant_pkg::*;

  logic [1:0]      read_history    = '0;
  logic [1:0][7:0] address_history = '0;
  int              index;

  initial begin
    index = ports;
    ports++;
  end

  always @(negedge clk) begin
    if (!rst && forward) begin
      forwards++;
      bank_forwards[index % 4]++;
      if (!read_history[1] || !mem_ce || !mem_we || mem_addr != address_history[1])
        report(forward_errors, $sformatf("%m: forward of column %h read two cycles before meets ce %b we %b address %h at %0t",
                                         address_history[1], mem_ce, mem_we, mem_addr, $time));
    end
    read_history    = {read_history[0], decode_read & ~rst};
    address_history = {address_history[0], decode_read_address};
  end

endmodule

bind gldpc_bank_port gldpc_port_monitor u_invariant (
  .clk                 (clk),
  .rst                 (rst),
  .decode_read         (decode_read),
  .decode_read_address (decode_read_address),
  .forward             (forward),
  .mem_ce              (mem_ce),
  .mem_we              (mem_we),
  .mem_addr            (mem_addr)
);

// ============================================================================
// Position 127 at the bank pins (sequencer)
// ============================================================================

// Outside reset, stage 0 holds position 127 only with its read, so a
// write-back stream starts exactly once a layer. A stalled read of position
// 127 would leave it there without one.
module gldpc_sequencer_monitor (
  input logic            clk,
  input logic            rst,
  input logic            read_request,
  input logic            read_issue,
  input logic [6:0]      position,
  input logic [3:0]      stage_valid,
  input logic [3:0][6:0] stage_position
);

  import gldpc_invariant_pkg::*;

  initial
    sequencers++;

  always @(negedge clk)
    if (!rst) begin
      core_cycles++;
      if (stage_position[0] == 7'd127) begin
        if (stage_valid[0])
          last_reads++;
        else
          report(stall_errors, $sformatf("%m: position 127 in stage 0 without its read at %0t", $time));
      end
      if (read_request && !read_issue && position == 7'd127)
        report(stall_errors, $sformatf("%m: read of position 127 stalled at %0t", $time));
    end

endmodule

bind gldpc_sequencer gldpc_sequencer_monitor u_invariant (
  .clk            (clk),
  .rst            (rst),
  .read_request   (read_request),
  .read_issue     (read_issue),
  .position       (position),
  .stage_valid    (stage_valid),
  .stage_position (stage_position)
);

// ============================================================================
// Prior bank writes and write-back reads (prior buffer)
// ============================================================================

// Every prior bank write must carry one pair of valid beats, even position
// first, at the pair's word. Every write-back read must find the word written
// by the layer it writes back, which the next layer of the same bank must
// not yet have overwritten. A bubble at an odd position marks its word, and
// the word must be written again before any read.
module gldpc_prior_monitor (
  input logic                  clk,
  input logic                  rst,
  input logic                  clear,
  input logic                  pr_valid,
  input logic [6:0]            pr_pos,
  input logic [15:0][7:0]      pr_prior,
  input logic                  layer_odd,
  input logic [1:0]            mem_ce,
  input logic [1:0]            mem_we,
  input logic [1:0][5:0]       mem_addr,
  input logic [255:0]          mem_wdata
);

  import gldpc_invariant_pkg::*;

  typedef struct {
    bit           bank;
    logic [5:0]   address;
    logic [255:0] word;
    int           layer;
  } pair_t;

  pair_t        pairs [$];
  pair_t        pair;
  logic [127:0] even_half;
  int           even_position = -1;
  int           even_layer    = -1;
  int           layer         = 0;
  int           completed [2] = '{-1, -1};
  int           written [2][64];
  bit           marked [2][64];
  bit           in_bubble     = 1'b0;

  initial begin
    prior_buffers++;
    for (int b = 0; b < 2; b++)
      for (int a = 0; a < 64; a++) begin
        written[b][a] = -1;
        marked[b][a]  = 1'b0;
      end
  end

  always @(negedge clk)
    if (rst) begin
      pairs.delete();
      in_bubble = 1'b0;
    end else begin
      // Bank pins, writes before reads of the same cycle
      for (int b = 0; b < 2; b++) begin
        if (mem_ce[b] && mem_we[b]) begin
          prior_writes++;
          if (pairs.size() == 0)
            report(pair_errors, $sformatf("%m: bank %0d word %0d written without a pair of valid beats at %0t",
                                          b, mem_addr[b], $time));
          else begin
            pair = pairs.pop_front();
            if (pair.bank != 1'(b) || pair.address != mem_addr[b] || pair.word != mem_wdata)
              report(pair_errors, $sformatf("%m: bank %0d word %0d written with other than the pair of bank %0d word %0d at %0t",
                                            b, mem_addr[b], pair.bank, pair.address, $time));
            written[b][mem_addr[b]] = pair.layer;
          end
          marked[b][mem_addr[b]] = 1'b0;
        end
        else if (mem_ce[b]) begin
          prior_reads++;
          if (completed[b] < 0 || written[b][mem_addr[b]] != completed[b])
            report(pair_errors, $sformatf("%m: bank %0d word %0d read for layer %0d holds the pair of layer %0d at %0t",
                                          b, mem_addr[b], completed[b], written[b][mem_addr[b]], $time));
          if (marked[b][mem_addr[b]])
            report(pair_errors, $sformatf("%m: bank %0d word %0d read after a bubble at its odd position, not written since, at %0t",
                                          b, mem_addr[b], $time));
        end
      end

      // Beats of lane 0 into the pairing
      if (pr_valid) begin
        in_bubble = 1'b0;
        if (!pr_pos[0]) begin
          even_half     = pr_prior;
          even_position = int'(pr_pos);
          even_layer    = layer;
        end
        else begin
          if (even_position != int'(pr_pos) - 1 || even_layer != layer)
            report(pair_errors, $sformatf("%m: position %0d of layer %0d paired without position %0d at %0t",
                                          pr_pos, layer, pr_pos - 7'd1, $time));
          pairs.push_back('{layer_odd, pr_pos[6:1], {pr_prior, even_half}, layer});
        end
        if (pr_pos == 7'd127) begin
          completed[layer_odd] = layer;
          layer++;
        end
      end
      else if (pr_pos[0]) begin
        if (!in_bubble)
          odd_bubbles++;
        in_bubble = 1'b1;
        marked[layer_odd][pr_pos[6:1]] = 1'b1;
      end

      // A new codeword starts from bank 0 with no layer completed
      if (clear) begin
        completed     = '{-1, -1};
        even_position = -1;
        layer++;
      end
    end

endmodule

bind gldpc_prior_buffer gldpc_prior_monitor u_invariant (
  .clk       (clk),
  .rst       (rst),
  .clear     (clear),
  .pr_valid  (pr_valid),
  .pr_pos    (pr_pos),
  .pr_prior  (pr_prior),
  .layer_odd (layer_odd),
  .mem_ce    (mem_ce),
  .mem_we    (mem_we),
  .mem_addr  (mem_addr),
  .mem_wdata (mem_wdata)
);

// ============================================================================
// Testbench
// ============================================================================

module gldpc_invariant_tb;

  import gldpc_invariant_pkg::*;

  localparam int          CODEWORDS_MAX  = 64;
  localparam int          LLR_BEATS      = 512;
  localparam int          RESULT_BEATS   = 256;
  localparam int          CORE_RESET_MIN = 8;
  localparam int          AXI_WAIT       = 64;
  localparam int          EVENT_POLLS    = 64;
  localparam longint      WATCHDOG       = 600000;

  localparam logic [11:0] ADDR_CONTROL   = 12'h004;
  localparam logic [11:0] ADDR_EVENTS    = 12'h00C;
  localparam logic [11:0] ADDR_RESULT    = 12'h014;
  localparam logic [11:0] ADDR_PERF_ITER = 12'h018;
  localparam logic [11:0] ADDR_PERF_TURN = 12'h01C;

  // ==========================================================================
  // Design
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
  logic         data_out_valid;
  logic [6:0]   data_out_tag;
  logic [63:0]  data_out_data;

  logic         awvalid;
  logic         awready;
  logic [11:0]  awaddr;
  logic         wvalid;
  logic         wready;
  logic [31:0]  wdata;
  logic         bvalid;
  logic [1:0]   bresp;
  logic         arvalid;
  logic         arready;
  logic [11:0]  araddr;
  logic         rvalid;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         irq;
  logic         busy;
  logic [15:0]  scan_out;

  gldpc_dec dut (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .instance_id    (2'd0),
    .llr_in_valid   (llr_in_valid),
    .llr_in_tag     (llr_in_tag),
    .llr_in_data    (llr_in_data),
    .llr_out_valid  (llr_out_valid),
    .llr_out_tag    (llr_out_tag),
    .llr_out_data   (llr_out_data),
    .data_in_valid  (1'b0),
    .data_in_tag    (7'h0),
    .data_in_data   (64'h0),
    .data_out_valid (data_out_valid),
    .data_out_tag   (data_out_tag),
    .data_out_data  (data_out_data),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (1'b1),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .status_irq     (irq),
    .status_busy    (busy),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks and failures
  // ==========================================================================

  real    period_ns = 0.9433;
  string  cases     = "tests/cases";
  int     errors    = 0;
  longint cycle     = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // axi_clk rises with every second rising edge of clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", cases));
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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle >= WATCHDOG) begin
      fail("watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [127:0] summary       [0:CODEWORDS_MAX];
  logic [127:0] llr_memory    [0:LLR_BEATS - 1];
  logic [63:0]  result_memory [0:RESULT_BEATS - 1];
  int           codewords = 0;

  function automatic bit readable(input string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // ==========================================================================
  // AXI4-Lite
  // ==========================================================================

  // Inputs change a quarter period after an axi_clk edge, and outputs are
  // read at the falling edge of clk before the next one.
  task automatic axi_sample();
    do
      @(negedge clk);
    while (axi_clk);
  endtask

  task automatic axi_drive();
    @(posedge axi_clk);
    #(period_ns / 4);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    int waited;
    axi_drive();
    awvalid = 1'b1;
    awaddr  = address;
    wvalid  = 1'b1;
    wdata   = value;
    waited  = 0;
    do begin
      axi_sample();
      waited++;
    end while (!(awready && wready) && waited < AXI_WAIT);
    axi_drive();
    awvalid = 1'b0;
    wvalid  = 1'b0;
    if (waited >= AXI_WAIT) begin
      fail($sformatf("write to %h not accepted", address));
      return;
    end
    waited = 0;
    while (!bvalid && waited < AXI_WAIT) begin
      axi_sample();
      waited++;
      if (!bvalid)
        axi_drive();
    end
    if (!bvalid)
      fail($sformatf("write to %h got no response", address));
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    int waited;
    value = '0;
    axi_drive();
    arvalid = 1'b1;
    araddr  = address;
    waited  = 0;
    do begin
      axi_sample();
      waited++;
    end while (!arready && waited < AXI_WAIT);
    axi_drive();
    arvalid = 1'b0;
    if (waited >= AXI_WAIT) begin
      fail($sformatf("read of %h not accepted", address));
      return;
    end
    waited = 0;
    do begin
      axi_sample();
      waited++;
      if (!rvalid)
        axi_drive();
    end while (!rvalid && waited < AXI_WAIT);
    if (!rvalid)
      fail($sformatf("read of %h got no response", address));
    value = rdata;
    axi_drive();
  endtask

  // ==========================================================================
  // Result beats
  // ==========================================================================

  int          result_beat  = 0;
  int          result_wrong = 0;
  logic [6:0]  result_tag   = '0;
  string       first_wrong;

  always @(negedge clk)
    if (data_out_valid) begin
      logic [6:0] tag;
      tag = {result_tag[6], result_beat == RESULT_BEATS - 1, result_beat == 0, result_tag[3:0]};
      if (result_beat >= RESULT_BEATS)
        fail("result beat beyond the codeword");
      else if (data_out_tag != tag || data_out_data != result_memory[result_beat]) begin
        if (result_wrong == 0)
          first_wrong = $sformatf("beat %0d tag %h data %h, expected tag %h data %h", result_beat, data_out_tag,
                                  data_out_data, tag, result_memory[result_beat]);
        result_wrong++;
      end
      result_beat++;
    end

  // ==========================================================================
  // Codewords
  // ==========================================================================

  task automatic decode(input int n);
    string       name;
    logic [3:0]  channel;
    logic [31:0] value;
    logic [31:0] expected;
    int          polls;

    name = $sformatf("%s/cw_%03d_llr.hex", cases, n);
    if (!readable(name)) begin
      fail({"missing vector file ", name});
      return;
    end
    $readmemh(name, llr_memory);
    name = $sformatf("%s/cw_%03d_result.hex", cases, n);
    if (!readable(name)) begin
      fail({"missing vector file ", name});
      return;
    end
    $readmemh(name, result_memory);

    channel = summary[n][75:72];
    axi_write(ADDR_CONTROL, {24'h0, 2'b00, summary[n][101:96]});
    repeat (4) @(posedge clk);
    #(period_ns / 4);

    result_beat  = 0;
    result_wrong = 0;
    result_tag   = {~summary[n][80], 2'b00, channel};
    for (int beat = 0; beat < LLR_BEATS; beat++) begin
      llr_in_valid = 1'b1;
      llr_in_tag   = {beat == LLR_BEATS - 1, beat == 0, channel};
      llr_in_data  = llr_memory[beat];
      @(posedge clk);
      #(period_ns / 4);
    end
    llr_in_valid = 1'b0;

    wait (result_beat == RESULT_BEATS);
    if (result_wrong != 0)
      fail($sformatf("codeword %0d: %0d of 256 result beats differ, first %s", n, result_wrong, first_wrong));

    polls = 0;
    do begin
      axi_read(ADDR_EVENTS, value);
      polls++;
    end while (!value[0] && polls < EVENT_POLLS);
    if (!value[0])
      fail($sformatf("codeword %0d: EVENTS.done not set", n));

    expected = {12'h0, channel, 6'h0, 1'b0, summary[n][80], 2'h0, summary[n][93:88]};
    axi_read(ADDR_RESULT, value);
    if (value != expected)
      fail($sformatf("codeword %0d: RESULT %h, expected %h", n, value, expected));
    axi_read(ADDR_PERF_ITER, value);
    if (value != {20'h0, summary[n][59:48]})
      fail($sformatf("codeword %0d: PERF_ITER %0d, expected %0d", n, value, summary[n][59:48]));
    axi_read(ADDR_PERF_TURN, value);
    if (value != {summary[n][47:32], 10'h0, summary[n][69:64]})
      fail($sformatf("codeword %0d: PERF_TURN %h, expected stalls %0d and turnaround %0d", n, value,
                     summary[n][47:32], summary[n][69:64]));
    axi_write(ADDR_EVENTS, 32'hFFFF_FFFF);

    $display("codeword %0d: %0d iterations, success %0d, %0d result beats differ", n, summary[n][93:88],
             summary[n][80], result_wrong);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    awvalid      = 1'b0;
    awaddr       = '0;
    wvalid       = 1'b0;
    wdata        = '0;
    arvalid      = 1'b0;
    araddr       = '0;
    llr_in_valid = 1'b0;
    llr_in_tag   = '0;
    llr_in_data  = '0;
    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;

    if (!readable({cases, "/cases.hex"}))
      fail({"missing vector file ", cases, "/cases.hex"});
    else begin
      for (int n = 0; n <= CODEWORDS_MAX; n++)
        summary[n] = '1;
      $readmemh({cases, "/cases.hex"}, summary);
      while (codewords < CODEWORDS_MAX && summary[codewords] != '1)
        codewords++;
    end
    if (codewords == 0)
      fail("no codewords in the vectors");

    repeat (CORE_RESET_MIN + 1) @(posedge clk);
    #(period_ns / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #(period_ns / 4);

    for (int n = 0; n < codewords; n++) begin
      if (summary[n][15:0] != 16'(n))
        fail($sformatf("cases.hex line %0d names codeword %0d", n, summary[n][15:0]));
      decode(n);
    end
    repeat (64) @(posedge clk);

    // Every monitor must be in place and must have seen its cycles
    if (lanes != 16 || ports != 4 || sequencers != 1 || prior_buffers != 1)
      fail($sformatf("monitors in %0d lanes, %0d bank ports, %0d sequencers and %0d prior buffers, expected 16, 4, 1, 1",
                     lanes, ports, sequencers, prior_buffers));
    if (prior_beats == 0 || posterior_beats == 0)
      fail("no prior or posterior beat checked");
    if (metric_cycles == 0 || competitor_cycles == 0 || extrinsic_loads == 0)
      fail("no metric, competitor or extrinsic load checked");
    for (int lane = 0; lane < 16; lane++)
      if (lane_beats[lane] == 0 || lane_loads[lane] == 0)
        fail($sformatf("lane monitor %0d checked %0d beats and %0d extrinsic loads", lane, lane_beats[lane],
                       lane_loads[lane]));
    for (int bank = 0; bank < 4; bank++)
      if (bank_forwards[bank] == 0)
        fail($sformatf("bank monitor %0d checked no forward", bank));
    if (forwards == 0)
      fail("no forward checked");
    if (core_cycles == 0 || last_reads == 0)
      fail("no read of position 127 checked");
    if (prior_writes == 0 || prior_reads == 0 || odd_bubbles == 0)
      fail("no prior bank write, write-back read or odd bubble checked");

    $display("invariant: %0d codewords, forwards by bank %0d %0d %0d %0d", codewords, bank_forwards[0],
             bank_forwards[1], bank_forwards[2], bank_forwards[3]);
    $display("invariant: prior and posterior range, %0d prior and %0d posterior beats, %0d errors", prior_beats,
             posterior_beats, range_errors);
    $display("invariant: metrics and competitors, %0d valid metrics, %0d competitor cycles, %0d extrinsic loads, %0d errors",
             metric_cycles, competitor_cycles, extrinsic_loads, metric_errors);
    $display("invariant: forward meets its write, %0d forwards, %0d errors", forwards, forward_errors);
    $display("invariant: position 127 never stalls, %0d core cycles, %0d reads of position 127, %0d errors",
             core_cycles, last_reads, stall_errors);
    $display("invariant: prior pairs and write-back reads, %0d bank writes, %0d write-back reads, %0d odd bubbles, %0d errors",
             prior_writes, prior_reads, odd_bubbles, pair_errors);

    if (errors == 0 && range_errors == 0 && metric_errors == 0 && forward_errors == 0 && stall_errors == 0 &&
        pair_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
