// ==============================================================================
// scan_shift_pair_tb.sv
// Position codes shifted through the pair's scan chains
// ==============================================================================

`timescale 1ns/1ps

package scan_probe_pkg;
  bit sample;
endpackage

// ------------------------------------------------------------------------------
// Probe on every scan flop
// ------------------------------------------------------------------------------

// Bound by cell type, so it sits beside every scan flop of both copies and
// keeps the flop's output at the end of each load
module scan_probe (
  input logic value
);

  logic [31:0] history;
  int          samples;

  initial begin
    history = '0;
    samples = 0;
  end

  always @(posedge scan_probe_pkg::sample) begin
    history <= {history[30:0], value};
    samples <= samples + 1;
  end

  final $display("PROBE %m %0d %h", samples, history);

endmodule

// ------------------------------------------------------------------------------
// Bench
// ------------------------------------------------------------------------------

module scan_shift_pair_tb;

  // CHAINS, LENGTH, INVERT, LONGEST, POSITION_BITS and CODE_BITS, from the
  // stitching of the copies and the pair's joins
  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int  LOADS     = CODE_BITS + 1;
  localparam int  CYCLES    = (LOADS + 1) * LONGEST;

  logic        clock;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  gldpc_pair dut (
    .clk             (clock),
    .axi_clk         (clock),
    .rst_n           (1'b1),
    .axi_rst_n       (1'b1),
    .llr_in_valid    (1'b0),
    .llr_in_tag      ('0),
    .llr_in_data     ('0),
    .llr_out_valid   (),
    .llr_out_tag     (),
    .llr_out_data    (),
    .data_in_valid   (1'b0),
    .data_in_tag     ('0),
    .data_in_data    ('0),
    .data_out_valid  (),
    .data_out_tag    (),
    .data_out_data   (),
    .s0_axil_awvalid (1'b0),
    .s0_axil_awready (),
    .s0_axil_awaddr  ('0),
    .s0_axil_wvalid  (1'b0),
    .s0_axil_wready  (),
    .s0_axil_wdata   ('0),
    .s0_axil_wstrb   ('0),
    .s0_axil_bvalid  (),
    .s0_axil_bready  (1'b0),
    .s0_axil_bresp   (),
    .s0_axil_arvalid (1'b0),
    .s0_axil_arready (),
    .s0_axil_araddr  ('0),
    .s0_axil_rvalid  (),
    .s0_axil_rready  (1'b0),
    .s0_axil_rdata   (),
    .s0_axil_rresp   (),
    .status0_irq     (),
    .status0_busy    (),
    .s1_axil_awvalid (1'b0),
    .s1_axil_awready (),
    .s1_axil_awaddr  ('0),
    .s1_axil_wvalid  (1'b0),
    .s1_axil_wready  (),
    .s1_axil_wdata   ('0),
    .s1_axil_wstrb   ('0),
    .s1_axil_bvalid  (),
    .s1_axil_bready  (1'b0),
    .s1_axil_bresp   (),
    .s1_axil_arvalid (1'b0),
    .s1_axil_arready (),
    .s1_axil_araddr  ('0),
    .s1_axil_rvalid  (),
    .s1_axil_rready  (1'b0),
    .s1_axil_rdata   (),
    .s1_axil_rresp   (),
    .status1_irq     (),
    .status1_busy    (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Both clocks run at the shift period with rising edges aligned
  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2.0) clock = ~clock;
  end

  // ----------------------------------------------------------------------------
  // Patterns
  // ----------------------------------------------------------------------------

  // Load 0 is all zeros and gives each flop's polarity. Load k then leaves
  // bit CODE_BITS - k of the code {chain, position + 1} in the flop at that
  // position, so no two flops of the pair share a code and none is all zeros.
  // A final load of zeros shifts the last code out.
  function automatic bit stimulus(int chain, int cycle);
    int          load;
    int          position;
    logic [31:0] code;
    load     = cycle / LONGEST;
    position = LONGEST - 1 - cycle % LONGEST;
    if (load == 0 || load > CODE_BITS || position >= LENGTH[chain]) begin
      return 1'b0;
    end
    code = (chain << POSITION_BITS) | (position + 1);
    return code[CODE_BITS - load];
  endfunction

  // ----------------------------------------------------------------------------
  // Shift, sample and compare
  // ----------------------------------------------------------------------------

  int checked    [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int failures;
    scan_in = '0;
    scan_probe_pkg::sample = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
    end

    // Sample just after the falling edge, then drive the bit for the next
    // rising edge. The probes read each load before the first edge of the
    // next one.
    #1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_probe_pkg::sample = cycle > 0 && cycle % LONGEST == 0 && cycle / LONGEST <= LOADS;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] != (stimulus(chain, cycle - LENGTH[chain]) ^ INVERT[chain])) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], stimulus(chain, cycle - LENGTH[chain]) ^ INVERT[chain]);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = stimulus(chain, cycle);
      end
      #(PERIOD_NS);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d invert %0d checked %0d mismatches %0d",
               chain, LENGTH[chain], INVERT[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] == 0) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
