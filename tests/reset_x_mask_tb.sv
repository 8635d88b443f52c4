// =============================================================================
// reset_x_mask_tb.sv
// MASK_ALL known after reset from an unknown start, release 1.4.1
// =============================================================================

`timescale 1ns/1ps

module reset_x_mask_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // test_clk, test_mode and scan_en stay low from power-up, and every data
  // input is held at 0, so only the resets can make the outputs known.
  logic         core_clk   = 1'b0;
  logic         ctrl_clk   = 1'b0;
  logic         test_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  logic [15:0]  scan_in    = '0;
  logic [63:0]  s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  logic         m_axis_tready = 1'b0;
  logic [511:0] ring_in_data  = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_bready  = 1'b0;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_rready  = 1'b0;

  wire  [15:0]  scan_out;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  wire  [511:0] ring_out_data;
  wire          ring_out_valid;
  wire          s_axil_awready;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  wire          irq;

  mxu dut (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // ctrl_clk rises with every second core_clk rising edge.
  always #0.625 core_clk = ~core_clk;
  always #1.25  ctrl_clk = ~ctrl_clk;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Both resets are held for ten ctrl_clk cycles from an unknown start and
  // released. IRQ_ENABLE is then read over AXI4-Lite: every bit, MASK_ALL in
  // bit 31 among them, must be known and at its reset value of 0, and irq
  // known in every cycle.
  localparam logic [7:0] IRQ_ENABLE = 8'h18;

  int errors = 0;
  int cycles = 0;

  always @(negedge ctrl_clk) begin
    if (core_rst_n && ctrl_rst_n) begin
      cycles++;
      if ($isunknown(irq)) begin
        errors++;
        $display("UNKNOWN irq at %0t", $time);
      end
    end
  end

  initial begin
    logic [31:0] data;
    bit ready_seen = 1'b0;
    repeat (10) @(posedge ctrl_clk);
    @(negedge ctrl_clk);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (4) @(negedge ctrl_clk);

    s_axil_araddr  = IRQ_ENABLE;
    s_axil_arvalid = 1'b1;
    s_axil_rready  = 1'b1;
    data = 'x;
    // The address handshake is the rising edge at which arvalid and
    // arready are both high, so arvalid falls one cycle after arready is
    // first seen.
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(negedge ctrl_clk);
      if (s_axil_arvalid && cycle > 0 && ready_seen)
        s_axil_arvalid = 1'b0;
      ready_seen = (s_axil_arready === 1'b1);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        break;
      end
    end
    if (s_axil_rvalid !== 1'b1) begin
      errors++;
      $display("ERROR no read data within 16 cycles (arready %b, rvalid %b)", s_axil_arready, s_axil_rvalid);
    end
    s_axil_rready = 1'b0;
    repeat (4) @(negedge ctrl_clk);

    if ($isunknown(data)) begin
      errors++;
      $display("UNKNOWN IRQ_ENABLE read %b", data);
    end else if (data !== 32'h0000_0000) begin
      errors++;
      $display("ERROR IRQ_ENABLE read %h, MASK_ALL %b, expected 0 after reset", data, data[31]);
    end

    if (errors == 0)
      $display("RESET MASK PASS: IRQ_ENABLE %h after reset, irq known in %0d cycles", data, cycles);
    else
      $error("RESET MASK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
