// =============================================================================
// mxu_csr.v
// AXI4-Lite control and status registers
// =============================================================================

module mxu_csr #(
  parameter COLS = 2
) (
  input  wire        clk,
  input  wire        rst,

  input  wire [7:0]  s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output reg         s_axil_awready,
  // No register field lies above bit 15.
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        s_axil_wvalid,
  output reg         s_axil_wready,
  output reg  [1:0]  s_axil_bresp,
  output reg         s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [7:0]  s_axil_araddr,
  input  wire        s_axil_arvalid,
  output reg         s_axil_arready,
  output reg  [31:0] s_axil_rdata,
  output reg  [1:0]  s_axil_rresp,
  output reg         s_axil_rvalid,
  input  wire        s_axil_rready,
  output reg         irq,

  output reg         start_request,
  output reg         six_pass,
  output reg  [7:0]  chunks_m1,
  output reg  [15:0] tiles_m1,
  output reg         done_ack,
  output reg         tlast_error_ack,
  input  wire        core_busy,
  input  wire        core_draining,
  input  wire        core_in_reset,
  input  wire        done_event,
  input  wire        tlast_error_event,
  input  wire [15:0] tiles_done
);

  localparam [5:0] WORD_ID         = 6'd0;
  localparam [5:0] WORD_CONTROL    = 6'd1;
  localparam [5:0] WORD_CHUNKS     = 6'd2;
  localparam [5:0] WORD_TILES      = 6'd3;
  localparam [5:0] WORD_STATUS     = 6'd4;
  localparam [5:0] WORD_EVENTS     = 6'd5;
  localparam [5:0] WORD_IRQ_ENABLE = 6'd6;
  localparam [5:0] WORD_TILES_DONE = 6'd7;

  localparam [31:0] ID_VALUE = 32'h4D58_0100 | COLS;

  localparam [1:0] RESP_OKAY   = 2'b00;
  localparam [1:0] RESP_SLVERR = 2'b10;

  localparam EVENT_DONE           = 0;
  localparam EVENT_ABORTED        = 1;
  localparam EVENT_TLAST_ERROR    = 2;
  localparam EVENT_START_REJECTED = 3;

  reg        reg_six_pass;
  reg [7:0]  reg_chunks_m1;
  reg [15:0] reg_tiles_m1;
  reg [3:0]  events;
  reg [3:0]  irq_enable;
  reg        core_busy_seen;

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // Address and data are accepted together, and only while no write response
  // is waiting.
  wire write_start = s_axil_awvalid & s_axil_wvalid & ~s_axil_awready & ~s_axil_bvalid;
  wire write_fire  = s_axil_awready & s_axil_awvalid & s_axil_wvalid;

  // Addresses that are not word aligned are unmapped.
  wire       write_aligned = s_axil_awaddr[1:0] == 2'd0;
  wire [5:0] write_word    = s_axil_awaddr[7:2];
  wire       write_mapped  = write_fire & write_aligned;

  wire write_control    = write_mapped & (write_word == WORD_CONTROL);
  wire write_chunks     = write_mapped & (write_word == WORD_CHUNKS);
  wire write_tiles      = write_mapped & (write_word == WORD_TILES);
  wire write_events     = write_mapped & (write_word == WORD_EVENTS);
  wire write_irq_enable = write_mapped & (write_word == WORD_IRQ_ENABLE);

  wire write_accepted = write_control | write_chunks | write_tiles | write_events | write_irq_enable;

  always @(posedge clk) begin
    if (rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready  <= 1'b0;
      s_axil_bvalid  <= 1'b0;
      s_axil_bresp   <= RESP_OKAY;
    end else begin
      s_axil_awready <= write_start;
      s_axil_wready  <= write_start;

      if (write_fire) begin
        s_axil_bvalid <= 1'b1;
        s_axil_bresp  <= write_accepted ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_bready) begin
        s_axil_bvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register updates
  // ---------------------------------------------------------------------------

  wire        six_pass_next  = (write_control & s_axil_wstrb[0]) ? s_axil_wdata[4]   : reg_six_pass;
  wire [7:0]  chunks_m1_next = (write_chunks  & s_axil_wstrb[0]) ? s_axil_wdata[7:0] : reg_chunks_m1;
  wire [15:0] tiles_m1_next;

  assign tiles_m1_next[7:0]  = (write_tiles & s_axil_wstrb[0]) ? s_axil_wdata[7:0]  : reg_tiles_m1[7:0];
  assign tiles_m1_next[15:8] = (write_tiles & s_axil_wstrb[1]) ? s_axil_wdata[15:8] : reg_tiles_m1[15:8];

  always @(posedge clk) begin
    if (rst) begin
      reg_six_pass  <= 1'b0;
      reg_chunks_m1 <= 8'd0;
      reg_tiles_m1  <= 16'd0;
      irq_enable    <= 4'd0;
    end else begin
      reg_six_pass  <= six_pass_next;
      reg_chunks_m1 <= chunks_m1_next;
      reg_tiles_m1  <= tiles_m1_next;

      if (write_irq_enable & s_axil_wstrb[0])
        irq_enable <= s_axil_wdata[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Job start
  // ---------------------------------------------------------------------------

  wire busy         = start_request | core_busy;
  wire start_write  = write_control & s_axil_wstrb[0] & s_axil_wdata[0];
  wire start_accept = start_write & ~busy & ~core_in_reset;
  wire start_reject = start_write & (busy | core_in_reset);

  // The job configuration is copied at START, so a register write made before
  // the core takes the request cannot reach the job.
  always @(posedge clk) begin
    if (rst) begin
      start_request <= 1'b0;
      six_pass      <= 1'b0;
      chunks_m1     <= 8'd0;
      tiles_m1      <= 16'd0;
    end else begin
      if (core_in_reset)
        start_request <= 1'b0;
      else if (start_accept)
        start_request <= 1'b1;
      else if (core_busy)
        start_request <= 1'b0;

      if (start_accept) begin
        six_pass  <= six_pass_next;
        chunks_m1 <= chunks_m1_next;
        tiles_m1  <= tiles_m1_next;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Core events
  // ---------------------------------------------------------------------------

  // Core reset clears core_busy one core cycle after core_in_reset rises, so
  // both changes can appear at the same control edge. The busy level from the
  // previous edge is kept so that the abort is still detected.
  wire done_seen        = done_event & ~done_ack;
  wire tlast_error_seen = tlast_error_event & ~tlast_error_ack;
  wire abort_seen       = core_in_reset & (core_busy | core_busy_seen | start_request);

  wire [3:0] events_set;
  wire [3:0] events_clear = (write_events & s_axil_wstrb[0]) ? s_axil_wdata[3:0] : 4'd0;

  assign events_set[EVENT_DONE]           = done_seen;
  assign events_set[EVENT_ABORTED]        = abort_seen;
  assign events_set[EVENT_TLAST_ERROR]    = tlast_error_seen;
  assign events_set[EVENT_START_REJECTED] = start_reject;

  // A new event wins over a clear in the same cycle.
  always @(posedge clk) begin
    if (rst) begin
      events          <= 4'd0;
      done_ack        <= 1'b0;
      tlast_error_ack <= 1'b0;
      core_busy_seen  <= 1'b0;
      irq             <= 1'b0;
    end else begin
      events          <= (events & ~events_clear) | events_set;
      done_ack        <= done_event;
      tlast_error_ack <= tlast_error_event;
      core_busy_seen  <= core_busy;
      irq             <= |(events & irq_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  wire read_start = s_axil_arvalid & ~s_axil_arready & ~s_axil_rvalid;
  wire read_fire  = s_axil_arready & s_axil_arvalid;

  wire       read_aligned = s_axil_araddr[1:0] == 2'd0;
  wire [5:0] read_word    = s_axil_araddr[7:2];

  reg [31:0] read_value;
  reg        read_mapped;

  always @(*) begin
    read_value  = 32'd0;
    read_mapped = 1'b1;

    case (read_word)
      WORD_ID:         read_value = ID_VALUE;
      WORD_CONTROL:    read_value = {27'd0, reg_six_pass, 4'd0};
      WORD_CHUNKS:     read_value = {24'd0, reg_chunks_m1};
      WORD_TILES:      read_value = {16'd0, reg_tiles_m1};
      WORD_STATUS:     read_value = {29'd0, core_draining, core_in_reset, busy};
      WORD_EVENTS:     read_value = {28'd0, events};
      WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      WORD_TILES_DONE: read_value = {16'd0, tiles_done};
      default:         read_mapped = 1'b0;
    endcase

    if (!read_aligned) begin
      read_value  = 32'd0;
      read_mapped = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_rdata   <= 32'd0;
      s_axil_rresp   <= RESP_OKAY;
    end else begin
      s_axil_arready <= read_start;

      if (read_fire) begin
        s_axil_rvalid <= 1'b1;
        s_axil_rdata  <= read_value;
        s_axil_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (s_axil_rready) begin
        s_axil_rvalid <= 1'b0;
      end
    end
  end

endmodule
