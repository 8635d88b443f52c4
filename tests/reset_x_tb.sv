// =============================================================================
// reset_x_tb.sv
// Known control outputs after reset from an unknown start
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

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
  // Checks
  // ---------------------------------------------------------------------------

  int checked = 0;
  int errors  = 0;

  task automatic expect_known(string name, logic value);
    checked++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 10)
        $display("UNKNOWN %s at %0t", name, $time);
    end
  endtask

  task automatic check_outputs();
    expect_known("s_axis_tready",  s_axis_tready);
    expect_known("m_axis_tvalid",  m_axis_tvalid);
    expect_known("m_axis_tlast",   m_axis_tlast);
    expect_known("s_axil_awready", s_axil_awready);
    expect_known("s_axil_wready",  s_axil_wready);
    expect_known("s_axil_bvalid",  s_axil_bvalid);
    expect_known("s_axil_arready", s_axil_arready);
    expect_known("s_axil_rvalid",  s_axil_rvalid);
    expect_known("irq",            irq);
    expect_known("ring_out_valid", ring_out_valid);
    checked++;
    if (scan_out !== 16'd0) begin
      errors++;
      if (errors <= 10)
        $display("SCAN_OUT %b at %0t", scan_out, $time);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Synchronizers take two to three edges, so outputs are checked from the
  // sixth ctrl_clk cycle of reset on, at the falling edge, and for sixteen
  // cycles after release. +skip_ctrl_reset leaves ctrl_rst_n high throughout.
  initial begin
    if ($test$plusargs("skip_ctrl_reset"))
      ctrl_rst_n = 1'b1;

    repeat (6) @(posedge ctrl_clk);
    repeat (10) begin
      @(negedge ctrl_clk);
      check_outputs();
    end

    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    repeat (16) begin
      @(negedge ctrl_clk);
      check_outputs();
    end

    if (errors == 0)
      $display("RESET X PASS: %0d output samples known", checked);
    else
      $error("RESET X FAIL: %0d of %0d output samples unknown", errors, checked);
    $finish;
  end

endmodule
