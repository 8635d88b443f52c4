// =============================================================================
// mxu_tb.sv
// Self-checking top-level testbench of the matrix unit
// =============================================================================

`timescale 1ns/1ps

module mxu_tb;

  import mxu_tb_pkg::*;

  localparam int MAX_DEPTH         = 64;
  localparam int MAX_BEATS         = 20480;
  localparam int MAX_EXPECTED      = 12288;
  localparam int MAX_TILES         = 16;
  localparam int AXIL_TIMEOUT      = 64;
  localparam int ELEMENT_CASES_MAX = 8192;

  // ---------------------------------------------------------------------------
  // Ports of the unit
  // ---------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         ctrl_clk   = 1'b0;
  logic         test_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         test_mode  = 1'b0;

  // scan_en is high from power-up, which test_mode low makes harmless. A scan
  // enable retiming flop behind a delay tap that never toggles then holds the
  // 1 that it took as the delay line settled, and its group gets no clock in
  // test mode.
  logic         scan_en    = 1'b1;
  logic [15:0]  scan_in    = 16'd0;
  wire  [15:0]  scan_out;

  logic [63:0]  s_axis_tdata  = 64'd0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tlast  = 1'b0;
  wire          s_axis_tready;

  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  wire          m_axis_tlast;
  logic         m_axis_tready = 1'b0;

  logic [511:0] ring_in_data  = 512'd0;
  logic         ring_in_valid = 1'b0;
  wire  [511:0] ring_out_data;
  wire          ring_out_valid;

  logic [7:0]   s_axil_awaddr  = 8'd0;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata   = 32'd0;
  logic [3:0]   s_axil_wstrb   = 4'd0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [7:0]   s_axil_araddr  = 8'd0;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  wire          irq;

  mxu dut (
    .core_clk       (core_clk),
    .ctrl_clk       (ctrl_clk),
    .test_clk       (test_clk),
    .core_rst_n     (core_rst_n),
    .ctrl_rst_n     (ctrl_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string  test_name       = "workload";
  int     seed            = 1;
  real    period_ns       = 1.25;
  longint cycle           = 0;
  longint watchdog_cycles = 200000;
  int     error_count     = 0;

  logic [63:0] data_random   = 64'd1;
  logic [63:0] source_random = 64'd2;
  logic [63:0] sink_random   = 64'd3;
  logic [63:0] ring_random   = 64'd4;
  logic [63:0] ctrl_random   = 64'd5;
  logic [63:0] scan_random   = 64'd6;

  task automatic fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR at %t: %s", $realtime, message);
  endtask

  function automatic logic [31:0] draw_data();
    data_random = random_step(data_random);
    return random_output(data_random);
  endfunction

  function automatic int percent_of(input logic [63:0] state);
    logic [31:0] value;
    value = random_output(state);
    return int'(value % 100);
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Both functional clocks come from one process, so every ctrl_clk rising
  // edge falls in the same time step as every second core_clk rising edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = 1'b1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  bit test_clock_running = 1'b0;

  initial begin
    forever begin
      wait (test_clock_running);
      #2.0;
      test_clk = 1'b1;
      #2.0;
      test_clk = 1'b0;
    end
  end

  // Scan inputs driven 1 ns after the test clock edge
  bit scan_noise = 1'b0;

  always @(posedge test_clk) begin
    if (scan_noise) begin
      #1.0;
      scan_random = random_step(scan_random);
      scan_en     = scan_random[40];
      scan_in     = scan_random[15:0];
    end
  end

  task automatic start_scan_noise();
    test_clock_running = 1'b1;
    scan_noise         = 1'b1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Control inputs change at the core_clk falling edge before each ctrl_clk
  // rising edge
  task automatic ctrl_edge();
    @(negedge core_clk);
    while (ctrl_clk)
      @(negedge core_clk);
  endtask

  task automatic ctrl_cycles(input int count);
    repeat (count) ctrl_edge();
  endtask

  // ---------------------------------------------------------------------------
  // Reset monitor
  // ---------------------------------------------------------------------------

  int  core_reset_cycles = 0;
  int  ctrl_reset_cycles = 0;
  bit  outputs_judged    = 1'b0;

  always @(negedge core_clk) begin
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
    ctrl_reset_cycles = ctrl_rst_n ? 0 : ctrl_reset_cycles + 1;

    if (core_reset_cycles >= 6) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready not low in core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid not low in core reset");
    end

    if (ctrl_reset_cycles >= 8 && !ctrl_clk) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'd0)
        fail($sformatf("AXI4-Lite ready or valid high in ctrl reset (aw %b w %b ar %b b %b r %b)",
                       s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid));
      if (irq !== 1'b0)
        fail("irq high in ctrl reset");
    end

    if (!test_mode && scan_out !== 16'd0)
      fail($sformatf("scan_out %h with test_mode low", scan_out));

    if (outputs_judged && $isunknown({s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready,
                                      s_axil_bvalid, s_axil_arready, s_axil_rvalid, irq}))
      fail("unknown value on a ready, valid or irq output");
  end

  // Reset release latency
  // The synchronized reset falls on the second or third edge after the port,
  // and no port is ready in the first cycle after that.
  always @(posedge core_rst_n) begin
    @(posedge core_clk);
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(negedge core_clk);
      if (!test_mode && {s_axis_tready, m_axis_tvalid} !== 2'b00)
        fail($sformatf("s_axis_tready %b m_axis_tvalid %b after %0d core_clk edges of core reset release",
                       s_axis_tready, m_axis_tvalid, edge_index));
    end
  end

  always @(posedge ctrl_rst_n) begin
    @(posedge ctrl_clk);
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      @(negedge ctrl_clk);
      if (!test_mode && {s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid, irq} !== 6'd0)
        fail($sformatf("AXI4-Lite ready or valid, or irq, high after %0d ctrl_clk edges of ctrl reset release",
                       edge_index));
    end
  end

  // A ready only answers a valid of the cycle before
  always @(posedge ctrl_clk) begin
    if (outputs_judged && s_axil_awready === 1'b1 && !(s_axil_awvalid && s_axil_wvalid))
      fail("awready without awvalid and wvalid");
    if (outputs_judged && s_axil_arready === 1'b1 && !s_axil_arvalid)
      fail("arready without arvalid");
  end

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------

  int           ring_valid_percent = 0;
  bit           ring_enabled       = 1'b1;
  bit           ring_armed         = 1'b0;
  int           ring_idle_cycles   = 0;
  bit           ring_history_valid [0:1];
  logic [511:0] ring_history_data  [0:1];
  bit           ring_output_known  = 1'b0;
  logic [511:0] ring_output_held   = 512'd0;
  longint       ring_beats_checked = 0;
  bit           ring_capture_drive = 1'b0;

  initial begin
    ring_history_valid[0] = 1'b0;
    ring_history_valid[1] = 1'b0;
    ring_history_data[0]  = 512'd0;
    ring_history_data[1]  = 512'd0;
  end

  always @(negedge core_clk) begin
    logic [511:0] data;

    // Output of the beat driven two cycles ago
    if (ring_armed) begin
      if (ring_out_valid !== ring_history_valid[1]) begin
        fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_history_valid[1]));
      end else if (ring_history_valid[1]) begin
        if (ring_out_data !== ring_history_data[1])
          fail("ring_out_data differs from ring_in_data two cycles earlier");
        ring_output_known = 1'b1;
        ring_output_held  = ring_history_data[1];
        ring_beats_checked++;
      end else if (ring_output_known && ring_out_data !== ring_output_held) begin
        fail("ring_out_data not held while ring_out_valid is low");
      end
    end

    // Next input beat
    for (int word = 0; word < 16; word++) begin
      ring_random = random_step(ring_random);
      data[32 * word +: 32] = random_output(ring_random);
    end
    ring_history_valid[1] = ring_history_valid[0];
    ring_history_data[1]  = ring_history_data[0];
    if (ring_enabled) begin
      ring_random   = random_step(ring_random);
      ring_in_valid = percent_of(ring_random) < ring_valid_percent;
      ring_in_data  = data;
    end else if (!ring_capture_drive) begin
      ring_in_valid = 1'b0;
    end
    ring_history_valid[0] = ring_in_valid;
    ring_history_data[0]  = ring_in_data;

    // The stages have no reset, so checks start after idle cycles
    if (!ring_enabled) begin
      ring_armed        = 1'b0;
      ring_output_known = 1'b0;
      ring_idle_cycles  = 0;
    end else if (!ring_armed) begin
      ring_idle_cycles = ring_history_valid[1] ? 0 : ring_idle_cycles + 1;
      if (ring_idle_cycles >= 3)
        ring_armed = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Load stream source
  // ---------------------------------------------------------------------------

  logic [63:0] source_data  [0:MAX_BEATS-1];
  bit          source_last  [0:MAX_BEATS-1];
  longint      source_cycle [0:MAX_BEATS-1];
  int          source_total       = 0;
  int          source_sent        = 0;
  int          source_gap_percent = 0;
  int          source_limit       = 0;
  bit          source_offered     = 1'b0;

  always @(negedge core_clk) begin
    if (!source_offered && source_sent < source_total) begin
      source_random = random_step(source_random);
      if (percent_of(source_random) >= source_gap_percent)
        source_offered = 1'b1;
    end

    s_axis_tvalid = source_offered;
    if (source_offered) begin
      s_axis_tdata = source_data[source_sent];
      s_axis_tlast = source_last[source_sent];
    end

    // Handshake at the next rising edge
    if (source_offered && outputs_judged && s_axis_tready === 1'b1) begin
      if (source_sent >= source_limit)
        fail($sformatf("load beat %0d accepted before the START of its job", source_sent));
      source_cycle[source_sent] = cycle + 1;
      source_sent++;
      source_offered = 1'b0;
    end
  end

  // No load beat invited once every beat of the started jobs is taken
  bit source_idle_judged = 1'b1;
  int source_idle_cycles = 0;

  always @(negedge core_clk) begin
    source_idle_cycles = (source_sent == source_limit) ? source_idle_cycles + 1 : 0;
    if (source_idle_judged && outputs_judged && !test_mode && core_reset_cycles == 0 &&
        source_idle_cycles > 2 && s_axis_tready !== 1'b0)
      fail($sformatf("s_axis_tready high %0d cycles after the last beat of the started jobs",
                     source_idle_cycles));
  end

  // Drops the beats of a job that test mode cut
  task automatic drop_source();
    source_sent    = source_total;
    source_limit   = source_total;
    source_offered = 1'b0;
  endtask

  task automatic push_beat(input logic [63:0] data, input bit last);
    if (source_total >= MAX_BEATS) begin
      fail("source beat store full");
    end else begin
      source_data[source_total] = data;
      source_last[source_total] = last;
      source_total++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drain stream sink
  // ---------------------------------------------------------------------------

  logic [63:0] expected_data  [0:MAX_EXPECTED-1];
  logic [1:0]  expected_check [0:MAX_EXPECTED-1];
  int          expected_total     = 0;
  int          sink_received      = 0;
  int          sink_ready_percent = 100;
  bit          sink_pending       = 1'b0;
  logic [64:0] sink_pending_beat  = 65'd0;
  bit          sink_tile_started  = 1'b0;
  int          sink_tiles_started = 0;
  real         sink_tile_start_ns [0:MAX_TILES-1];

  always @(negedge core_clk) begin
    logic ready;
    int   row;
    int   column;

    if (outputs_judged) begin
      sink_random = random_step(sink_random);
      ready       = percent_of(sink_random) < sink_ready_percent;
      m_axis_tready = ready;

      if (m_axis_tvalid === 1'b1) begin
        if (sink_pending && {m_axis_tlast, m_axis_tdata} !== sink_pending_beat)
          fail("drain beat changed while m_axis_tready was low");

        if (!sink_tile_started) begin
          sink_tile_started = 1'b1;
          if (sink_tiles_started < MAX_TILES)
            sink_tile_start_ns[sink_tiles_started] = $realtime - period_ns / 2.0;
          sink_tiles_started++;
        end

        if (ready) begin
          sink_pending = 1'b0;
          if (sink_received >= expected_total) begin
            fail($sformatf("unexpected drain beat %h", m_axis_tdata));
          end else begin
            row    = (sink_received % DRAIN_BEATS) / 8;
            column = 2 * (sink_received % 8);
            if (expected_check[sink_received][0] && m_axis_tdata[31:0] !== expected_data[sink_received][31:0])
              fail($sformatf("C[%0d][%0d] = %h, expected %h (drain beat %0d)", row, column,
                             m_axis_tdata[31:0], expected_data[sink_received][31:0], sink_received));
            if (expected_check[sink_received][1] && m_axis_tdata[63:32] !== expected_data[sink_received][63:32])
              fail($sformatf("C[%0d][%0d] = %h, expected %h (drain beat %0d)", row, column + 1,
                             m_axis_tdata[63:32], expected_data[sink_received][63:32], sink_received));
            if (m_axis_tlast !== (sink_received % DRAIN_BEATS == DRAIN_BEATS - 1))
              fail($sformatf("m_axis_tlast %b on drain beat %0d", m_axis_tlast, sink_received));
            sink_received++;
            if (sink_received % DRAIN_BEATS == 0)
              sink_tile_started = 1'b0;
          end
        end else begin
          sink_pending      = 1'b1;
          sink_pending_beat = {m_axis_tlast, m_axis_tdata};
        end
      end else begin
        if (sink_pending && core_reset_cycles == 0)
          fail("m_axis_tvalid fell before its handshake");
        sink_pending = 1'b0;
      end
    end
  end

  // Drops the rest of an aborted job's tiles
  task automatic drop_expected(input int end_index);
    sink_received     = end_index;
    sink_pending      = 1'b0;
    sink_tile_started = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  int response_ready_percent = 100;

  // One process per channel pair, so that the handshakes are written once
  bit          write_pending  = 1'b0;
  logic [7:0]  write_address  = 8'd0;
  logic [31:0] write_data     = 32'd0;
  logic [3:0]  write_strobe   = 4'd0;
  int          write_delay    = 0;
  logic [1:0]  write_response = 2'b00;
  bit          read_pending   = 1'b0;
  logic [7:0]  read_address   = 8'd0;
  logic [31:0] read_data      = 32'd0;
  logic [1:0]  read_response  = 2'b00;

  // Ready follows valid by exactly one cycle, except near a ctrl reset
  longint ctrl_release_cycle = 0;

  always @(posedge ctrl_rst_n)
    ctrl_release_cycle = cycle;

  function automatic bit handshake_timed();
    return ctrl_rst_n && cycle > ctrl_release_cycle + 16;
  endfunction

  initial begin : write_agent
    bit address_done;
    bit data_done;
    bit response_held;
    bit timed;
    int waited;

    forever begin
      wait (write_pending);
      ctrl_edge();
      timed = handshake_timed();
      s_axil_awaddr  = write_address;
      s_axil_awvalid = 1'b1;
      s_axil_wdata   = write_data;
      s_axil_wstrb   = write_strobe;
      s_axil_wvalid  = write_delay == 0;
      address_done   = 1'b0;
      data_done      = 1'b0;
      waited         = 0;
      write_response = 2'bxx;

      while (!(address_done && data_done) && waited <= AXIL_TIMEOUT) begin
        if (s_axil_awvalid && s_axil_awready === 1'b1)
          address_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1)
          data_done = 1'b1;
        if (!s_axil_wvalid && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1))
          fail("write channel ready before wvalid");
        if (s_axil_awready !== s_axil_wready)
          fail("awready and wready differ");
        if (timed && waited == write_delay + 1 && !(address_done && data_done))
          fail("no write handshake one cycle after awvalid and wvalid");
        ctrl_edge();
        waited++;
        if (address_done)
          s_axil_awvalid = 1'b0;
        if (data_done)
          s_axil_wvalid = 1'b0;
        if (!data_done && waited >= write_delay)
          s_axil_wvalid = 1'b1;
      end

      if (!(address_done && data_done)) begin
        fail($sformatf("write to %h not accepted", write_address));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
      end else begin
        waited        = 0;
        response_held = 1'b0;
        forever begin
          ctrl_random   = random_step(ctrl_random);
          s_axil_bready = percent_of(ctrl_random) < response_ready_percent;
          if (response_held && s_axil_bvalid !== 1'b1)
            fail("bvalid fell before its handshake");
          if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
            write_response = s_axil_bresp;
            break;
          end
          response_held = s_axil_bvalid === 1'b1;
          ctrl_edge();
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            fail($sformatf("no write response for %h", write_address));
            break;
          end
        end
        ctrl_edge();
        s_axil_bready = 1'b0;
      end
      write_pending = 1'b0;
    end
  end

  initial begin : read_agent
    bit response_held;
    bit timed;
    int waited;

    forever begin
      wait (read_pending);
      ctrl_edge();
      timed = handshake_timed();
      s_axil_araddr  = read_address;
      s_axil_arvalid = 1'b1;
      waited         = 0;
      read_data      = 32'hxxxx_xxxx;
      read_response  = 2'bxx;

      while (s_axil_arready !== 1'b1 && waited <= AXIL_TIMEOUT) begin
        ctrl_edge();
        waited++;
      end
      if (timed && waited != 1)
        fail($sformatf("arready %0d cycles after arvalid", waited));
      if (s_axil_arready !== 1'b1) begin
        fail($sformatf("read of %h not accepted", read_address));
        s_axil_arvalid = 1'b0;
      end else begin
        ctrl_edge();
        s_axil_arvalid = 1'b0;
        waited         = 0;
        response_held  = 1'b0;
        forever begin
          ctrl_random   = random_step(ctrl_random);
          s_axil_rready = percent_of(ctrl_random) < response_ready_percent;
          if (response_held && s_axil_rvalid !== 1'b1)
            fail("rvalid fell before its handshake");
          if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
            read_data     = s_axil_rdata;
            read_response = s_axil_rresp;
            break;
          end
          response_held = s_axil_rvalid === 1'b1;
          ctrl_edge();
          waited++;
          if (waited > AXIL_TIMEOUT) begin
            fail($sformatf("no read data for %h", read_address));
            break;
          end
        end
        ctrl_edge();
        s_axil_rready = 1'b0;
      end
      read_pending = 1'b0;
    end
  end

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, input int data_delay = 0);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_delay   = data_delay;
    write_pending = 1'b1;
    wait (!write_pending);
    response = write_response;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    read_address = address;
    read_pending = 1'b1;
    wait (!read_pending);
    data     = read_data;
    response = read_response;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [1:0] response;
    axil_write(address, data, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write of %h to %h: response %b", data, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read of %h: response %b", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Operands and reference tiles
  // ---------------------------------------------------------------------------

  logic [31:0] operand_a [0:ROWS-1][0:MAX_DEPTH-1];
  logic [31:0] operand_b [0:MAX_DEPTH-1][0:COLUMNS-1];
  logic [31:0] result    [0:ROWS-1][0:COLUMNS-1];
  logic [15:0] terms_a   [0:2][0:ROWS-1][0:MAX_DEPTH-1];
  logic [15:0] terms_b   [0:2][0:MAX_DEPTH-1][0:COLUMNS-1];

  function automatic logic [31:0] random_finite(input int exponent_low, input int exponent_high);
    logic [31:0] bits;
    int          exponent;
    bits     = draw_data();
    exponent = exponent_low + int'(draw_data() % (exponent_high - exponent_low + 1));
    return {bits[31], exponent[7:0], bits[22:0]};
  endfunction

  function automatic void fill_random(input int depth, input int exponent_low, input int exponent_high);
    for (int k = 0; k < depth; k++) begin
      for (int row = 0; row < ROWS; row++)
        operand_a[row][k] = random_finite(exponent_low, exponent_high);
      for (int column = 0; column < COLUMNS; column++)
        operand_b[k][column] = random_finite(exponent_low, exponent_high);
    end
  endfunction

  function automatic void fill_constant(input int depth, input logic [31:0] a, input logic [31:0] b);
    for (int k = 0; k < depth; k++) begin
      for (int row = 0; row < ROWS; row++)
        operand_a[row][k] = a;
      for (int column = 0; column < COLUMNS; column++)
        operand_b[k][column] = b;
    end
  endfunction

  // NaN with payload in bits 15:0 only, Inf, signed zeros, values under and
  // over 2^-133, the largest finite value and overflowing sums
  function automatic logic [31:0] special_a(input int row, input int k);
    case (row)
      0:  return (k == 0)  ? 32'h7F80_0001 : 32'h0000_0000;
      1:  return (k == 7)  ? 32'hFF80_FFFF : 32'h3F80_0000;
      2:  return (k == 15) ? 32'h7F80_8000 : random_finite(112, 142);
      3:  return (k == 3)  ? 32'h7F80_0000 : 32'h0000_0000;
      4:  return (k == 3)  ? 32'hFF80_0000 : 32'h3F80_0000;
      5:  return (k == 0)  ? 32'h7F80_0000 : (k == 1) ? 32'hFF80_0000 : 32'h0000_0000;
      6:  return 32'h8000_0000;
      7:  return (k == 0)  ? 32'h8D80_0000 : 32'h0000_0000;
      8:  return 32'h0000_0001;
      9:  return 32'h8000_FFFF;
      10: return 32'h0001_0000;
      11: return k[0] ? 32'h807F_FFFF : 32'h0001_2345;
      12: return 32'h7F7F_FFFF;
      13: return 32'hFF7F_FFFF;
      14: return 32'h0080_0000;
      15: return {draw_data() & 32'h8000_0000} | 32'h7180_0000;
      16, 17, 18, 19:
          return random_finite(112, 142);
      20, 21, 22, 23:
          return random_finite(239 + k, 239 + k);
      24: return random_finite(1 + k, 1 + k);
      25: return draw_data() & 32'h807F_FFFF;
      26: return random_finite(1 + k / 2, 1 + k / 2) | 32'h0000_0081;
      27: return k[0] ? (draw_data() & 32'h807F_FFFF) : random_finite(1, 40);
      default:
          return random_finite(200, 254);
    endcase
  endfunction

  function automatic logic [31:0] special_b(input int k, input int column, input logic [31:0] paired);
    logic [31:0] small_values [0:3];
    small_values[0] = 32'h0001_0000;
    small_values[1] = 32'h807F_FFFF;
    small_values[2] = 32'h0001_2345;
    small_values[3] = 32'h0000_FF00;
    case (column)
      0:  return 32'h0000_0000;
      1:  return 32'h8000_0000;
      2:  return 32'h3F80_0000;
      3:  return k[0] ? 32'h8000_FFFF : 32'h0000_0001;
      4:  return small_values[k % 4];
      5:  return 32'h7F7F_FFFF;
      6:  return 32'h4000_0000;
      7:  return random_finite(1, 254);
      8:  return random_finite(1 + k, 1 + k);
      9:  return (k == 3) ? 32'h7F80_0000 : 32'h0000_0000;
      10: return (k == 5) ? 32'h7F80_0010 : 32'h3F80_0000;
      11: return (k == 3) ? 32'hFF80_0000 : 32'h3F80_0000;
      12: return random_finite(239 + k, 239 + k);
      13: return k[0] ? {~paired[31], paired[30:0]} : random_finite(112, 142);
      14: return k[0] ? 32'h8001_0000 : 32'h8000_0001;
      default:
          return 32'h3F80_0000 | (draw_data() & 32'h0000_FFFF);
    endcase
  endfunction

  // Pairs of products that nearly cancel, so that sums lose many leading bits
  function automatic void fill_cancelling(input int depth);
    logic [31:0] row_base [0:ROWS-1];
    for (int row = 0; row < ROWS; row++)
      row_base[row] = random_finite(112, 142);
    for (int k = 0; k < depth; k++) begin
      for (int row = 0; row < ROWS; row++)
        operand_a[row][k] = {row_base[row][31:12], draw_data() & 32'h0000_0FFF};
      for (int column = 0; column < COLUMNS; column++)
        if (k[0])
          operand_b[k][column] = {~operand_b[k - 1][column][31], operand_b[k - 1][column][30:12],
                                  draw_data() & 32'h0000_0FFF};
        else
          operand_b[k][column] = random_finite(112, 142);
    end
  endfunction

  // Few significant bits and nearby exponents give ties and sticky bits
  function automatic logic [31:0] sparse_value();
    logic [31:0] bits;
    logic [31:0] fraction;
    bits     = draw_data();
    fraction = (32'd1 << (16 + bits[2:0] % 7)) | (bits[3] ? 32'd1 << (16 + bits[6:4] % 7) : 32'd0) |
               (bits[7] ? 32'd1 << bits[11:8] : 32'd0);
    return {bits[31], 8'd115 + 8'(bits[20:16] % 25), fraction[22:0]};
  endfunction

  function automatic void fill_sparse(input int depth);
    for (int k = 0; k < depth; k++) begin
      for (int row = 0; row < ROWS; row++)
        operand_a[row][k] = sparse_value();
      for (int column = 0; column < COLUMNS; column++)
        operand_b[k][column] = sparse_value();
    end
  endfunction

  // C = base + P with P near half an ulp of base, at eight alignments, with
  // sticky bits at several depths and both signs. Every element row and
  // column sees every case. The subnormal variant puts base near 2^-140,
  // where the rounding point is 2^-149.
  function automatic void fill_ties(input bit subnormal);
    logic [7:0]  base_exponent;
    logic [7:0]  exponent;
    logic [22:0] fractions [0:3];
    base_exponent = subnormal ? 8'd57 : 8'd127;
    fractions     = '{23'd0, 23'd1 << 20, 23'd1 << 18, 23'd1 << 16};
    for (int k = 0; k < CHUNK_DEPTH; k++) begin
      for (int row = 0; row < ROWS; row++) begin
        exponent = (subnormal ? 8'd46 : 8'd102) + 8'(row / 4);
        case (k)
          0:       operand_a[row][k] = {1'b0, base_exponent, ((row + row / 4) % 2 == 1) ? 23'h01_0000 : 23'd0};
          1:       operand_a[row][k] = {1'b0, exponent, fractions[(row + row / 4) % 4]};
          default: operand_a[row][k] = 32'h0000_0000;
        endcase
      end
      for (int column = 0; column < COLUMNS; column++) begin
        case (k)
          0:       operand_b[k][column] = {1'b0, base_exponent, 23'd0};
          1:       operand_b[k][column] = {(column + column / 2) % 2 == 1, base_exponent,
                                           (column / 2 == 0) ? 23'd0 : 23'd1 << (23 - column / 2)};
          default: operand_b[k][column] = 32'h0000_0000;
        endcase
      end
    end
  endfunction

  // C = 2^e + 2^-150 (1 + 2^-j), with e from -131 to -146 by row and j from
  // 4 to 7 by column pair. Only the bit 2^(-150-j), lost in the subnormal
  // right shift, lifts the sum above the tie. Columns 8 to 15 take one
  // product near 2^-150 onto +0, with ties and sticky bits by row.
  function automatic void fill_sticky();
    logic [31:0] onto_zero [0:7];
    onto_zero = '{32'h1A08_0000, 32'h1A04_0000, 32'h1A02_0000, 32'h1A01_0000,
                  32'h1A00_0000, 32'h1A20_0000, 32'h1B20_0000, 32'h9A00_0000};
    for (int k = 0; k < CHUNK_DEPTH; k++) begin
      for (int row = 0; row < ROWS; row++)
        case (k)
          0:       operand_a[row][k] = {1'b0, 8'(62 - row / 2), 23'd0};
          1:       operand_a[row][k] = 32'h1A00_0000;
          2:       operand_a[row][k] = onto_zero[row / 4];
          default: operand_a[row][k] = 32'h0000_0000;
        endcase
      for (int column = 0; column < COLUMNS; column++)
        case (k)
          0:       operand_b[k][column] = (column < 8) ? 32'h1E80_0000 : 32'h0000_0000;
          1:       operand_b[k][column] = (column < 8) ? {1'b0, 8'd52, 23'd1 << (19 - (column / 2) % 4)} : 32'h0000_0000;
          2:       operand_b[k][column] = (column < 8) ? 32'h0000_0000 : 32'h1A00_0000;
          default: operand_b[k][column] = 32'h0000_0000;
        endcase
    end
  endfunction

  // 1 + 2^-d - 1 with d from 8 to 22, which leaves one bit far under the
  // leading one of the operands
  function automatic void fill_deep_cancel();
    for (int k = 0; k < CHUNK_DEPTH; k++) begin
      for (int row = 0; row < ROWS; row++)
        case (k)
          0:       operand_a[row][k] = 32'h3F80_0000;
          1:       operand_a[row][k] = {1'b0, 8'(123 - row / 4), 23'd0};
          2:       operand_a[row][k] = 32'hBF80_0000;
          default: operand_a[row][k] = 32'h0000_0000;
        endcase
      for (int column = 0; column < COLUMNS; column++)
        case (k)
          0, 2:    operand_b[k][column] = 32'h3F80_0000;
          1:       operand_b[k][column] = {1'b0, 8'(123 - column / 2), 23'd0};
          default: operand_b[k][column] = 32'h0000_0000;
        endcase
    end
  endfunction

  function automatic void fill_special();
    for (int k = 0; k < CHUNK_DEPTH; k++) begin
      for (int row = 0; row < ROWS; row++)
        operand_a[row][k] = special_a(row, k);
      for (int column = 0; column < COLUMNS; column++)
        operand_b[k][column] = special_b(k, column, (k > 0) ? operand_b[k - 1][column] : 32'd0);
    end
  endfunction

  function automatic void compute_tile(input bit six_pass, input int depth);
    int term_a_of [0:5];
    int term_b_of [0:5];
    int pass_count;
    int term_a;
    int term_b;
    logic [15:0] a;

    if (six_pass) begin
      term_a_of = '{2, 0, 1, 1, 0, 0};
      term_b_of = '{0, 2, 1, 0, 1, 0};
      pass_count = 6;
    end else begin
      term_a_of = '{1, 0, 0, 0, 0, 0};
      term_b_of = '{0, 1, 0, 0, 0, 0};
      pass_count = 3;
    end

    for (int k = 0; k < depth; k++) begin
      for (int row = 0; row < ROWS; row++) begin
        logic [47:0] terms;
        terms = split_value(operand_a[row][k]);
        terms_a[0][row][k] = terms[47:32];
        terms_a[1][row][k] = terms[31:16];
        terms_a[2][row][k] = terms[15:0];
      end
      for (int column = 0; column < COLUMNS; column++) begin
        logic [47:0] terms;
        terms = split_value(operand_b[k][column]);
        terms_b[0][k][column] = terms[47:32];
        terms_b[1][k][column] = terms[31:16];
        terms_b[2][k][column] = terms[15:0];
      end
    end

    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < COLUMNS; column++)
        result[row][column] = 32'h0000_0000;

    // Chunk, then pass, then k, as the unit orders its updates
    for (int chunk = 0; chunk < depth / CHUNK_DEPTH; chunk++) begin
      for (int pass = 0; pass < pass_count; pass++) begin
        term_a = term_a_of[pass];
        term_b = term_b_of[pass];
        for (int k = CHUNK_DEPTH * chunk; k < CHUNK_DEPTH * (chunk + 1); k++) begin
          for (int row = 0; row < ROWS; row++) begin
            a = terms_a[term_a][row][k];
            for (int column = 0; column < COLUMNS; column++)
              result[row][column] = element_update(result[row][column], a, terms_b[term_b][k][column],
                                                   term_a + term_b, term_a == 0 && term_b == 0);
          end
        end
      end
    end
  endfunction

  function automatic void report_classes();
    int nans;
    int infinities;
    int zeros;
    int subnormals;
    int normals;
    nans = 0;
    infinities = 0;
    zeros = 0;
    subnormals = 0;
    normals = 0;
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < COLUMNS; column++) begin
        if (fp32_is_nan(result[row][column]))
          nans++;
        else if (fp32_is_inf(result[row][column]))
          infinities++;
        else if (result[row][column][30:0] == 31'd0)
          zeros++;
        else if (result[row][column][30:23] == 8'd0)
          subnormals++;
        else
          normals++;
      end
    $display("INFO reference tile: %0d NaN, %0d Inf, %0d zero, %0d subnormal, %0d normal results",
             nans, infinities, zeros, subnormals, normals);
  endfunction

  // ---------------------------------------------------------------------------
  // Jobs
  // ---------------------------------------------------------------------------

  localparam int FILL_WORKLOAD   = 0;
  localparam int FILL_SPECIAL    = 1;
  localparam int FILL_CONSTANT   = 2;
  localparam int FILL_GIVEN      = 3;
  localparam int FILL_CANCELLING = 4;
  localparam int FILL_SPARSE     = 5;
  localparam int FILL_TIES       = 6;
  localparam int FILL_TIES_LOW   = 7;
  localparam int FILL_STICKY     = 8;
  localparam int FILL_DEEP       = 9;

  // Off for jobs that are aborted before any tile ends
  bit build_results = 1'b1;

  logic [31:0] constant_a = 32'h3F80_0000;
  logic [31:0] constant_b = 32'h3F80_0000;

  // Chunk of the job with a misplaced tlast, or -1
  int early_last_chunk   = -1;
  int late_last_chunk    = -1;
  int late_last_surplus  = 3;

  int job_expected_start = 0;
  int job_expected_end   = 0;
  int job_source_start   = 0;
  int job_source_end     = 0;

  task automatic queue_chunk_beats(input int chunk, input int job_chunk);
    logic [63:0] data;
    int          k;
    int          last_index;

    last_index = (job_chunk == early_last_chunk) ? LOAD_BEATS - 2 : LOAD_BEATS - 1;
    for (int beat = 0; beat <= last_index; beat++) begin
      if (beat < A_BEATS) begin
        k    = CHUNK_DEPTH * chunk + beat / 16;
        data = {operand_a[2 * (beat % 16) + 1][k], operand_a[2 * (beat % 16)][k]};
      end else begin
        k    = CHUNK_DEPTH * chunk + (beat - A_BEATS) / 8;
        data = {operand_b[k][2 * ((beat - A_BEATS) % 8) + 1], operand_b[k][2 * ((beat - A_BEATS) % 8)]};
      end
      push_beat(data, beat == last_index && job_chunk != late_last_chunk);
    end

    // Surplus beats are discarded up to and including the next tlast
    if (job_chunk == late_last_chunk)
      for (int extra = 0; extra < late_last_surplus; extra++)
        push_beat({draw_data(), draw_data()}, extra == late_last_surplus - 1);
  endtask

  task automatic queue_expected_tile(input logic [1:0] column_mask [0:7]);
    for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
      if (expected_total >= MAX_EXPECTED) begin
        fail("expected beat store full");
        return;
      end
      expected_data[expected_total]  = {result[beat / 8][2 * (beat % 8) + 1], result[beat / 8][2 * (beat % 8)]};
      expected_check[expected_total] = column_mask[beat % 8];
      expected_total++;
    end
  endtask

  bit queue_pending  = 1'b0;
  bit queue_six_pass = 1'b0;
  int queue_chunks   = 1;
  int queue_tiles    = 1;
  int queue_fill     = FILL_WORKLOAD;

  task automatic queue_job(input bit six_pass, input int chunks, input int tiles, input int fill);
    queue_six_pass = six_pass;
    queue_chunks   = chunks;
    queue_tiles    = tiles;
    queue_fill     = fill;
    queue_pending  = 1'b1;
    wait (!queue_pending);
  endtask

  // Operands, beats and expected results of one job, built in zero time
  initial begin : job_builder
    forever begin
      wait (queue_pending);
      build_job(queue_six_pass, queue_chunks, queue_tiles, queue_fill);
      queue_pending = 1'b0;
    end
  end

  task automatic build_job(input bit six_pass, input int chunks, input int tiles, input int fill);
    logic [1:0] column_mask [0:7];
    int         depth;

    depth              = CHUNK_DEPTH * chunks;
    job_expected_start = expected_total;
    job_source_start   = source_total;

    for (int tile = 0; tile < tiles; tile++) begin
      case (fill)
        FILL_WORKLOAD: fill_random(depth, 112, 142);
        FILL_SPECIAL:  fill_special();
        FILL_CONSTANT:   fill_constant(depth, constant_a, constant_b);
        FILL_CANCELLING: fill_cancelling(depth);
        FILL_SPARSE:     fill_sparse(depth);
        FILL_TIES:       fill_ties(1'b0);
        FILL_TIES_LOW:   fill_ties(1'b1);
        FILL_STICKY:     fill_sticky();
        FILL_DEEP:       fill_deep_cancel();
        default:         ;
      endcase
      for (int chunk = 0; chunk < chunks; chunk++)
        queue_chunk_beats(chunk, tile * chunks + chunk);
      if (!build_results)
        continue;
      compute_tile(six_pass, depth);
      if (fill == FILL_SPECIAL)
        report_classes();

      // An early tlast leaves the tile's results undefined
      for (int j = 0; j < 8; j++)
        column_mask[j] = (early_last_chunk >= tile * chunks && early_last_chunk < (tile + 1) * chunks) ? 2'b00 : 2'b11;
      queue_expected_tile(column_mask);
    end

    job_expected_end = expected_total;
    job_source_end   = source_total;
  endtask

  int active_expected_end = 0;

  // Starts the job queued last
  task automatic start_job(input bit six_pass, input int chunks, input int tiles);
    source_limit        = job_source_end;
    active_expected_end = job_expected_end;
    write_register(REG_CHUNKS, 32'(chunks - 1));
    write_register(REG_TILES, 32'(tiles - 1));
    write_register(REG_CONTROL, CONTROL_START | (six_pass ? CONTROL_SIX_PASS : 32'd0));
  endtask

  function automatic int job_cycles(input bit six_pass, input int chunks, input int tiles);
    return tiles * (chunks * (six_pass ? 6144 : 3072) + 2 * DRAIN_BEATS) + 2 * LOAD_BEATS;
  endfunction

  // Waits for DONE by polling, then for the last drain beat
  task automatic wait_job_done(input int tiles, input int budget_cycles, input logic [31:0] other_events);
    logic [31:0] events;
    logic [31:0] status;
    longint      deadline;

    deadline = cycle + budget_cycles;
    events   = 32'd0;
    while (events[0] !== 1'b1) begin
      core_cycles(64);
      read_register(REG_EVENTS, events);
      if (cycle > deadline) begin
        fail($sformatf("job not done after %0d cycles (events %h, %0d of %0d beats loaded, %0d of %0d drained)",
                       budget_cycles, events, source_sent, source_total, sink_received, expected_total));
        return;
      end
    end
    if (events !== (EVENT_DONE | other_events))
      fail($sformatf("EVENTS %h at DONE, expected %h", events, EVENT_DONE | other_events));

    while (sink_received < active_expected_end) begin
      core_cycles(16);
      if (cycle > deadline) begin
        fail($sformatf("drain incomplete after DONE (%0d of %0d beats)", sink_received, active_expected_end));
        return;
      end
    end

    read_register(REG_STATUS, status);
    if (status[2:0] !== 3'b000)
      fail($sformatf("STATUS %h after DONE", status));
    expect_register(REG_TILES_DONE, 32'(tiles), "TILES_DONE after the job");
    write_register(REG_EVENTS, events);
    expect_register(REG_EVENTS, 32'd0, "EVENTS after clearing");
  endtask

  task automatic run_job(input bit six_pass, input int chunks, input int tiles, input int fill);
    queue_job(six_pass, chunks, tiles, fill);
    start_job(six_pass, chunks, tiles);
    wait_job_done(tiles, job_cycles(six_pass, chunks, tiles) + 4000, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------

  task automatic power_up();
    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    ctrl_cycles(12);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    ctrl_cycles(6);
    outputs_judged = 1'b1;
    macro_check::accesses_judged = 1'b1;
  endtask

  task automatic wait_core_reset_seen(input bit level);
    logic [31:0] status;
    for (int attempt = 0; attempt < 16; attempt++) begin
      read_register(REG_STATUS, status);
      if (status[1] === level)
        return;
    end
    fail($sformatf("STATUS.CORE_IN_RESET never reads %b", level));
  endtask

  // ---------------------------------------------------------------------------
  // Reference self-check
  // ---------------------------------------------------------------------------

  task automatic check_element(input logic [31:0] accumulator, input logic [15:0] a, input logic [15:0] b,
                               input int scale, input bit hh, input logic [31:0] expected, input string what);
    logic [31:0] value;
    value = element_update(accumulator, a, b, scale, hh);
    if (value !== expected)
      fail($sformatf("reference %s: %h + %h x %h (scale %0d, hh %b) = %h, expected %h",
                     what, accumulator, a, b, scale, hh, value, expected));
  endtask

  task automatic check_split(input logic [31:0] value, input logic [47:0] expected);
    logic [47:0] terms;
    terms = split_value(value);
    if (terms !== expected)
      fail($sformatf("reference split of %h = %h, expected %h", value, terms, expected));
  endtask

  task automatic check_reference();
    check_split(32'h3F80_8000, {16'h3F80, 16'h3F80, 16'h0000});
    check_split(32'h7F80_0001, {16'h7FC0, 16'h0000, 16'h0000});
    check_split(32'hFF80_0000, {16'hFF80, 16'h0000, 16'h0000});
    check_split(32'h8000_0000, {16'h8000, 16'h8000, 16'h8000});
    check_split(32'h0040_0000, {16'h0040, 16'h0000, 16'h0000});
    check_split(32'h0000_0001, {16'h7F81, 16'h0000, 16'h0001});
    check_split(32'h8000_FFFF, {16'hFF81, 16'h80FF, 16'h80FF});
    check_split(32'h3F80_0001, {16'h3F80, 16'h0000, 16'h3C00});
    check_split(32'h0001_0203, {16'h0001, 16'h0002, 16'h0003});

    check_element(32'h0000_0000, 16'h3F80, 16'h3F80, 0, 1'b1, 32'h3F80_0000, "1 x 1");
    check_element(32'h3F80_0000, 16'h3F80, 16'h3F80, 2, 1'b0, 32'h3F80_0080, "1 + 2^-16");
    check_element(32'h3F80_0000, 16'h3F80, 16'h3380, 0, 1'b1, 32'h3F80_0000, "1 + 2^-24 tie to even");
    check_element(32'h3F80_0001, 16'h3F80, 16'h3380, 0, 1'b1, 32'h3F80_0002, "tie up to even");
    check_element(32'h3F80_0000, 16'hBF80, 16'h3F80, 0, 1'b1, 32'h0000_0000, "x - x = +0");
    check_element(32'h8000_0000, 16'h3F80, 16'h0000, 0, 1'b1, 32'h8000_0000, "-0 kept");
    check_element(32'h0000_0000, 16'h0001, 16'h0001, 0, 1'b1, 32'h0000_0000, "underflow to +0");
    check_element(32'h0000_0000, 16'h8001, 16'h0001, 0, 1'b1, 32'h8000_0000, "underflow to -0");
    check_element(32'h0000_0000, 16'h0080, 16'h3F80, 0, 1'b1, 32'h0080_0000, "min normal");
    check_element(32'h7F7F_FFFF, 16'h7F7F, 16'h3F80, 0, 1'b1, 32'h7F80_0000, "overflow");
    check_element(32'h7F80_0000, 16'hFF80, 16'h3F80, 0, 1'b1, CANONICAL_NAN, "Inf - Inf");
    check_element(32'h0000_0000, 16'h7F80, 16'hFF81, 0, 1'b1, 32'hFF80_0000, "Inf x marker");
    check_element(32'h0000_0000, 16'h7F80, 16'h8000, 0, 1'b1, CANONICAL_NAN, "Inf x -0");
    check_element(32'h3F80_0000, 16'h7F80, 16'h3F80, 1, 1'b0, 32'h3F80_0000, "Inf outside (h,h)");
    check_element(32'h3F80_0000, 16'h7F81, 16'h3F80, 0, 1'b1, 32'h3F80_0000, "marker x finite");
    check_element(32'h0000_0000, 16'h0001, 16'h3F80, 2, 1'b0, 32'h0000_0001, "2^-133 x 2^-16");
    check_element(32'h0000_0000, 16'h0080, 16'h3F80, 2, 1'b0, 32'h0000_0080, "2^-126 x 2^-16");
    check_element(32'h0000_0000, 16'h0080, 16'h3F00, 2, 1'b0, 32'h0000_0040, "2^-143");
    check_element(32'h0000_0000, 16'h0080, 16'h3BC0, 2, 1'b0, 32'h0000_0001, "1.5 x 2^-150 up");
    check_element(32'h0000_0000, 16'h0080, 16'h3B80, 2, 1'b0, 32'h0000_0000, "2^-150 tie to +0");
    check_element(32'h0000_0000, 16'h0080, 16'h3C40, 2, 1'b0, 32'h0000_0002, "1.5 x 2^-149 tie up");
    check_element(32'h0004_0000, 16'h1A00, 16'h1A08, 0, 1'b1, 32'h0004_0001, "2^-131 + 2^-150 + 2^-154 up");
    check_element(32'h0004_0000, 16'h1A00, 16'h1A00, 0, 1'b1, 32'h0004_0000, "2^-131 + 2^-150 tie to even");
    check_element(32'h0000_0020, 16'h1A00, 16'h1A02, 0, 1'b1, 32'h0000_0021, "2^-144 + 2^-150 + 2^-156 up");
    check_element(32'h0000_0000, 16'h1B20, 16'h1A00, 0, 1'b1, 32'h0000_0002, "5 x 2^-150 tie to even");
    check_element(32'h0000_0000, 16'h9A00, 16'h1A00, 0, 1'b1, 32'h8000_0000, "-2^-150 tie to -0");
    check_element(32'h3F80_0002, 16'hBF80, 16'h3F80, 0, 1'b1, 32'h3480_0000, "1 + 2^-22 - 1");
    check_element(32'h3F80_0000, 16'hA180, 16'h3F80, 0, 1'b1, 32'h3F80_0000, "1 - 2^-60");
    check_element(32'h3F80_0000, 16'hB300, 16'h3F80, 0, 1'b1, 32'h3F80_0000, "1 - 2^-25 tie");
    check_element(32'h3F80_0000, 16'hB380, 16'h3F80, 0, 1'b1, 32'h3F7F_FFFF, "1 - 2^-24");
  endtask

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Six words per case (acc, a, b, scale, hh, expected)
  logic [31:0] case_words [0:6*ELEMENT_CASES_MAX-1];

  task automatic check_element_cases(input string path);
    int cases;
    int mismatches;
    logic [31:0] value;

    if (!file_present(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    for (int index = 0; index < 6 * ELEMENT_CASES_MAX; index++)
      case_words[index] = 32'hFFFF_FFFF;
    $readmemh(path, case_words);

    cases      = 0;
    mismatches = 0;
    while (cases < ELEMENT_CASES_MAX && case_words[6 * cases + 3] !== 32'hFFFF_FFFF) begin
      value = element_update(case_words[6 * cases], case_words[6 * cases + 1][15:0],
                             case_words[6 * cases + 2][15:0], int'(case_words[6 * cases + 3]),
                             case_words[6 * cases + 4][0]);
      if (value !== case_words[6 * cases + 5]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("element case %0d: %h + %h x %h (scale %0d, hh %0d) = %h, file has %h", cases,
                         case_words[6 * cases], case_words[6 * cases + 1][15:0], case_words[6 * cases + 2][15:0],
                         case_words[6 * cases + 3], case_words[6 * cases + 4], value, case_words[6 * cases + 5]));
      end
      cases++;
    end
    if (cases < 100)
      fail($sformatf("only %0d element cases in %s", cases, path));
    $display("INFO %0d element cases checked against %s, %0d mismatches", cases, path, mismatches);
  endtask

  // 384 load beats, then the 256 drain beats of the same tile
  logic [63:0] tile_words [0:LOAD_BEATS+DRAIN_BEATS-1];

  task automatic run_tile_file(input string path, input bit six_pass);
    int mismatches;
    logic [63:0] expected;

    if (!file_present(path)) begin
      fail($sformatf("missing %s", path));
      return;
    end
    for (int index = 0; index < LOAD_BEATS + DRAIN_BEATS; index++)
      tile_words[index] = 64'hxxxx_xxxx_xxxx_xxxx;
    $readmemh(path, tile_words);

    for (int beat = 0; beat < LOAD_BEATS; beat++) begin
      if (beat < A_BEATS) begin
        operand_a[2 * (beat % 16)][beat / 16]     = tile_words[beat][31:0];
        operand_a[2 * (beat % 16) + 1][beat / 16] = tile_words[beat][63:32];
      end else begin
        operand_b[(beat - A_BEATS) / 8][2 * ((beat - A_BEATS) % 8)]     = tile_words[beat][31:0];
        operand_b[(beat - A_BEATS) / 8][2 * ((beat - A_BEATS) % 8) + 1] = tile_words[beat][63:32];
      end
    end

    // The file's results against this bench's reference
    compute_tile(six_pass, CHUNK_DEPTH);
    mismatches = 0;
    for (int beat = 0; beat < DRAIN_BEATS; beat++) begin
      expected = {result[beat / 8][2 * (beat % 8) + 1], result[beat / 8][2 * (beat % 8)]};
      if (tile_words[LOAD_BEATS + beat] !== expected) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("%s drain beat %0d: file %h, reference %h", path, beat,
                         tile_words[LOAD_BEATS + beat], expected));
      end
    end
    $display("INFO %s: %0d drain beats differ from the reference", path, mismatches);

    // The same tile through the unit, checked against the file
    queue_job(six_pass, 1, 1, FILL_GIVEN);
    for (int beat = 0; beat < DRAIN_BEATS; beat++)
      expected_data[job_expected_start + beat] = tile_words[LOAD_BEATS + beat];
    start_job(six_pass, 1, 1);
    wait_job_done(1, job_cycles(six_pass, 1, 1) + 4000, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    real window_start;
    real window_end;

    ring_valid_percent = 100;
    source_gap_percent = 0;
    sink_ready_percent = 100;

    queue_job(1'b1, 2, 2, FILL_WORKLOAD);
    start_job(1'b1, 2, 2);

    // The last words reach the buffers a few cycles after the last beat
    wait (source_sent >= LOAD_BEATS);
    window_start = period_ns * (real'(source_cycle[LOAD_BEATS - 1]) - 0.5) + 20.0;

    wait_job_done(2, job_cycles(1'b1, 2, 2) + 4000, 32'd0);

    // The drain reads start a few cycles before its first beat appears
    window_end = sink_tile_start_ns[1] - 20.0;
    $display("FIGURE workload_window_start_ns %0d", $rtoi(window_start + 1.0));
    $display("FIGURE workload_window_end_ns %0d", $rtoi(window_end));
  endtask

  task automatic run_three_pass();
    int chunk_cycles;

    ring_valid_percent = 50;
    queue_job(1'b0, 4, 2, FILL_WORKLOAD);
    start_job(1'b0, 4, 2);
    wait_job_done(2, job_cycles(1'b0, 4, 2) + 4000, 32'd0);

    for (int chunk = 1; chunk < 8; chunk++)
      $display("INFO chunk %0d first beat at cycle %0d, %0d after the previous chunk", chunk,
               source_cycle[LOAD_BEATS * chunk], source_cycle[LOAD_BEATS * chunk] - source_cycle[LOAD_BEATS * (chunk - 1)]);

    // Chunks 2 and 3 each wait for a half freed by the compute
    chunk_cycles = int'(source_cycle[LOAD_BEATS * 3] - source_cycle[LOAD_BEATS * 2]);
    $display("FIGURE three_pass_chunk_cycles %0d", chunk_cycles);
  endtask

  task automatic run_special();
    ring_valid_percent = 50;
    check_element_cases("tests/cases/element_cases.hex");
    run_job(1'b0, 1, 1, FILL_SPECIAL);
    run_job(1'b1, 1, 1, FILL_SPECIAL);
    run_job(1'b0, 1, 1, FILL_SPARSE);
    run_job(1'b1, 1, 1, FILL_SPARSE);
    run_job(1'b0, 1, 1, FILL_TIES);
    run_job(1'b0, 1, 1, FILL_TIES_LOW);
    run_job(1'b0, 1, 1, FILL_STICKY);
    run_job(1'b0, 1, 1, FILL_DEEP);

    // 2^-127 x 2^100 = 2^-27, summed 16 times
    constant_a = 32'h0040_0000;
    constant_b = 32'h7180_0000;
    queue_job(1'b0, 1, 1, FILL_CONSTANT);
    check_constant_tile(32'h3400_0000, "subnormal times large");
    start_job(1'b0, 1, 1);
    wait_job_done(1, job_cycles(1'b0, 1, 1) + 4000, 32'd0);

    // 2^-149 x 2^127 (1 + 255 x 2^-23) leaves only the (l,h) product 2^-22
    constant_a = 32'h0000_0001;
    constant_b = 32'h7F00_00FF;
    queue_job(1'b1, 1, 1, FILL_CONSTANT);
    check_constant_tile(32'h3680_0000, "tiny times large");
    start_job(1'b1, 1, 1);
    wait_job_done(1, job_cycles(1'b1, 1, 1) + 4000, 32'd0);

    run_tile_file("tests/cases/special_tile_three.hex", 1'b0);
    run_tile_file("tests/cases/special_tile_six.hex", 1'b1);
  endtask

  // Each job's beats are offered while the job before it still runs
  task automatic run_alternate();
    ring_valid_percent = 50;

    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
    start_job(1'b0, 1, 1);
    queue_job(1'b1, 1, 2, FILL_WORKLOAD);
    wait_job_done(1, job_cycles(1'b0, 1, 1) + 4000, 32'd0);

    // A configuration write during the six-pass job must not reach it
    start_job(1'b1, 1, 2);
    write_register(REG_CONTROL, 32'd0);
    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
    wait_job_done(2, job_cycles(1'b1, 1, 2) + 4000, 32'd0);

    start_job(1'b0, 1, 1);
    wait_job_done(1, job_cycles(1'b0, 1, 1) + 4000, 32'd0);
  endtask

  task automatic run_backpressure();
    longint deadline;

    ring_valid_percent = 50;
    sink_ready_percent = 40;

    queue_job(1'b0, 3, 1, FILL_CANCELLING);
    start_job(1'b0, 3, 1);
    wait (source_sent >= job_source_start + LOAD_BEATS);
    source_gap_percent = 40;
    wait (source_sent >= job_source_start + 2 * LOAD_BEATS);
    source_gap_percent = 0;
    wait_job_done(1, job_cycles(1'b0, 3, 1) + 8000, 32'd0);

    source_gap_percent = 30;
    run_job(1'b0, 1, 1, FILL_WORKLOAD);

    // Sink stopped with the last reads in flight
    // The second tile computes meanwhile, and its drain waits for the first.
    source_gap_percent = 0;
    sink_ready_percent = 100;
    queue_job(1'b0, 1, 2, FILL_WORKLOAD);
    start_job(1'b0, 1, 2);
    wait (sink_received >= job_expected_start + DRAIN_BEATS - 4);
    sink_ready_percent = 0;
    core_cycles(3072 + 1000);
    if (sink_received >= job_expected_start + DRAIN_BEATS)
      fail("first packet ended while the sink was stopped");
    expect_register(REG_STATUS, STATUS_BUSY | STATUS_DRAINING, "STATUS with the first packet held");
    expect_register(REG_TILES_DONE, 32'd0, "TILES_DONE with the first packet held");
    sink_ready_percent = 100;
    deadline = cycle + 100;
    wait (sink_received > job_expected_start + DRAIN_BEATS || cycle > deadline);
    if (sink_received <= job_expected_start + DRAIN_BEATS)
      fail("second packet not started within 100 cycles of the first packet's end");
    wait_job_done(2, job_cycles(1'b0, 1, 2) + 8000, 32'd0);
  endtask

  task automatic check_constant_tile(input logic [31:0] expected, input string what);
    for (int row = 0; row < ROWS; row++)
      for (int column = 0; column < COLUMNS; column++)
        if (result[row][column] !== expected) begin
          fail($sformatf("reference %s: C[%0d][%0d] = %h, expected %h", what, row, column,
                         result[row][column], expected));
          return;
        end
  endtask

  task automatic run_equal_operands();
    ring_valid_percent = 50;

    // 16 x (1 + 2^-8) = 16.0625
    constant_a = 32'h3F80_8000;
    constant_b = 32'h3F80_0000;
    queue_job(1'b0, 1, 1, FILL_CONSTANT);
    check_constant_tile(32'h4180_8000, "K = 16");
    start_job(1'b0, 1, 1);

    // 32 x (1 + 2^-8) = 32.125
    queue_job(1'b0, 2, 1, FILL_CONSTANT);
    check_constant_tile(32'h4200_8000, "K = 32");
    wait_job_done(1, job_cycles(1'b0, 1, 1) + 4000, 32'd0);
    start_job(1'b0, 2, 1);

    // 16 x (1 + 2^-23)^2 gives 16 + 2^-18 in six passes, from (l,h) and (h,l)
    constant_a = 32'h3F80_0001;
    constant_b = 32'h3F80_0001;
    queue_job(1'b1, 1, 1, FILL_CONSTANT);
    check_constant_tile(32'h4180_0002, "six-pass");
    wait_job_done(1, job_cycles(1'b0, 2, 1) + 4000, 32'd0);
    start_job(1'b1, 1, 1);
    wait_job_done(1, job_cycles(1'b1, 1, 1) + 4000, 32'd0);
  endtask

  // Holds core_rst_n low and checks the status seen from the ctrl side
  task automatic core_reset_pulse(input bit job_running);
    logic [31:0] status;
    logic [1:0]  response;

    core_rst_n = 1'b0;
    wait_core_reset_seen(1'b1);
    read_register(REG_STATUS, status);
    if (status[2:0] !== 3'b010)
      fail($sformatf("STATUS %h in core reset", status));
    expect_register(REG_TILES_DONE, 32'd0, "TILES_DONE in core reset");

    // START in core reset is refused
    axil_write(REG_CONTROL, CONTROL_START, 4'hF, response);
    if (response !== RESP_OKAY)
      fail($sformatf("START in core reset: response %b", response));
    ctrl_cycles(4);

    // Release together with a register read in the first cycle after it
    fork
      begin
        ctrl_edge();
        core_rst_n = 1'b1;
      end
      begin
        axil_read(REG_STATUS, status, response);
        if (response !== RESP_OKAY || status[0] !== 1'b0)
          fail($sformatf("STATUS %h response %b right after core reset", status, response));
      end
    join
    wait_core_reset_seen(1'b0);
    expect_register(REG_EVENTS, (job_running ? EVENT_ABORTED : 32'd0) | EVENT_START_REJECTED,
                    "EVENTS after core reset");
    write_register(REG_EVENTS, 32'hF);
  endtask

  task automatic run_reset_core();
    ring_valid_percent = 50;

    // Reset while a chunk is loading. The source keeps its beat, and the unit
    // drops the rest of the packet after the reset.
    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
    start_job(1'b0, 1, 1);
    wait (source_sent >= job_source_start + 200);
    core_reset_pulse(1'b1);
    drop_expected(job_expected_end);
    wait (source_sent >= job_source_end);
    if (source_offered)
      fail("fragment not discarded");
    expect_register(REG_EVENTS, 32'd0, "EVENTS after the dropped fragment");

    // Reset during compute
    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
    start_job(1'b0, 1, 1);
    wait (source_sent >= job_source_end);
    core_cycles(800);
    core_reset_pulse(1'b1);
    drop_expected(job_expected_end);

    // Reset during the drain
    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
    start_job(1'b0, 1, 1);
    wait (sink_received >= job_expected_start + 100);
    core_reset_pulse(1'b1);
    drop_expected(job_expected_end);
    core_cycles(300);
    if (sink_received != job_expected_end)
      fail("drain went on after the core reset");

    // A new job after the resets
    run_job(1'b0, 1, 1, FILL_CANCELLING);
  endtask

  task automatic run_reset_ctrl();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      release_cycle;
    longint      read_done_cycle;
    longint      write_done_cycle;
    longint      deadline;

    ring_valid_percent = 50;
    queue_job(1'b1, 2, 1, FILL_WORKLOAD);
    start_job(1'b1, 2, 1);
    write_register(REG_IRQ_ENABLE, EVENT_DONE);
    write_register(REG_CHUNKS, 32'h0000_0007);
    write_register(REG_TILES, 32'h0000_0005);

    // Reset while the second chunk loads
    wait (source_sent >= job_source_start + LOAD_BEATS + 100);
    ctrl_edge();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(4);

    // Requests offered during the reset complete once it ends
    fork
      begin
        ctrl_cycles(12);
        ctrl_rst_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        axil_write(REG_IRQ_ENABLE, EVENT_DONE, 4'hF, write_response);
        write_done_cycle = cycle;
      end
      begin
        axil_read(REG_CHUNKS, data, read_response);
        read_done_cycle = cycle;
      end
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
      fail($sformatf("responses %b and %b after ctrl reset", write_response, read_response));
    if (data !== 32'd0)
      fail($sformatf("CHUNKS %h after ctrl reset", data));
    if (write_done_cycle - release_cycle > 24 || read_done_cycle - release_cycle > 24)
      fail("access after ctrl reset took too long");

    expect_register(REG_CONTROL, 32'd0, "CONTROL after ctrl reset");
    expect_register(REG_TILES, 32'd0, "TILES after ctrl reset");
    expect_register(REG_IRQ_ENABLE, EVENT_DONE, "IRQ_ENABLE written after ctrl reset");
    expect_register(REG_EVENTS, 32'd0, "EVENTS after ctrl reset");
    read_register(REG_STATUS, data);
    if (data[1:0] !== 2'b01)
      fail($sformatf("STATUS %h after ctrl reset, the job should still run", data));

    // The job completes and DONE raises irq
    deadline = release_cycle + job_cycles(1'b1, 2, 1) + 4000;
    wait (irq === 1'b1 || cycle > deadline);
    if (irq !== 1'b1)
      fail("no DONE interrupt after ctrl reset");
    wait_job_done(1, 8000, 32'd0);
    ctrl_cycles(3);
    if (irq !== 1'b0)
      fail("irq still high after DONE cleared");
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] data_second;
    logic [1:0]  response;
    logic [1:0]  response_second;
    bit          draining_seen;
    longint      deadline;
    logic [7:0]  error_addresses [0:8];

    error_addresses = '{REG_ID, REG_STATUS, REG_TILES_DONE, 8'h20, 8'h40, 8'hFC, 8'h09, 8'h06, 8'h0E};

    // The test clock runs and scan_en toggles through every job of the run
    start_scan_noise();
    ring_valid_percent = 50;
    response_ready_percent = 60;

    // Reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'd0, "CONTROL reset value");
    expect_register(REG_CHUNKS, 32'd0, "CHUNKS reset value");
    expect_register(REG_TILES, 32'd0, "TILES reset value");
    expect_register(REG_STATUS, 32'd0, "STATUS reset value");
    expect_register(REG_EVENTS, 32'd0, "EVENTS reset value");
    expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE reset value");
    expect_register(REG_TILES_DONE, 32'd0, "TILES_DONE reset value");
    if (irq !== 1'b0)
      fail("irq high after reset");

    // Field widths
    write_register(REG_CONTROL, 32'hFFFF_FFFE);
    expect_register(REG_CONTROL, CONTROL_SIX_PASS, "CONTROL fields");
    write_register(REG_CHUNKS, 32'hFFFF_FFFF);
    expect_register(REG_CHUNKS, 32'h0000_00FF, "CHUNKS fields");
    write_register(REG_TILES, 32'hFFFF_FFFF);
    expect_register(REG_TILES, 32'h0000_FFFF, "TILES fields");
    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE fields");
    if (irq !== 1'b0)
      fail("irq high with no event");

    // Byte strobes
    axil_write(REG_TILES, 32'h0000_1234, 4'b0001, response);
    expect_register(REG_TILES, 32'h0000_FF34, "TILES after a byte 0 write");
    axil_write(REG_TILES, 32'h0000_5600, 4'b0010, response);
    expect_register(REG_TILES, 32'h0000_5634, "TILES after a byte 1 write");
    axil_write(REG_CHUNKS, 32'h0000_0000, 4'b1110, response);
    expect_register(REG_CHUNKS, 32'h0000_00FF, "CHUNKS after a write without byte 0");
    axil_write(REG_CHUNKS, 32'h0000_0000, 4'b0000, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write with no strobe: response %b", response));
    expect_register(REG_CHUNKS, 32'h0000_00FF, "CHUNKS after a write with no strobe");
    axil_write(REG_CONTROL, 32'h0000_0001, 4'b0010, response);
    expect_register(REG_STATUS, 32'd0, "STATUS after START without its strobe");
    expect_register(REG_CONTROL, CONTROL_SIX_PASS, "CONTROL after START without its strobe");

    // Read-only and unmapped addresses
    for (int index = 0; index < 9; index++) begin
      logic [7:0] address;
      address = error_addresses[index];
      axil_write(address, 32'hFFFF_FFFF, 4'hF, response);
      if (response !== RESP_SLVERR)
        fail($sformatf("write to %h: response %b, expected SLVERR", address, response));
      if (index >= 3) begin
        axil_read(address, data, response);
        if (response !== RESP_SLVERR || data !== 32'd0)
          fail($sformatf("read of %h: %h response %b, expected 0 and SLVERR", address, data, response));
      end
    end
    expect_register(REG_ID, ID_VALUE, "ID after a write");
    expect_register(REG_STATUS, 32'd0, "STATUS after a write");
    expect_register(REG_TILES_DONE, 32'd0, "TILES_DONE after a write");
    expect_register(REG_EVENTS, 32'd0, "EVENTS after the error responses");
    expect_register(REG_CHUNKS, 32'h0000_00FF, "CHUNKS after a write to 8'h09");
    expect_register(REG_CONTROL, CONTROL_SIX_PASS, "CONTROL after a write to 8'h06");
    expect_register(REG_TILES, 32'h0000_5634, "TILES after a write to 8'h0E");

    // Address ahead of its data, and both channels at once
    axil_write(REG_TILES, 32'h0000_0000, 4'hF, response, 3);
    expect_register(REG_TILES, 32'd0, "TILES after a late wvalid");
    fork
      axil_write(REG_CHUNKS, 32'h0000_0000, 4'hF, response);
      axil_read(REG_ID, data, response_second);
    join
    if (response !== RESP_OKAY || response_second !== RESP_OKAY || data !== ID_VALUE)
      fail($sformatf("simultaneous access: %b %b %h", response, response_second, data));
    fork
      axil_write(REG_IRQ_ENABLE, EVENT_TLAST_ERROR | EVENT_DONE, 4'hF, response);
      axil_read(REG_IRQ_ENABLE, data, response_second);
    join
    if (response !== RESP_OKAY || response_second !== RESP_OKAY ||
        (data !== 32'h0000_000F && data !== 32'h0000_0005))
      fail($sformatf("simultaneous access of one register: %b %b %h", response, response_second, data));
    expect_register(REG_IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
    response_ready_percent = 100;

    // Job 1: three-pass, K = 16, a chunk with a late tlast
    write_register(REG_IRQ_ENABLE, EVENT_DONE);
    late_last_chunk = 0;
    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
    late_last_chunk = -1;
    sink_ready_percent = 0;
    start_job(1'b0, 1, 1);
    expect_register(REG_STATUS, STATUS_BUSY, "STATUS in a job");
    expect_register(REG_CONTROL, 32'd0, "CONTROL in a job");

    // START while busy, and a new configuration for the next job
    write_register(REG_CONTROL, CONTROL_START);
    write_register(REG_TILES, 32'd1);
    expect_register(REG_EVENTS, EVENT_START_REJECTED, "EVENTS after START while busy");
    if (irq !== 1'b0)
      fail("irq for a disabled event");

    wait (source_sent >= job_source_end);
    ctrl_cycles(8);
    expect_register(REG_EVENTS, EVENT_START_REJECTED | EVENT_TLAST_ERROR, "EVENTS after a late tlast");

    // Drain held back to see DRAINING
    draining_seen = 1'b0;
    for (int poll = 0; poll < 200 && !draining_seen; poll++) begin
      read_register(REG_STATUS, data);
      draining_seen = data[2] === 1'b1;
      if (!draining_seen)
        core_cycles(32);
    end
    if (!draining_seen)
      fail("STATUS.DRAINING not seen with the drain held");
    if (data[0] !== 1'b1)
      fail($sformatf("STATUS %h: BUSY low while draining", data));
    sink_ready_percent = 100;

    // DONE raises irq, W1C of other bits leaves it
    deadline = cycle + 8000;
    wait (irq === 1'b1 || cycle > deadline);
    ctrl_cycles(4);
    if (irq !== 1'b1)
      fail("no DONE interrupt");
    expect_register(REG_EVENTS, EVENT_DONE | EVENT_START_REJECTED | EVENT_TLAST_ERROR, "EVENTS after job 1");
    expect_register(REG_TILES_DONE, 32'd1, "TILES_DONE after job 1");
    axil_write(REG_EVENTS, 32'hFFFF_FFFF, 4'b1110, response);
    expect_register(REG_EVENTS, EVENT_DONE | EVENT_START_REJECTED | EVENT_TLAST_ERROR, "EVENTS after a clear without byte 0");
    write_register(REG_EVENTS, EVENT_TLAST_ERROR | EVENT_START_REJECTED);
    expect_register(REG_EVENTS, EVENT_DONE, "EVENTS after a partial clear");
    if (irq !== 1'b1)
      fail("irq fell while DONE was still set");
    write_register(REG_EVENTS, EVENT_DONE);
    ctrl_cycles(2);
    if (irq !== 1'b0)
      fail("irq high after DONE cleared");
    expect_register(REG_STATUS, 32'd0, "STATUS after job 1");

    // Job 2 takes two tiles from the write made during job 1. The second
    // tile's chunk has an early tlast, which raises irq before DONE.
    write_register(REG_IRQ_ENABLE, EVENT_TLAST_ERROR);
    early_last_chunk = 1;
    queue_job(1'b0, 1, 2, FILL_WORKLOAD);
    early_last_chunk    = -1;
    source_limit        = job_source_end;
    active_expected_end = job_expected_end;
    write_register(REG_CONTROL, CONTROL_START);
    wait (source_sent >= job_source_end);
    ctrl_cycles(8);
    if (irq !== 1'b1)
      fail("no TLAST_ERROR interrupt");
    write_register(REG_IRQ_ENABLE, 32'd0);
    ctrl_cycles(2);
    if (irq !== 1'b0)
      fail("irq high with its enable cleared");
    wait_job_done(2, job_cycles(1'b0, 1, 2) + 4000, EVENT_TLAST_ERROR);
  endtask

  // Every bit of CHUNKS and TILES must reach the core
  task automatic run_configuration();
    logic [31:0] status;
    logic [31:0] events;
    longint      deadline;

    start_scan_noise();
    ring_valid_percent = 50;

    // A tile of 2^b + 1 chunks does not end after its first chunk
    source_idle_judged = 1'b0;
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      build_results = 1'b0;
      queue_job(1'b0, 2, 1, FILL_WORKLOAD);
      build_results = 1'b1;
      source_limit        = job_source_end;
      active_expected_end = job_expected_end;
      write_register(REG_CHUNKS, 32'd1 << bit_index);
      write_register(REG_TILES, 32'd0);
      write_register(REG_CONTROL, CONTROL_START);
      wait (source_sent >= job_source_start + LOAD_BEATS);
      core_cycles(3072 + 800);
      if (source_sent != job_source_end)
        fail($sformatf("CHUNKS bit %0d: second chunk not taken", bit_index));
      read_register(REG_STATUS, status);
      if (status[2:0] !== 3'b001)
        fail($sformatf("CHUNKS bit %0d: STATUS %h after the first chunk", bit_index, status));
      core_reset_pulse(1'b1);
    end

    // A job of 2^b + 1 tiles goes on after its first tile
    for (int bit_index = 1; bit_index < 16; bit_index++) begin
      queue_job(1'b0, 1, 2, FILL_WORKLOAD);
      source_limit        = job_source_end;
      active_expected_end = job_expected_end;
      write_register(REG_CHUNKS, 32'd0);
      write_register(REG_TILES, 32'd1 << bit_index);
      write_register(REG_CONTROL, CONTROL_START);
      deadline = cycle + job_cycles(1'b0, 1, 1) + 2000;
      while (sink_received < job_expected_start + DRAIN_BEATS && cycle < deadline)
        core_cycles(16);
      core_cycles(64);
      read_register(REG_EVENTS, events);
      read_register(REG_STATUS, status);
      if (sink_received != job_expected_start + DRAIN_BEATS || events !== 32'd0 || status[1:0] !== 2'b01)
        fail($sformatf("TILES bit %0d: %0d beats drained, EVENTS %h, STATUS %h after the first tile",
                       bit_index, sink_received - job_expected_start, events, status));
      expect_register(REG_TILES_DONE, 32'd1, "TILES_DONE after the first tile");
      if (source_sent != job_source_end)
        fail($sformatf("TILES bit %0d: second tile not taken", bit_index));
      core_reset_pulse(1'b1);
      drop_expected(job_expected_end);
    end
    source_idle_judged = 1'b1;

    run_job(1'b0, 2, 2, FILL_WORKLOAD);
  endtask

  task automatic run_ring();
    logic [31:0] data;

    ring_valid_percent = 50;
    core_cycles(400);
    ring_valid_percent = 10;
    core_cycles(200);
    ring_valid_percent = 90;
    core_cycles(200);

    // The ring has no reset and keeps passing through both domain resets
    ring_valid_percent = 50;
    core_rst_n = 1'b0;
    core_cycles(40);
    core_rst_n = 1'b1;
    core_cycles(40);
    ctrl_edge();
    ctrl_rst_n = 1'b0;
    ctrl_cycles(20);
    ctrl_rst_n = 1'b1;
    core_cycles(200);
    read_register(REG_ID, data);
    if (ring_beats_checked < 500)
      fail($sformatf("only %0d ring beats checked", ring_beats_checked));
  endtask

  // In capture every group runs on tap 0, and ring_out follows ring_in by two
  // test_clk edges. The first edge flushes what the shift left in stage 1.
  task automatic run_capture_ring();
    bit           history_valid [0:1];
    logic [511:0] history_data  [0:1];
    bit           output_known;
    logic [511:0] output_held;
    int           beats;

    history_valid = '{1'b0, 1'b0};
    history_data  = '{512'd0, 512'd0};
    output_known  = 1'b0;
    output_held   = 512'd0;
    beats         = 0;
    ring_capture_drive = 1'b1;

    @(negedge test_clk);
    for (int capture_edge = 1; capture_edge <= 16; capture_edge++) begin
      ring_random   = random_step(ring_random);
      ring_in_valid = (capture_edge <= 2) || percent_of(ring_random) < 60;
      for (int word = 0; word < 16; word++) begin
        ring_random = random_step(ring_random);
        ring_in_data[32 * word +: 32] = random_output(ring_random);
      end
      @(posedge test_clk);
      history_valid[1] = history_valid[0];
      history_data[1]  = history_data[0];
      history_valid[0] = ring_in_valid;
      history_data[0]  = ring_in_data;
      @(negedge test_clk);
      if (capture_edge < 2)
        continue;
      if (ring_out_valid !== history_valid[1]) begin
        fail($sformatf("capture edge %0d: ring_out_valid %b, expected %b", capture_edge, ring_out_valid,
                       history_valid[1]));
      end else if (history_valid[1]) begin
        if (ring_out_data !== history_data[1])
          fail($sformatf("capture edge %0d: ring_out_data differs from ring_in_data two edges earlier",
                         capture_edge));
        output_known = 1'b1;
        output_held  = history_data[1];
        beats++;
      end else if (output_known && ring_out_data !== output_held) begin
        fail($sformatf("capture edge %0d: ring_out_data not held while ring_out_valid is low", capture_edge));
      end
    end
    if (beats < 4)
      fail($sformatf("only %0d ring beats checked in capture", beats));

    // Caller stops the clock after the next fall
    @(posedge test_clk);
    ring_capture_drive = 1'b0;
  endtask

  task automatic run_shift();
    real window_start;
    real window_end;

    // With test_mode low the test clock and scan inputs have no effect
    ring_valid_percent = 50;
    start_scan_noise();
    run_job(1'b0, 1, 1, FILL_SPARSE);

    // Test mode cuts a job while its first chunk computes and its second
    // loads, so every macro has requests pending through the shift.
    build_results = 1'b0;
    queue_job(1'b0, 2, 1, FILL_WORKLOAD);
    build_results = 1'b1;
    start_job(1'b0, 2, 1);
    wait (source_sent >= job_source_start + LOAD_BEATS + 64);
    scan_noise = 1'b0;
    @(posedge test_clk);
    #1.0;
    scan_en = 1'b0;
    scan_in = 16'd0;

    ring_enabled   = 1'b0;
    outputs_judged = 1'b0;
    core_cycles(4);

    // Shift with random fill on the staggered test clock
    @(negedge test_clk);
    test_mode = 1'b1;
    @(posedge test_clk);
    #1.0;
    scan_en = 1'b1;
    macro_check::clocks_stopped = 1'b1;
    @(posedge test_clk);
    window_start = $realtime;
    repeat (300) begin
      @(posedge test_clk);
      #1.0;
      scan_in = draw_data();
    end
    window_end = $realtime;
    macro_check::clocks_stopped = 1'b0;
    $display("FIGURE shift_window_start_ns %0d", $rtoi(window_start + 1.0));
    $display("FIGURE shift_window_end_ns %0d", $rtoi(window_end));

    // Capture, then back to functional mode with the test clock stopped low
    scan_en = 1'b0;
    run_capture_ring();
    test_clock_running = 1'b0;
    @(negedge test_clk);
    #1.0;
    test_mode = 1'b0;
    scan_in   = 16'd0;

    core_rst_n = 1'b0;
    ctrl_rst_n = 1'b0;
    drop_source();
    drop_expected(expected_total);
    ring_enabled = 1'b1;
    ring_valid_percent = 50;
    ctrl_cycles(12);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    ctrl_cycles(6);
    outputs_judged = 1'b1;

    expect_register(REG_ID, ID_VALUE, "ID after shift");
    expect_register(REG_EVENTS, 32'd0, "EVENTS after shift and reset");
    run_job(1'b0, 1, 1, FILL_CANCELLING);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    data_random   = random_seed(seed, 1);
    source_random = random_seed(seed, 2);
    sink_random   = random_seed(seed, 3);
    ring_random   = random_seed(seed, 4);
    ctrl_random   = random_seed(seed, 5);
    scan_random   = random_seed(seed, 6);
    check_reference();

    case (test_name)
      "workload":       watchdog_cycles = 60000;
      "three_pass":     watchdog_cycles = 60000;
      "special":        watchdog_cycles = 80000;
      "alternate":      watchdog_cycles = 40000;
      "backpressure":   watchdog_cycles = 45000;
      "equal_operands": watchdog_cycles = 40000;
      "reset_core":     watchdog_cycles = 30000;
      "reset_ctrl":     watchdog_cycles = 30000;
      "registers":      watchdog_cycles = 60000;
      "ring":           watchdog_cycles = 10000;
      "configuration":  watchdog_cycles = 160000;
      "shift":          watchdog_cycles = 30000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        watchdog_cycles = 10;
      end
    endcase

    power_up();

    case (test_name)
      "workload":       run_workload();
      "three_pass":     run_three_pass();
      "special":        run_special();
      "alternate":      run_alternate();
      "backpressure":   run_backpressure();
      "equal_operands": run_equal_operands();
      "reset_core":     run_reset_core();
      "reset_ctrl":     run_reset_ctrl();
      "registers":      run_registers();
      "ring":           run_ring();
      "configuration":  run_configuration();
      "shift":          run_shift();
      default:          ;
    endcase

    finish_run();
  end

  task automatic finish_run();
    core_cycles(20);
    if (source_sent != source_total)
      fail($sformatf("%0d of %0d load beats accepted", source_sent, source_total));
    if (sink_received != expected_total)
      fail($sformatf("%0d of %0d drain beats received", sink_received, expected_total));
    if (macro_check::bad_edges != 0)
      fail($sformatf("%0d macro clock edges without an access or in shift", macro_check::bad_edges));
    $display("INFO test %s seed %0d: %0d cycles, %0d load beats, %0d drain beats, %0d ring beats",
             test_name, seed, cycle, source_sent, sink_received, ring_beats_checked);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // Watchdog
  initial begin
    #1.0;
    wait (cycle > watchdog_cycles);
    fail($sformatf("watchdog after %0d cycles (%0d of %0d beats loaded, %0d of %0d drained, source %b)", cycle,
                   source_sent, source_total, sink_received, expected_total, source_offered));
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
