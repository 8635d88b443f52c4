// =============================================================================
// mxu_operand_buffer.v
// Three term macros of one operand
// =============================================================================

module mxu_operand_buffer #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             scan_enable,

  input  wire             wr_valid,
  output wire             wr_ready,
  input  wire [7:0]       wr_addr,
  input  wire [WIDTH-1:0] wr_high,
  input  wire [WIDTH-1:0] wr_middle,
  input  wire [WIDTH-1:0] wr_low,

  input  wire             rd_valid,
  input  wire [1:0]       rd_term,
  input  wire [7:0]       rd_addr,
  output reg  [WIDTH-1:0] rd_data
);

  localparam [1:0] TERM_HIGH   = 2'd0;
  localparam [1:0] TERM_MIDDLE = 2'd1;
  localparam [1:0] TERM_LOW    = 2'd2;

  // ---------------------------------------------------------------------------
  // Port arbitration
  // ---------------------------------------------------------------------------

  assign wr_ready = ~rd_valid;

  wire       write = wr_valid & ~rd_valid;
  wire [7:0] addr  = rd_valid ? rd_addr : wr_addr;

  wire enable_high   = write | (rd_valid & (rd_term == TERM_HIGH));
  wire enable_middle = write | (rd_valid & (rd_term == TERM_MIDDLE));
  wire enable_low    = write | (rd_valid & (rd_term == TERM_LOW));

  // ---------------------------------------------------------------------------
  // Term macros
  // ---------------------------------------------------------------------------

  wire [WIDTH-1:0] data_high, data_middle, data_low;

  mxu_sram_sp #(.WIDTH(WIDTH), .DEPTH(256)) u_high (
    .clk         (clk),
    .scan_enable (scan_enable),
    .ce          (enable_high),
    .we          (write),
    .addr        (addr),
    .wdata       (wr_high),
    .rdata       (data_high)
  );

  mxu_sram_sp #(.WIDTH(WIDTH), .DEPTH(256)) u_middle (
    .clk         (clk),
    .scan_enable (scan_enable),
    .ce          (enable_middle),
    .we          (write),
    .addr        (addr),
    .wdata       (wr_middle),
    .rdata       (data_middle)
  );

  mxu_sram_sp #(.WIDTH(WIDTH), .DEPTH(256)) u_low (
    .clk         (clk),
    .scan_enable (scan_enable),
    .ce          (enable_low),
    .we          (write),
    .addr        (addr),
    .wdata       (wr_low),
    .rdata       (data_low)
  );

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  reg       read_pending;
  reg [1:0] read_term;

  always @(posedge clk) begin
    if (rst) read_pending <= 1'b0;
    else     read_pending <= rd_valid;
  end

  always @(posedge clk) if (rd_valid) read_term <= rd_term;

  wire read_clk;

  mxu_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .scan_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    case (read_term)
      TERM_HIGH:   rd_data <= data_high;
      TERM_MIDDLE: rd_data <= data_middle;
      default:     rd_data <= data_low;
    endcase
  end

endmodule
