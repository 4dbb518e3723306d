// ============================================================================
// gldpc_axil_regs.sv
// AXI4-Lite register file in the AXI clock domain
// ============================================================================

module gldpc_axil_regs (
  input  logic        axi_clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  input  logic        core_busy,
  input  logic        event_done,
  input  logic        event_overrun,
  input  logic        event_malformed,
  input  logic        event_timeout,
  input  logic        event_failed,
  input  logic [5:0]  result_iterations,
  input  logic        result_success,
  input  logic        result_undecoded,
  input  logic [3:0]  result_channel,
  input  logic [11:0] perf_iter,
  input  logic [5:0]  perf_turn,
  input  logic [15:0] perf_stalls,

  output logic [5:0]  iter_max,
  output logic        irq,
  output logic        busy
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [9:0]  ADDR_ID        = 10'h000;
  localparam logic [9:0]  ADDR_CONTROL   = 10'h001;
  localparam logic [9:0]  ADDR_STATUS    = 10'h002;
  localparam logic [9:0]  ADDR_EVENTS    = 10'h003;
  localparam logic [9:0]  ADDR_COUNT     = 10'h004;
  localparam logic [9:0]  ADDR_RESULT    = 10'h005;
  localparam logic [9:0]  ADDR_PERF_ITER = 10'h006;
  localparam logic [9:0]  ADDR_PERF_TURN = 10'h007;

  localparam logic [31:0] ID_VALUE       = 32'h474C_4450;
  localparam logic [5:0]  ITER_MAX_RESET = 6'd16;

  logic        irq_enable;
  logic        result_valid;
  logic [4:0]  events;
  logic [15:0] ended_count;
  logic [15:0] success_count;

  logic [5:0]  held_iterations;
  logic        held_success;
  logic        held_undecoded;
  logic [3:0]  held_channel;
  logic [11:0] held_iter;
  logic [5:0]  held_turn;
  logic [15:0] held_stalls;

  // --------------------------------------------------------------------------
  // Write channel
  // --------------------------------------------------------------------------

  // AW and W are taken together one cycle after both are seen, so no port
  // input reaches a port output through logic alone
  logic write_ready;
  logic write_valid;
  logic write_accept;

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      write_ready   <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      write_ready <= s_axil_awvalid & s_axil_wvalid & ~write_ready & (~write_valid | s_axil_bready);
      if (write_accept) begin
        write_valid <= 1'b1;
      end else if (s_axil_bready) begin
        write_valid <= 1'b0;
      end
    end
  end

  assign write_accept   = write_ready & s_axil_awvalid & s_axil_wvalid;
  // Handshake outputs drop in the first cycle of a reset, before the
  // registers behind them clear, so no transfer is taken in reset
  assign s_axil_awready = write_ready & ~rst;
  assign s_axil_wready  = write_ready & ~rst;
  assign s_axil_bvalid  = write_valid & ~rst;
  assign s_axil_bresp   = 2'b00;

  logic       write_control;
  logic       write_events;
  logic [4:0] clear_events;

  assign write_control = write_accept & (s_axil_awaddr[11:2] == ADDR_CONTROL);
  assign write_events  = write_accept & (s_axil_awaddr[11:2] == ADDR_EVENTS) & s_axil_wstrb[0];
  assign clear_events  = write_events ? s_axil_wdata[4:0] : 5'd0;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      iter_max   <= ITER_MAX_RESET;
      irq_enable <= 1'b0;
    end else if (write_control) begin
      if (s_axil_wstrb[0]) begin
        iter_max <= s_axil_wdata[5:0];
      end
      if (s_axil_wstrb[1]) begin
        irq_enable <= s_axil_wdata[8];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Events and counts
  // --------------------------------------------------------------------------

  // Core events are held for two clk cycles, which spans exactly one
  // axi_clk edge, so a plain sample counts each event once
  logic [4:0] raised_events;
  logic [4:0] next_events;

  assign raised_events = {event_failed, event_timeout, event_malformed, event_overrun, event_done};
  assign next_events   = (events & ~clear_events) | raised_events;

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      events        <= '0;
      result_valid  <= 1'b0;
      ended_count   <= '0;
      success_count <= '0;
      irq           <= 1'b0;
      busy          <= 1'b1;
    end else begin
      events <= next_events;
      if (event_done) begin
        result_valid <= 1'b1;
        ended_count  <= ended_count + 16'd1;
      end
      if (event_done & result_success) begin
        success_count <= success_count + 16'd1;
      end
      irq  <= next_events[0] & (write_control & s_axil_wstrb[1] ? s_axil_wdata[8] : irq_enable);
      busy <= core_busy;
    end
  end

  // --------------------------------------------------------------------------
  // Result copies
  // --------------------------------------------------------------------------

  logic result_clk;

  gldpc_clock_gate u_result_gate (
    .clk          (axi_clk),
    .enable       (event_done),
    .test_enable  (test_mode),
    .reset_active (rst),
    .gclk         (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (rst) begin
      held_iterations <= '0;
      held_success    <= 1'b0;
      held_undecoded  <= 1'b0;
      held_channel    <= '0;
      held_iter       <= '0;
      held_turn       <= '0;
      held_stalls     <= '0;
    end else begin
      held_iterations <= result_iterations;
      held_success    <= result_success;
      held_undecoded  <= result_undecoded;
      held_channel    <= result_channel;
      held_iter       <= perf_iter;
      held_turn       <= perf_turn;
      held_stalls     <= perf_stalls;
    end
  end

  // --------------------------------------------------------------------------
  // Read channel
  // --------------------------------------------------------------------------

  logic        read_accept;
  logic [31:0] read_value;

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_CONTROL:   read_value = {23'd0, irq_enable, 2'd0, iter_max};
      ADDR_STATUS:    read_value = {30'd0, result_valid, busy};
      ADDR_EVENTS:    read_value = {27'd0, events};
      ADDR_COUNT:     read_value = {success_count, ended_count};
      ADDR_RESULT:    read_value = {12'd0, held_channel, 6'd0, held_undecoded, held_success, 2'd0, held_iterations};
      ADDR_PERF_ITER: read_value = {20'd0, held_iter};
      ADDR_PERF_TURN: read_value = {held_stalls, 10'd0, held_turn};
      default:        read_value = 32'd0;
    endcase
  end

  logic read_ready;
  logic read_valid;

  // The read value is taken before a write of the same edge lands, so a
  // read and a write accepted together return the old value
  always_ff @(posedge axi_clk) begin
    if (rst) begin
      read_ready <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_ready <= s_axil_arvalid & ~read_ready & (~read_valid | s_axil_rready);
      if (read_accept) begin
        read_valid <= 1'b1;
      end else if (s_axil_rready) begin
        read_valid <= 1'b0;
      end
    end
  end

  assign read_accept    = read_ready & s_axil_arvalid;
  assign s_axil_arready = read_ready & ~rst;
  assign s_axil_rvalid  = read_valid & ~rst;
  assign s_axil_rresp   = 2'b00;

  always_ff @(posedge axi_clk) begin
    if (rst) begin
      s_axil_rdata <= '0;
    end else if (read_accept) begin
      s_axil_rdata <= read_value;
    end
  end

endmodule
