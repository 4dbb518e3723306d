// ============================================================================
// gldpc_pair.sv
// Two abutted decoder instances with joined chains
// ============================================================================

module gldpc_pair (
  input  logic           clk,
  input  logic           axi_clk,
  input  logic           rst_n,
  input  logic           axi_rst_n,

  input  logic           llr_in_valid,
  input  logic [5:0]     llr_in_tag,
  input  logic [127:0]   llr_in_data,
  output logic           llr_out_valid,
  output logic [5:0]     llr_out_tag,
  output logic [127:0]   llr_out_data,

  input  logic           data_in_valid,
  input  logic [6:0]     data_in_tag,
  input  logic [63:0]    data_in_data,
  output logic           data_out_valid,
  output logic [6:0]     data_out_tag,
  output logic [63:0]    data_out_data,

  input  logic           s0_axil_awvalid,
  output logic           s0_axil_awready,
  input  logic [11:0]    s0_axil_awaddr,
  input  logic           s0_axil_wvalid,
  output logic           s0_axil_wready,
  input  logic [31:0]    s0_axil_wdata,
  input  logic [3:0]     s0_axil_wstrb,
  output logic           s0_axil_bvalid,
  input  logic           s0_axil_bready,
  output logic [1:0]     s0_axil_bresp,
  input  logic           s0_axil_arvalid,
  output logic           s0_axil_arready,
  input  logic [11:0]    s0_axil_araddr,
  output logic           s0_axil_rvalid,
  input  logic           s0_axil_rready,
  output logic [31:0]    s0_axil_rdata,
  output logic [1:0]     s0_axil_rresp,

  output logic           status0_irq,
  output logic           status0_busy,

  input  logic           s1_axil_awvalid,
  output logic           s1_axil_awready,
  input  logic [11:0]    s1_axil_awaddr,
  input  logic           s1_axil_wvalid,
  output logic           s1_axil_wready,
  input  logic [31:0]    s1_axil_wdata,
  input  logic [3:0]     s1_axil_wstrb,
  output logic           s1_axil_bvalid,
  input  logic           s1_axil_bready,
  output logic [1:0]     s1_axil_bresp,
  input  logic           s1_axil_arvalid,
  output logic           s1_axil_arready,
  input  logic [11:0]    s1_axil_araddr,
  output logic           s1_axil_rvalid,
  input  logic           s1_axil_rready,
  output logic [31:0]    s1_axil_rdata,
  output logic [1:0]     s1_axil_rresp,

  output logic           status1_irq,
  output logic           status1_busy,

  input  logic           scan_en,
  input  logic           test_mode,
  input  logic [15:0]    scan_in,
  output logic [15:0]    scan_out
);

  // --------------------------------------------------------------------------
  // Seam between the instances
  // --------------------------------------------------------------------------

  logic           seam_llr_valid;
  logic [5:0]     seam_llr_tag;
  logic [127:0]   seam_llr_data;
  logic           seam_data_valid;
  logic [6:0]     seam_data_tag;
  logic [63:0]    seam_data_data;
  logic [15:0]    seam_scan;

  // --------------------------------------------------------------------------
  // West instance
  // --------------------------------------------------------------------------

  gldpc_dec u_dec0 (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .instance_id    (2'd0),
    .llr_in_valid   (llr_in_valid),
    .llr_in_tag     (llr_in_tag),
    .llr_in_data    (llr_in_data),
    .llr_out_valid  (seam_llr_valid),
    .llr_out_tag    (seam_llr_tag),
    .llr_out_data   (seam_llr_data),
    .data_in_valid  (data_in_valid),
    .data_in_tag    (data_in_tag),
    .data_in_data   (data_in_data),
    .data_out_valid (seam_data_valid),
    .data_out_tag   (seam_data_tag),
    .data_out_data  (seam_data_data),
    .s_axil_awvalid (s0_axil_awvalid),
    .s_axil_awready (s0_axil_awready),
    .s_axil_awaddr  (s0_axil_awaddr),
    .s_axil_wvalid  (s0_axil_wvalid),
    .s_axil_wready  (s0_axil_wready),
    .s_axil_wdata   (s0_axil_wdata),
    .s_axil_wstrb   (s0_axil_wstrb),
    .s_axil_bvalid  (s0_axil_bvalid),
    .s_axil_bready  (s0_axil_bready),
    .s_axil_bresp   (s0_axil_bresp),
    .s_axil_arvalid (s0_axil_arvalid),
    .s_axil_arready (s0_axil_arready),
    .s_axil_araddr  (s0_axil_araddr),
    .s_axil_rvalid  (s0_axil_rvalid),
    .s_axil_rready  (s0_axil_rready),
    .s_axil_rdata   (s0_axil_rdata),
    .s_axil_rresp   (s0_axil_rresp),
    .status_irq     (status0_irq),
    .status_busy    (status0_busy),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (seam_scan)
  );

  // --------------------------------------------------------------------------
  // East instance
  // --------------------------------------------------------------------------

  gldpc_dec u_dec1 (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .instance_id    (2'd1),
    .llr_in_valid   (seam_llr_valid),
    .llr_in_tag     (seam_llr_tag),
    .llr_in_data    (seam_llr_data),
    .llr_out_valid  (llr_out_valid),
    .llr_out_tag    (llr_out_tag),
    .llr_out_data   (llr_out_data),
    .data_in_valid  (seam_data_valid),
    .data_in_tag    (seam_data_tag),
    .data_in_data   (seam_data_data),
    .data_out_valid (data_out_valid),
    .data_out_tag   (data_out_tag),
    .data_out_data  (data_out_data),
    .s_axil_awvalid (s1_axil_awvalid),
    .s_axil_awready (s1_axil_awready),
    .s_axil_awaddr  (s1_axil_awaddr),
    .s_axil_wvalid  (s1_axil_wvalid),
    .s_axil_wready  (s1_axil_wready),
    .s_axil_wdata   (s1_axil_wdata),
    .s_axil_wstrb   (s1_axil_wstrb),
    .s_axil_bvalid  (s1_axil_bvalid),
    .s_axil_bready  (s1_axil_bready),
    .s_axil_bresp   (s1_axil_bresp),
    .s_axil_arvalid (s1_axil_arvalid),
    .s_axil_arready (s1_axil_arready),
    .s_axil_araddr  (s1_axil_araddr),
    .s_axil_rvalid  (s1_axil_rvalid),
    .s_axil_rready  (s1_axil_rready),
    .s_axil_rdata   (s1_axil_rdata),
    .s_axil_rresp   (s1_axil_rresp),
    .status_irq     (status1_irq),
    .status_busy    (status1_busy),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (seam_scan),
    .scan_out       (scan_out)
  );

endmodule
