// ============================================================================
// gldpc_internal_tb.sv
// Clock-gate and reset properties inside both decoder copies
// ============================================================================

`timescale 1ns / 1ps

package gldpc_internal_pkg;

  bit     idle       = 1'b0;
  int     gates      = 0;
  longint pulses     = 0;
  longint idle_edges = 0;
  int     violations = 0;
  int     copies     = 0;
  int     events_cut = 0;

endpackage

// One monitor sits in every gldpc_clock_gate. Like the cell, it takes the
// enable, test enable and reset while the clock is low, so a pulse at the
// rising edge must have one of them set at the end of the low phase. The
// register file's enable comes from clk and changes in the middle of the
// axi_clk low phase.
module gldpc_gate_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic reset_active,
  input logic gclk
);

  logic open    = 1'b1;
  logic reset_d = 1'b1;

  initial
    gldpc_internal_pkg::gates++;

  always @(clk or enable or test_enable or reset_active)
    if (!clk) begin
      open    = enable | test_enable | reset_active;
      reset_d = reset_active;
    end

  always @(posedge gclk) begin
    gldpc_internal_pkg::pulses++;
    if (!open) begin
      gldpc_internal_pkg::violations++;
      if (gldpc_internal_pkg::violations <= 10)
        $display("BENCH FAIL %m: gated clock pulsed with enable, test enable and reset all 0");
    end
    else if (gldpc_internal_pkg::idle && !reset_d) begin
      gldpc_internal_pkg::violations++;
      if (gldpc_internal_pkg::violations <= 10)
        $display("BENCH FAIL %m: gated clock pulsed while the instance is idle");
    end
  end

endmodule

bind gldpc_clock_gate gldpc_gate_monitor u_activity (
  .clk          (clk),
  .enable       (enable),
  .test_enable  (test_enable),
  .reset_active (reset_active),
  .gclk         (gclk)
);

// One monitor sits in each decoder copy. After every clk edge that samples
// the core reset, the two stages of the core event pipeline must be clear,
// the first edge included.
module gldpc_reset_monitor (
  input logic       clk,
  input logic       rst,
  input logic [4:0] event_raw,
  input logic [4:0] event_delayed,
  input logic [4:0] event_held
);

  logic reset_sampled  = 1'b0;
  logic reset_previous = 1'b0;
  logic event_sampled  = 1'b0;

  initial
    gldpc_internal_pkg::copies++;

  always @(negedge clk) begin
    if (reset_sampled) begin
      if (event_delayed != '0 || event_held != '0) begin
        gldpc_internal_pkg::violations++;
        if (gldpc_internal_pkg::violations <= 10)
          $display("BENCH FAIL %m: core event pipeline %b %b after a clk edge in reset", event_delayed, event_held);
      end
      if (!reset_previous && event_sampled)
        gldpc_internal_pkg::events_cut++;
    end
    reset_previous = reset_sampled;
    reset_sampled  = rst;
    event_sampled  = |event_raw;
  end

endmodule

bind gldpc_dec gldpc_reset_monitor u_reset_check (
  .clk           (clk),
  .rst           (rst),
  .event_raw     (event_raw),
  .event_delayed (event_delayed),
  .event_held    (event_held)
);

module gldpc_internal_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int LLR_BEATS      = 512;
  localparam int RESULT_BEATS   = 256;
  localparam int GATES          = 2 * (16 * 6 + 1);
  localparam int CORE_RESET_MIN = 8;
  localparam int IDLE_CYCLES    = 256;
  localparam int SETTLE_CYCLES  = 32;
  localparam int WATCHDOG       = 40000;
  localparam int CUT_LAST       = 10;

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
  logic         data_out_valid;
  logic [6:0]   data_out_tag;
  logic [63:0]  data_out_data;

  logic         awready [2];
  logic         wready  [2];
  logic         bvalid  [2];
  logic [1:0]   bresp   [2];
  logic         arready [2];
  logic         rvalid  [2];
  logic [31:0]  rdata   [2];
  logic [1:0]   rresp   [2];
  logic         irq     [2];
  logic         busy    [2];
  logic [15:0]  scan_out;

  gldpc_pair dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .llr_in_valid    (llr_in_valid),
    .llr_in_tag      (llr_in_tag),
    .llr_in_data     (llr_in_data),
    .llr_out_valid   (llr_out_valid),
    .llr_out_tag     (llr_out_tag),
    .llr_out_data    (llr_out_data),
    .data_in_valid   (1'b0),
    .data_in_tag     (7'h0),
    .data_in_data    (64'h0),
    .data_out_valid  (data_out_valid),
    .data_out_tag    (data_out_tag),
    .data_out_data   (data_out_data),
    .s0_axil_awvalid (1'b0),
    .s0_axil_awready (awready[0]),
    .s0_axil_awaddr  (12'h0),
    .s0_axil_wvalid  (1'b0),
    .s0_axil_wready  (wready[0]),
    .s0_axil_wdata   (32'h0),
    .s0_axil_wstrb   (4'h0),
    .s0_axil_bvalid  (bvalid[0]),
    .s0_axil_bready  (1'b1),
    .s0_axil_bresp   (bresp[0]),
    .s0_axil_arvalid (1'b0),
    .s0_axil_arready (arready[0]),
    .s0_axil_araddr  (12'h0),
    .s0_axil_rvalid  (rvalid[0]),
    .s0_axil_rready  (1'b1),
    .s0_axil_rdata   (rdata[0]),
    .s0_axil_rresp   (rresp[0]),
    .status0_irq     (irq[0]),
    .status0_busy    (busy[0]),
    .s1_axil_awvalid (1'b0),
    .s1_axil_awready (awready[1]),
    .s1_axil_awaddr  (12'h0),
    .s1_axil_wvalid  (1'b0),
    .s1_axil_wready  (wready[1]),
    .s1_axil_wdata   (32'h0),
    .s1_axil_wstrb   (4'h0),
    .s1_axil_bvalid  (bvalid[1]),
    .s1_axil_bready  (1'b1),
    .s1_axil_bresp   (bresp[1]),
    .s1_axil_arvalid (1'b0),
    .s1_axil_arready (arready[1]),
    .s1_axil_araddr  (12'h0),
    .s1_axil_rvalid  (rvalid[1]),
    .s1_axil_rready  (1'b1),
    .s1_axil_rdata   (rdata[1]),
    .s1_axil_rresp   (rresp[1]),
    .status1_irq     (irq[1]),
    .status1_busy    (busy[1]),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks and counters
  // ==========================================================================

  real          period_ns = 0.9433;
  int           errors    = 0;
  longint       cycle     = 0;
  string        cases     = "tests/cases";

  logic [127:0] llr_memory    [0:2 * LLR_BEATS - 1];
  logic [63:0]  result_memory [0:2 * RESULT_BEATS - 1];
  int           result_beat [2] = '{0, 0};
  int           result_wrong [2] = '{0, 0};

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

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

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (gldpc_internal_pkg::idle)
      gldpc_internal_pkg::idle_edges++;
    if (cycle >= WATCHDOG) begin
      fail("watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Result beats
  // ==========================================================================

  always @(negedge clk)
    if (data_out_valid) begin
      int copy;
      copy = int'(data_out_tag[2]);
      if (result_beat[copy] >= RESULT_BEATS)
        fail($sformatf("copy %0d: more than %0d result beats", copy, RESULT_BEATS));
      else if (data_out_data != result_memory[copy * RESULT_BEATS + result_beat[copy]])
        result_wrong[copy]++;
      result_beat[copy]++;
    end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic idle_window(input string when);
    int earlier;
    earlier = gldpc_internal_pkg::violations;
    @(posedge clk);
    #(period_ns / 4);
    gldpc_internal_pkg::idle = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);
    #(period_ns / 4);
    gldpc_internal_pkg::idle = 1'b0;
    $display("internal: %0d idle cycles %s, %0d gated pulses outside the rules", IDLE_CYCLES, when,
             gldpc_internal_pkg::violations - earlier);
  endtask

  task automatic wait_not_busy();
    repeat (SETTLE_CYCLES) @(posedge clk);
    while (busy[0] !== 1'b0 || busy[1] !== 1'b0)
      @(posedge clk);
    repeat (SETTLE_CYCLES) @(posedge clk);
    #(period_ns / 4);
  endtask

  // Codeword 0 for copy 0 and codeword 1 for copy 1, beat by beat in turn
  task automatic send_codewords();
    for (int beat = 0; beat < LLR_BEATS; beat++)
      for (int copy = 0; copy < 2; copy++) begin
        llr_in_valid = 1'b1;
        llr_in_tag   = {beat == LLR_BEATS - 1, beat == 0, 1'b0, 1'(copy), 2'(copy)};
        llr_in_data  = llr_memory[copy * LLR_BEATS + beat];
        @(posedge clk);
        #(period_ns / 4);
      end
    llr_in_valid = 1'b0;
  endtask

  // An unmarked beat for one copy raises its malformed event, and the core reset falls on each edge from 4
  // before to CUT_LAST after the beat enters the pair, so that some first edge of the reset, two edges after
  // the fall, meets the event in flight.
  task automatic cut_events(input int copy);
    int earlier;
    earlier = gldpc_internal_pkg::events_cut;
    for (int lead = -4; lead <= CUT_LAST; lead++) begin
      fork
        begin
          repeat (4) @(posedge clk);
          #(period_ns / 4);
          llr_in_valid = 1'b1;
          llr_in_tag   = {2'b00, 1'b0, 1'(copy), 2'd0};
          llr_in_data  = llr_memory[copy * LLR_BEATS + 5];
          @(posedge clk);
          #(period_ns / 4);
          llr_in_valid = 1'b0;
        end
        begin
          repeat (4 + lead) @(posedge clk);
          #(period_ns / 4);
          rst_n = 1'b0;
          repeat (CORE_RESET_MIN) @(posedge clk);
          #(period_ns / 4);
          rst_n = 1'b1;
        end
      join
      repeat (SETTLE_CYCLES) @(posedge clk);
      #(period_ns / 4);
    end
    $display("internal: copy %0d, core reset over a malformed event, first edge met the event in flight %0d times",
             copy, gldpc_internal_pkg::events_cut - earlier);
    if (gldpc_internal_pkg::events_cut == earlier)
      fail($sformatf("copy %0d: no core reset met an event in flight", copy));
  endtask

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/cw_000_llr.hex"},    llr_memory,    0,            LLR_BEATS - 1);
    $readmemh({cases, "/cw_001_llr.hex"},    llr_memory,    LLR_BEATS,    2 * LLR_BEATS - 1);
    $readmemh({cases, "/cw_000_result.hex"}, result_memory, 0,            RESULT_BEATS - 1);
    $readmemh({cases, "/cw_001_result.hex"}, result_memory, RESULT_BEATS, 2 * RESULT_BEATS - 1);

    rst_n        = 1'b0;
    axi_rst_n    = 1'b0;
    llr_in_valid = 1'b0;
    llr_in_tag   = '0;
    llr_in_data  = '0;
    repeat (CORE_RESET_MIN + 1) @(posedge clk);
    #(period_ns / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    wait_not_busy();
    idle_window("after reset");

    send_codewords();
    wait (result_beat[0] == RESULT_BEATS && result_beat[1] == RESULT_BEATS);
    wait_not_busy();
    idle_window("after both copies decoded");

    cut_events(0);
    cut_events(1);

    for (int copy = 0; copy < 2; copy++)
      if (result_wrong[copy] != 0)
        fail($sformatf("copy %0d: %0d result beats differ from the vectors", copy, result_wrong[copy]));
    if (gldpc_internal_pkg::gates != GATES || gldpc_internal_pkg::copies != 2)
      fail($sformatf("%0d clock gates and %0d copies monitored, expected %0d and 2", gldpc_internal_pkg::gates,
                     gldpc_internal_pkg::copies, GATES));
    if (gldpc_internal_pkg::idle_edges != 2 * IDLE_CYCLES)
      fail($sformatf("%0d idle edges checked, expected %0d", gldpc_internal_pkg::idle_edges, 2 * IDLE_CYCLES));
    $display("internal: %0d clock gates and %0d copies monitored, %0d gated pulses, %0d violations",
             gldpc_internal_pkg::gates, gldpc_internal_pkg::copies, gldpc_internal_pkg::pulses,
             gldpc_internal_pkg::violations);
    if (errors == 0 && gldpc_internal_pkg::violations == 0 && gldpc_internal_pkg::pulses != 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
