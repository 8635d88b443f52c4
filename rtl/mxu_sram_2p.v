// =============================================================================
// mxu_sram_2p.v
// Two-port accumulator register file wrapper
// =============================================================================

module mxu_sram_2p (
    input  wire        clk,
    input  wire        scan_enable,
    input  wire        read_enable,
    input  wire [5:0]  read_addr,
    input  wire        write_enable,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask,
    output wire [63:0] read_data
);

    wire read_clk;
    wire write_clk;

    // -------------------------------------------------------------------------
    // Port clock gates
    // -------------------------------------------------------------------------

    // Test enable is tied low so that the macro clocks stop while shifting.
    mxu_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (1'b0),
        .scan_enable (scan_enable),
        .gated_clk   (read_clk)
    );

    mxu_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (1'b0),
        .scan_enable (scan_enable),
        .gated_clk   (write_clk)
    );

    // -------------------------------------------------------------------------
    // Macro
    // -------------------------------------------------------------------------

    fakeregfile_64x64 u_macro (
        .rclk      (read_clk),
        .wclk      (write_clk),
        .ren_in    (read_enable),
        .wen_in    (write_enable),
        .raddr_in  (read_addr),
        .waddr_in  (write_addr),
        .wdata_in  (write_data),
        .wmask_in  (write_mask),
        .rdata_out (read_data)
    );

endmodule
