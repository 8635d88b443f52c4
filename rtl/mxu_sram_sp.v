// =============================================================================
// mxu_sram_sp.v
// Single-port operand macro with gated clock
// =============================================================================

module mxu_sram_sp #(
  parameter WIDTH = 64,
  parameter DEPTH = 256
) (
  input  wire             clk,
  input  wire             scan_enable,
  input  wire             ce,
  input  wire             we,
  input  wire [7:0]       addr,
  input  wire [WIDTH-1:0] wdata,
  output wire [WIDTH-1:0] rdata
);

  // The macro sees a clock edge only on an access, and none while shifting.
  wire macro_clk;

  mxu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .scan_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  generate
    if (WIDTH == 64 && DEPTH == 256) begin : macro
      fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else if (WIDTH == 32 && DEPTH == 256) begin : macro
      fakeram7_256x32 u_macro (
        .clk     (macro_clk),
        .ce_in   (ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
      );
    end else begin : macro
      // No macro of this size exists. The missing module stops elaboration.
      mxu_sram_sp_size_not_available u_macro ();
    end
  endgenerate

endmodule
