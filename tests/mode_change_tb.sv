// =============================================================================
// mode_change_tb.sv
// Group clock pulses around scan enable changes
// =============================================================================

`timescale 1ps/1ps

module mode_change_tb;

  localparam int PERIOD      = 4000;
  localparam int CORE_HALF   = 625;
  localparam int WINDOW      = 2 * PERIOD;
  localparam int HIGH_LIMIT  = PERIOD * 45 / 100;
  localparam int MAX_PULSES  = 4096;
  localparam int MAX_CHANGES = 64;
  localparam int CLOCKS      = 5;

  // The low pulse after a change from shift to capture starts on tap g's
  // falling edge through the clk1 branch and ends on tap 0's rising edge
  // through the clk0 branch. It differs from half the period less the tap
  // delay by tap 0's own wire and by the rise and fall delays of the two
  // branches and the functional mux, a few tens of ps at most, which the
  // margin covers with room. A faulty select moves an edge by a whole phase.
  localparam int MARGIN      = 100;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         core_clk   = 1'b0;
  logic         ctrl_clk   = 1'b0;
  logic         test_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ctrl_rst_n = 1'b0;
  logic         test_mode  = 1'b0;
  logic         scan_en    = 1'b1;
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
  // Probes
  // ---------------------------------------------------------------------------

  // Group clocks 0 to 3 are the clk_out pins of the functional muxes, and
  // entry 4 is that of the control mux, which belongs with group 3.
  wire [CLOCKS-1:0] group_clock;
  localparam int CLOCK_GROUP [CLOCKS] = '{0, 1, 2, 3, 3};

  `include "mode_change_probes.svh"

  initial $sdf_annotate(`MODE_CHANGE_SDF, dut);

  function automatic string clock_name(int index);
    return index == 4 ? "ctrl_group_clk" : $sformatf("group_clk[%0d]", index);
  endfunction

  function automatic string padded(string text, int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  // Edge times are taken where the stimulus makes the edges, ahead of any
  // event that they cause.
  longint test_rise = 0;
  longint test_fall = 0;

  // ctrl_clk rises with every second core_clk rising edge. An even count
  // leaves both low.
  task automatic func_cycles(int count);
    for (int cycle = 0; cycle < count; cycle++) begin
      core_clk = 1'b1;
      ctrl_clk = (cycle % 2 == 0);
      #CORE_HALF core_clk = 1'b0;
      #CORE_HALF;
    end
    ctrl_clk = 1'b0;
  endtask

  // scan_en changes in the middle of the low phase of the last cycle, as a
  // tester drives it.
  task automatic test_cycles(int count, logic next_scan_en);
    for (int cycle = 0; cycle < count; cycle++) begin
      test_rise = $time;
      test_clk = 1'b1;
      #(PERIOD / 2);
      test_fall = $time;
      test_clk = 1'b0;
      #(PERIOD / 4);
      if (cycle == count - 1)
        scan_en = next_scan_en;
      #(PERIOD / 4);
    end
  endtask

  task automatic set_test_mode(logic value);
    #(2 * PERIOD) test_mode = value;
    #(2 * PERIOD);
  endtask

  // Three rounds of shift, capture and shift, with captures of one to three
  // cycles.
  task automatic test_session();
    test_cycles(4, 1'b0);
    test_cycles(1, 1'b1);
    test_cycles(4, 1'b0);
    test_cycles(2, 1'b1);
    test_cycles(3, 1'b0);
    test_cycles(3, 1'b1);
    test_cycles(4, 1'b1);
  endtask

  // The retiming flops have no reset, so test_clk runs two cycles in func
  // mode, where it reaches no register, to load them with scan_en.
  initial begin
    func_cycles(8);
    test_cycles(2, 1'b1);
    func_cycles(8);
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    func_cycles(16);

    set_test_mode(1'b1);
    test_session();
    set_test_mode(1'b0);
    func_cycles(16);
    set_test_mode(1'b1);
    test_session();
    set_test_mode(1'b0);
    func_cycles(8);
    report();
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Scan enable changes
  // ---------------------------------------------------------------------------

  // Changes are counted on the port inside the netlist, from its value
  // after the start.
  int     changes = 0;
  longint change_time [MAX_CHANGES];
  logic   scan_en_seen = 1'bx;

  initial #1 scan_en_seen = dut.scan_en;

  always @(dut.scan_en) begin
    if ((scan_en_seen === 1'b0 || scan_en_seen === 1'b1) && dut.scan_en === ~scan_en_seen) begin
      if (changes < MAX_CHANGES)
        change_time[changes] = $time;
      changes++;
    end
    scan_en_seen = dut.scan_en;
  end

  // ---------------------------------------------------------------------------
  // Tap delays
  // ---------------------------------------------------------------------------

  int     tap_edges [TAP_PINS];
  longint tap_delay [TAP_PINS];

  for (genvar pin = 0; pin < TAP_PINS; pin++) begin : tap_monitor
    initial begin
      tap_edges[pin] = 0;
      tap_delay[pin] = 0;
    end

    always @(tap_pin[pin]) begin
      longint delay;
      if (tap_pin[pin] === 1'b1 || tap_pin[pin] === 1'b0) begin
        delay = $time - (tap_pin[pin] ? test_rise : test_fall);
        tap_edges[pin]++;
        if (delay > tap_delay[pin])
          tap_delay[pin] = delay;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pulses
  // ---------------------------------------------------------------------------

  // Every pulse of a group clock is kept with its level and the time of its
  // closing edge, and judged at the end against the changes of scan_en.
  int     pulses   [CLOCKS];
  int     toggles  [CLOCKS];
  int     unknowns [CLOCKS];
  longint first_unknown [CLOCKS];
  logic   pulse_level [CLOCKS][MAX_PULSES];
  longint pulse_width [CLOCKS][MAX_PULSES];
  longint pulse_end   [CLOCKS][MAX_PULSES];

  for (genvar index = 0; index < CLOCKS; index++) begin : clock_monitor
    logic   level = 1'bx;
    longint last_edge = 0;

    initial begin
      pulses[index] = 0;
      toggles[index] = 0;
      unknowns[index] = 0;
    end

    // Unknown values count once the first functional cycles have settled
    // the clock root.
    always @(group_clock[index]) begin
      if (group_clock[index] !== 1'b0 && group_clock[index] !== 1'b1) begin
        if ($time > 4 * PERIOD) begin
          if (unknowns[index] == 0)
            first_unknown[index] = $time;
          unknowns[index]++;
        end
      end else if (group_clock[index] !== level) begin
        if (level === 1'b0 || level === 1'b1) begin
          if (pulses[index] < MAX_PULSES) begin
            pulse_level[index][pulses[index]] = level;
            pulse_width[index][pulses[index]] = $time - last_edge;
            pulse_end[index][pulses[index]] = $time;
            pulses[index]++;
          end
          toggles[index]++;
        end
        level = group_clock[index];
        last_edge = $time;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  function automatic bit near_change(longint moment);
    for (int change = 0; change < changes && change < MAX_CHANGES; change++)
      if (moment + WINDOW >= change_time[change] && moment <= change_time[change] + WINDOW)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic report();
    string  corner = "the corner";
    longint group_tap [4] = '{default: 0};
    int     group_edges [4] = '{default: 0};
    int     failures = 0;

    void'($value$plusargs("corner=%s", corner));
    for (int pin = 0; pin < TAP_PINS; pin++) begin
      group_edges[TAP_GROUP[pin]] += tap_edges[pin];
      if (tap_delay[pin] > group_tap[TAP_GROUP[pin]])
        group_tap[TAP_GROUP[pin]] = tap_delay[pin];
    end

    $display("Mode change at %s: %0d scan_en changes, windows of %0d ps either side, margin %0d ps",
             corner, changes, WINDOW, MARGIN);
    $display("%s %5s %8s %7s %14s %6s %13s %6s", padded("Clock", 16), "Group", "Tap (ps)", "Pulses",
             "Shortest high", "Limit", "Shortest low", "Limit");

    for (int index = 0; index < CLOCKS; index++) begin
      int     group     = CLOCK_GROUP[index];
      longint low_limit = PERIOD / 2 - group_tap[group] - MARGIN;
      longint high      = 0;
      longint low       = 0;
      longint high_at   = 0;
      longint low_at    = 0;
      int     counted   = 0;
      string  problem   = "";

      for (int pulse = 0; pulse < pulses[index]; pulse++) begin
        if (!near_change(pulse_end[index][pulse]))
          continue;
        counted++;
        if (pulse_level[index][pulse] && (high == 0 || pulse_width[index][pulse] < high)) begin
          high = pulse_width[index][pulse];
          high_at = pulse_end[index][pulse];
        end
        if (!pulse_level[index][pulse] && (low == 0 || pulse_width[index][pulse] < low)) begin
          low = pulse_width[index][pulse];
          low_at = pulse_end[index][pulse];
        end
      end
      $display("%s %5d %8d %7d %14d %6d %13d %6d", padded(clock_name(index), 16), group,
               group_tap[group], counted, high, HIGH_LIMIT, low, low_limit);

      if (toggles[index] == 0)
        problem = "never toggles";
      else if (group_edges[group] == 0)
        problem = $sformatf("tap %0d never toggles", group);
      else if (pulses[index] >= MAX_PULSES)
        problem = "more pulses than the record holds";
      else if (unknowns[index] > 0)
        problem = $sformatf("unknown value %0d times, first at %0d ps", unknowns[index], first_unknown[index]);
      else if (high == 0 || low == 0)
        problem = "no high or no low pulse near a scan_en change";
      else if (high < HIGH_LIMIT)
        problem = $sformatf("high pulse %0d ps < %0d ps, ending at %0d ps", high, HIGH_LIMIT, high_at);
      else if (low < low_limit)
        problem = $sformatf("low pulse %0d ps < %0d ps, ending at %0d ps", low, low_limit, low_at);

      if (problem == "") begin
        $display("PASS group %0d %s at %s: high %0d ps >= %0d ps, low %0d ps >= %0d ps", group,
                 clock_name(index), corner, high, HIGH_LIMIT, low, low_limit);
      end else begin
        $display("FAIL group %0d %s at %s: %s", group, clock_name(index), corner, problem);
        failures++;
      end
    end

    // A tap no later than the one before it means the delay line has no
    // delays, so the run has none either.
    for (int group = 1; group < 4; group++) begin
      if (group_tap[group] <= group_tap[group - 1]) begin
        $display("FAIL tap %0d at %s: %0d ps, not after tap %0d at %0d ps", group, corner,
                 group_tap[group], group - 1, group_tap[group - 1]);
        failures++;
      end
    end

    if (changes == 0 || changes > MAX_CHANGES) begin
      $display("FAIL scan_en at %s: %0d changes seen, expected 1 to %0d", corner, changes, MAX_CHANGES);
      failures++;
    end else begin
      $display("PASS scan_en at %s: %0d changes", corner, changes);
    end

    if (failures == 0)
      $display("MODE CHANGE PASS at %s", corner);
    else
      $error("MODE CHANGE FAIL at %s: %0d failures", corner, failures);
  endtask

endmodule
