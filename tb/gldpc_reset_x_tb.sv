// ============================================================================
// gldpc_reset_x_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module gldpc_reset_x_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CORE_RESET_MIN = 8;
  localparam int CHECK_FROM     = 5;
  localparam int CHECK_CYCLES   = 64;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         llr_out_valid;
  logic [5:0]   llr_out_tag;
  logic [127:0] llr_out_data;
  logic         data_out_valid;
  logic [6:0]   data_out_tag;
  logic [63:0]  data_out_data;
  logic         s_axil_awready;
  logic         s_axil_wready;
  logic         s_axil_bvalid;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arready;
  logic         s_axil_rvalid;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         status_irq;
  logic         status_busy;
  logic [15:0]  scan_out;

  gldpc_dec dut (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .instance_id     (2'd0),
    .llr_in_valid    (1'b0),
    .llr_in_tag      (6'h0),
    .llr_in_data     (128'h0),
    .llr_out_valid   (llr_out_valid),
    .llr_out_tag     (llr_out_tag),
    .llr_out_data    (llr_out_data),
    .data_in_valid   (1'b0),
    .data_in_tag     (7'h0),
    .data_in_data    (64'h0),
    .data_out_valid  (data_out_valid),
    .data_out_tag    (data_out_tag),
    .data_out_data   (data_out_data),
    .s_axil_awvalid  (1'b0),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (12'h0),
    .s_axil_wvalid   (1'b0),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (32'h0),
    .s_axil_wstrb    (4'h0),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (1'b1),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (1'b0),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (12'h0),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (1'b1),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .status_irq      (status_irq),
    .status_busy     (status_busy),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.9433;
  integer errors    = 0;
  integer cycle     = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9433;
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

  // ==========================================================================
  // Check
  // ==========================================================================

  // Control outputs are read at each falling edge, once both domains are in reset (clk edge 2 and axi_clk
  // edge 2, which is clk edge 4), until CHECK_CYCLES after the release.
  function automatic logic [24:0] controls();
    return {llr_out_valid, data_out_valid, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
            s_axil_rvalid, status_irq, status_busy, scan_out};
  endfunction

  always @(negedge clk)
    if (cycle >= CHECK_FROM && cycle <= CORE_RESET_MIN + 1 + CHECK_CYCLES && ^controls() === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("BENCH FAIL cycle %0d: unknown control output %b (valids, readys, irq, busy, scan_out)",
                 cycle, controls());
    end

  // Both resets are low from time 0 over edges 0 to 8, the minimum of each (eight clk and four axi_clk
  // cycles), and every input is known.
  initial begin
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_MIN + 1) @(posedge clk);
    #(period_ns / 4);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    repeat (CHECK_CYCLES + 4) @(posedge clk);
    if (status_busy !== 1'b0) begin
      errors = errors + 1;
      $display("BENCH FAIL status_busy is %b with the design idle after reset", status_busy);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d cycles with unknown control outputs", errors);
    $finish;
  end

endmodule
