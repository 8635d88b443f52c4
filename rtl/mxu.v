// =============================================================================
// mxu.v
// FP32-emulation matrix unit top level
// =============================================================================

module mxu #(
    parameter COLS = 2
) (
    input  wire         core_clk,
    input  wire         ctrl_clk,
    input  wire         test_clk,
    input  wire         core_rst_n,
    input  wire         ctrl_rst_n,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,

    input  wire [63:0]  s_axis_tdata,
    input  wire         s_axis_tvalid,
    input  wire         s_axis_tlast,
    output wire         s_axis_tready,

    output wire [63:0]  m_axis_tdata,
    output wire         m_axis_tvalid,
    output wire         m_axis_tlast,
    input  wire         m_axis_tready,

    input  wire [511:0] ring_in_data,
    input  wire         ring_in_valid,
    output wire [511:0] ring_out_data,
    output wire         ring_out_valid,

    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    output wire [1:0]   s_axil_bresp,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    input  wire [7:0]   s_axil_araddr,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire         irq
);

    // -------------------------------------------------------------------------
    // Shift group of each unit
    // -------------------------------------------------------------------------

    // Units are moved between groups here to balance the scan flop counts.
    // The control registers are always in group 3 on the control clock.
    localparam       GROUP_RING_IN     = 0;
    localparam       GROUP_LOAD        = 0;
    localparam       GROUP_BUFFERS     = 0;
    localparam       GROUP_FEED        = 0;
    localparam       GROUP_SEQUENCER   = 0;
    localparam [7:0] GROUP_ROWS        = {2'd2, 2'd2, 2'd1, 2'd1};  // rows 3 to 0
    localparam       GROUP_ACCUMULATOR = 3;
    localparam       GROUP_DRAIN       = 3;
    localparam       GROUP_RING_OUT    = 3;
    localparam       GROUP_CORE_RESET  = GROUP_SEQUENCER;

    // The accumulator's write address delay and the sequencer's wait before
    // the drain are derived from this value, so it must equal the element's
    // pipeline depth.
    localparam ELEMENT_LATENCY = 6;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------

    wire [3:0] group_clk;
    wire       ctrl_group_clk;
    wire [3:0] scan_enable_group;

    mxu_clocks u_clocks (
        .core_clk          (core_clk),
        .ctrl_clk          (ctrl_clk),
        .test_clk          (test_clk),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .group_clk         (group_clk),
        .ctrl_group_clk    (ctrl_group_clk),
        .scan_enable_group (scan_enable_group)
    );

    wire core_rst_sync_n;
    wire ctrl_rst_sync_n;

    mxu_sync u_core_reset_sync (
        .clk       (group_clk[GROUP_CORE_RESET]),
        .in_level  (core_rst_n),
        .out_level (core_rst_sync_n)
    );

    mxu_sync u_ctrl_reset_sync (
        .clk       (ctrl_group_clk),
        .in_level  (ctrl_rst_n),
        .out_level (ctrl_rst_sync_n)
    );

    wire core_rst = ~core_rst_sync_n;
    wire ctrl_rst = ~ctrl_rst_sync_n;

    // Chains are inserted after synthesis and drive scan_out from then on.
    assign scan_out = 16'd0;

    // -------------------------------------------------------------------------
    // Ring pass-through
    // -------------------------------------------------------------------------

    wire         ring_mid_valid;
    wire [511:0] ring_mid_data;

    mxu_ring_stage u_ring_in (
        .clk         (group_clk[GROUP_RING_IN]),
        .scan_enable (scan_enable_group[GROUP_RING_IN]),
        .in_valid    (ring_in_valid),
        .in_data     (ring_in_data),
        .out_valid   (ring_mid_valid),
        .out_data    (ring_mid_data)
    );

    mxu_ring_stage u_ring_out (
        .clk         (group_clk[GROUP_RING_OUT]),
        .scan_enable (scan_enable_group[GROUP_RING_OUT]),
        .in_valid    (ring_mid_valid),
        .in_data     (ring_mid_data),
        .out_valid   (ring_out_valid),
        .out_data    (ring_out_data)
    );

    // -------------------------------------------------------------------------
    // Control registers
    // -------------------------------------------------------------------------

    wire        start_request;
    wire        six_pass;
    wire [7:0]  chunks_m1;
    wire [15:0] tiles_m1;
    wire        done_ack;
    wire        tlast_error_ack;
    wire        core_busy;
    wire        core_draining;
    wire        done_event;
    wire        tlast_error_event;
    wire [15:0] tiles_done;

    mxu_csr #(
        .COLS (COLS)
    ) u_csr (
        .clk               (ctrl_group_clk),
        .rst               (ctrl_rst),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .irq               (irq),
        .start_request     (start_request),
        .six_pass          (six_pass),
        .chunks_m1         (chunks_m1),
        .tiles_m1          (tiles_m1),
        .done_ack          (done_ack),
        .tlast_error_ack   (tlast_error_ack),
        .core_busy         (core_busy),
        .core_draining     (core_draining),
        .core_in_reset     (core_rst),
        .done_event        (done_event),
        .tlast_error_event (tlast_error_event),
        .tiles_done        (tiles_done)
    );

    // -------------------------------------------------------------------------
    // Load and operand buffers
    // -------------------------------------------------------------------------

    wire        load_allowed;
    wire        load_half;
    wire        chunk_start;
    wire        chunk_loaded;
    wire        tlast_error;

    wire        a_wr_valid;
    wire        a_wr_ready;
    wire [7:0]  a_wr_addr;
    wire [63:0] a_wr_high;
    wire [63:0] a_wr_middle;
    wire [63:0] a_wr_low;
    wire        b_wr_valid;
    wire        b_wr_ready;
    wire [7:0]  b_wr_addr;
    wire [31:0] b_wr_high;
    wire [31:0] b_wr_middle;
    wire [31:0] b_wr_low;

    // The mid-packet flag survives a core reset and is cleared only by a
    // control reset, which is why the control reset level is used here.
    mxu_load u_load (
        .clk               (group_clk[GROUP_LOAD]),
        .rst               (core_rst),
        .scan_enable       (scan_enable_group[GROUP_LOAD]),
        .packet_flag_clear (ctrl_rst),
        .load_allowed      (load_allowed),
        .load_half         (load_half),
        .chunk_start       (chunk_start),
        .chunk_loaded      (chunk_loaded),
        .tlast_error       (tlast_error),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tlast      (s_axis_tlast),
        .s_axis_tready     (s_axis_tready),
        .a_wr_valid        (a_wr_valid),
        .a_wr_ready        (a_wr_ready),
        .a_wr_addr         (a_wr_addr),
        .a_wr_high         (a_wr_high),
        .a_wr_middle       (a_wr_middle),
        .a_wr_low          (a_wr_low),
        .b_wr_valid        (b_wr_valid),
        .b_wr_ready        (b_wr_ready),
        .b_wr_addr         (b_wr_addr),
        .b_wr_high         (b_wr_high),
        .b_wr_middle       (b_wr_middle),
        .b_wr_low          (b_wr_low)
    );

    wire        a_rd_valid;
    wire [1:0]  a_rd_term;
    wire [7:0]  a_rd_addr;
    wire [63:0] a_rd_data;
    wire        b_rd_valid;
    wire [1:0]  b_rd_term;
    wire [7:0]  b_rd_addr;
    wire [31:0] b_rd_data;

    mxu_operand_buffer #(
        .WIDTH (64)
    ) u_a_buffer (
        .clk         (group_clk[GROUP_BUFFERS]),
        .rst         (core_rst),
        .scan_enable (scan_enable_group[GROUP_BUFFERS]),
        .wr_valid    (a_wr_valid),
        .wr_ready    (a_wr_ready),
        .wr_addr     (a_wr_addr),
        .wr_high     (a_wr_high),
        .wr_middle   (a_wr_middle),
        .wr_low      (a_wr_low),
        .rd_valid    (a_rd_valid),
        .rd_term     (a_rd_term),
        .rd_addr     (a_rd_addr),
        .rd_data     (a_rd_data)
    );

    mxu_operand_buffer #(
        .WIDTH (32)
    ) u_b_buffer (
        .clk         (group_clk[GROUP_BUFFERS]),
        .rst         (core_rst),
        .scan_enable (scan_enable_group[GROUP_BUFFERS]),
        .wr_valid    (b_wr_valid),
        .wr_ready    (b_wr_ready),
        .wr_addr     (b_wr_addr),
        .wr_high     (b_wr_high),
        .wr_middle   (b_wr_middle),
        .wr_low      (b_wr_low),
        .rd_valid    (b_rd_valid),
        .rd_term     (b_rd_term),
        .rd_addr     (b_rd_addr),
        .rd_data     (b_rd_data)
    );

    // -------------------------------------------------------------------------
    // Sequencer
    // -------------------------------------------------------------------------

    wire        step_valid;
    wire        step_first;
    wire [5:0]  step_entry;
    wire        step_half;
    wire        step_a_load;
    wire        step_b_direct;
    wire [1:0]  step_scale;
    wire        step_hh;
    wire        drain_start;
    wire        drain_reads_done;
    wire        drain_done;

    mxu_sequencer #(
        .COLS            (COLS),
        .ELEMENT_LATENCY (ELEMENT_LATENCY)
    ) u_sequencer (
        .clk               (group_clk[GROUP_SEQUENCER]),
        .rst               (core_rst),
        .start_request     (start_request),
        .six_pass          (six_pass),
        .chunks_m1         (chunks_m1),
        .tiles_m1          (tiles_m1),
        .done_ack          (done_ack),
        .tlast_error_ack   (tlast_error_ack),
        .busy              (core_busy),
        .draining          (core_draining),
        .done_event        (done_event),
        .tlast_error_event (tlast_error_event),
        .tiles_done        (tiles_done),
        .load_allowed      (load_allowed),
        .load_half         (load_half),
        .chunk_start       (chunk_start),
        .chunk_loaded      (chunk_loaded),
        .tlast_error       (tlast_error),
        .a_rd_valid        (a_rd_valid),
        .a_rd_term         (a_rd_term),
        .a_rd_addr         (a_rd_addr),
        .b_rd_valid        (b_rd_valid),
        .b_rd_term         (b_rd_term),
        .b_rd_addr         (b_rd_addr),
        .step_valid        (step_valid),
        .step_first        (step_first),
        .step_entry        (step_entry),
        .step_half         (step_half),
        .step_a_load       (step_a_load),
        .step_b_direct     (step_b_direct),
        .step_scale        (step_scale),
        .step_hh           (step_hh),
        .drain_start       (drain_start),
        .drain_reads_done  (drain_reads_done),
        .drain_done        (drain_done)
    );

    // -------------------------------------------------------------------------
    // Feed
    // -------------------------------------------------------------------------

    wire               feed_valid;
    wire               feed_first;
    wire [1:0]         feed_scale;
    wire               feed_hh;
    wire [63:0]        feed_a;
    wire [16*COLS-1:0] feed_b;

    mxu_feed #(
        .COLS (COLS)
    ) u_feed (
        .clk           (group_clk[GROUP_FEED]),
        .rst           (core_rst),
        .scan_enable   (scan_enable_group[GROUP_FEED]),
        .step_valid    (step_valid),
        .step_first    (step_first),
        .step_b        (step_entry[2:0]),
        .step_half     (step_half),
        .step_a_load   (step_a_load),
        .step_b_direct (step_b_direct),
        .step_scale    (step_scale),
        .step_hh       (step_hh),
        .a_rd_data     (a_rd_data),
        .b_rd_data     (b_rd_data),
        .out_valid     (feed_valid),
        .out_first     (feed_first),
        .out_scale     (feed_scale),
        .out_hh        (feed_hh),
        .out_a         (feed_a),
        .out_b         (feed_b)
    );

    // -------------------------------------------------------------------------
    // Array
    // -------------------------------------------------------------------------

    wire [4*COLS-1:0]    result_valid;
    wire [4*COLS*32-1:0] result_data;
    wire [4*COLS*32-1:0] acc_operand;

    genvar row;
    genvar column;
    generate
        for (row = 0; row < 4; row = row + 1) begin : g_row
            localparam GROUP = GROUP_ROWS[2*row +: 2];

            for (column = 0; column < COLS; column = column + 1) begin : g_column
                localparam INDEX = COLS * row + column;

                mxu_element #(
                    .LATENCY (ELEMENT_LATENCY)
                ) u_element (
                    .clk        (group_clk[GROUP]),
                    .rst        (core_rst),
                    .in_valid   (feed_valid),
                    .in_a       (feed_a[16*row +: 16]),
                    .in_b       (feed_b[16*column +: 16]),
                    .in_scale   (feed_scale),
                    .in_hh      (feed_hh),
                    .in_first   (feed_first),
                    .in_acc     (acc_operand[32*INDEX +: 32]),
                    .out_valid  (result_valid[INDEX]),
                    .out_result (result_data[32*INDEX +: 32])
                );
            end
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Accumulators and drain
    // -------------------------------------------------------------------------

    wire         drain_read_valid;
    wire [1:0]   drain_read_row;
    wire [5:0]   drain_read_entry;
    wire [255:0] acc_read_data;

    mxu_accumulator #(
        .COLS            (COLS),
        .ELEMENT_LATENCY (ELEMENT_LATENCY)
    ) u_accumulator (
        .clk              (group_clk[GROUP_ACCUMULATOR]),
        .rst              (core_rst),
        .scan_enable      (scan_enable_group[GROUP_ACCUMULATOR]),
        .step_valid       (step_valid),
        .step_first       (step_first),
        .step_entry       (step_entry),
        .step_half        (step_half),
        .drain_read_valid (drain_read_valid),
        .drain_read_row   (drain_read_row),
        .drain_read_entry (drain_read_entry),
        .result_valid     (result_valid),
        .result_data      (result_data),
        .acc_operand      (acc_operand),
        .read_data        (acc_read_data)
    );

    mxu_drain u_drain (
        .clk           (group_clk[GROUP_DRAIN]),
        .rst           (core_rst),
        .scan_enable   (scan_enable_group[GROUP_DRAIN]),
        .start         (drain_start),
        .reads_done    (drain_reads_done),
        .done          (drain_done),
        .read_valid    (drain_read_valid),
        .read_row      (drain_read_row),
        .read_entry    (drain_read_entry),
        .read_data     (acc_read_data),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

endmodule
