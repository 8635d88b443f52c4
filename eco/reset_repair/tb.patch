diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-23 02:34:24.313561402 +0000
+++ b/design.json	2026-12-23 02:46:24.635208348 +0000
@@ -67,7 +67,7 @@
       "+test=alternate",
       "+test=backpressure",
       "+test=equal_operands",
-      "+test=reset_core",
+      "+test=reset_core +then=reset_repair",
       "+test=reset_ctrl",
       "+test=registers +then=irq_mask",
       "+test=ring +then=drain_stall",
diff -ruN a/tb/mxu_tb.sv b/tb/mxu_tb.sv
--- a/tb/mxu_tb.sv	2026-12-23 02:34:24.313261865 +0000
+++ b/tb/mxu_tb.sv	2026-12-23 02:49:20.593275032 +0000
@@ -10,8 +10,8 @@
   import mxu_tb_pkg::*;
 
   localparam int MAX_DEPTH         = 64;
-  localparam int MAX_BEATS         = 20480;
-  localparam int MAX_EXPECTED      = 12288;
+  localparam int MAX_BEATS         = 32768;
+  localparam int MAX_EXPECTED      = 16384;
   localparam int MAX_TILES         = 16;
   localparam int AXIL_TIMEOUT      = 64;
   localparam int ELEMENT_CASES_MAX = 8192;
@@ -2072,6 +2072,7 @@
       "shift":          watchdog_cycles = 30000;
       "drain_stall":    watchdog_cycles = 160000;
       "irq_mask":       watchdog_cycles = 60000;
+      "reset_repair":   watchdog_cycles = 320000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         watchdog_cycles = 10;
@@ -2095,6 +2096,7 @@
       "shift":          run_shift();
       "drain_stall":    run_drain_stall();
       "irq_mask":       run_irq_mask();
+      "reset_repair":   run_reset_repair();
       default:          ;
     endcase
     run_following_test();
@@ -2131,5 +2133,6 @@
 
 `include "mxu_tb_drain_stall.svh"
 `include "mxu_tb_irq_mask.svh"
+`include "mxu_tb_reset_repair.svh"
 
 endmodule
diff -ruN a/tb/mxu_tb_drain_stall.svh b/tb/mxu_tb_drain_stall.svh
--- a/tb/mxu_tb_drain_stall.svh	2026-12-23 02:34:24.313374928 +0000
+++ b/tb/mxu_tb_drain_stall.svh	2026-12-23 02:46:26.859860728 +0000
@@ -183,9 +183,10 @@
       return;
     watchdog_cycles = cycle + 160000;
     case (name)
-      "drain_stall": run_drain_stall();
-      "irq_mask":    run_irq_mask();
-      default:       fail($sformatf("unknown test %s", name));
+      "drain_stall":  run_drain_stall();
+      "irq_mask":     run_irq_mask();
+      "reset_repair": run_reset_repair();
+      default:        fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
diff -ruN a/tb/mxu_tb_reset_repair.svh b/tb/mxu_tb_reset_repair.svh
--- a/tb/mxu_tb_reset_repair.svh	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/mxu_tb_reset_repair.svh	2026-12-23 03:00:22.105324076 +0000
@@ -0,0 +1,369 @@
+// =============================================================================
+// mxu_tb_reset_repair.svh
+// Discard and job end reset runs, included in mxu_tb
+// =============================================================================
+
+  // ---------------------------------------------------------------------------
+  // Drain gate
+  // ---------------------------------------------------------------------------
+
+  localparam int RESET_REPAIR_CYCLES = 320000;
+  localparam int CORE_RESET_CYCLES   = 6;
+  localparam int GATE_LEAD_CYCLES    = 8;
+  localparam int FRAGMENT_CYCLES     = 2000;
+
+  int     gate_hold_beat  = -1;
+  longint gate_open_cycle = -1;
+  int     gate_stall      = 0;
+
+  // Sampled a quarter period before each rising edge, like the stall watch,
+  // so a change of sink_ready_percent made here reaches m_axis_tready at the
+  // next falling edge. The beat is taken at the edge that ends the open cycle.
+  initial begin : drain_gate
+    forever begin
+      @(negedge core_clk);
+      #(period_ns / 4.0);
+      gate_stall = (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) ? gate_stall + 1 : 0;
+      if (gate_hold_beat >= 0 && sink_received >= gate_hold_beat) begin
+        sink_ready_percent = 0;
+        gate_hold_beat     = -1;
+      end
+      if (gate_open_cycle >= 0 && cycle == gate_open_cycle - 1) begin
+        sink_ready_percent = 100;
+      end else if (gate_open_cycle >= 0 && cycle == gate_open_cycle) begin
+        sink_ready_percent = 0;
+        gate_open_cycle    = -1;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Cycle and reset steps
+  // ---------------------------------------------------------------------------
+
+  // Half of a core_clk cycle within its ctrl_clk cycle, 0 for the first and 1
+  // for the second. Both are only valid when called between clock edges.
+  function automatic bit cycle_half(input longint target);
+    return (ctrl_clk !== 1'b1) ^ ((target - cycle) % 2 != 0);
+  endfunction
+
+  function automatic longint cycle_in_half(input longint earliest, input bit half);
+    return (cycle_half(earliest) == half) ? earliest : earliest + 1;
+  endfunction
+
+  function automatic string half_name(input bit half);
+    return half ? "second" : "first";
+  endfunction
+
+  // core_rst_n falls 100 ps after the rising edge that starts the given cycle
+  task automatic core_reset_at(input longint start_cycle, input int length);
+    wait (cycle >= start_cycle);
+    if (cycle != start_cycle)
+      fail($sformatf("core reset planned for cycle %0d came in cycle %0d", start_cycle, cycle));
+    #0.1;
+    core_rst_n = 1'b0;
+    wait (cycle >= start_cycle + length);
+    #0.1;
+    core_rst_n = 1'b1;
+  endtask
+
+  task automatic ctrl_reset_hold(input int length);
+    ctrl_edge();
+    ctrl_rst_n = 1'b0;
+    core_cycles(length);
+    ctrl_rst_n = 1'b1;
+  endtask
+
+  task automatic core_reset_hold(input int length);
+    core_rst_n = 1'b0;
+    core_cycles(length);
+    core_rst_n = 1'b1;
+  endtask
+
+  // Returns as soon as the target beat count is reached, so that the caller
+  // can stop the source before its next beat. The rest is dropped on a timeout.
+  task automatic wait_source(input int target, input int budget_cycles, input string what);
+    bit reached;
+    wait_source_reached(target, budget_cycles, what, reached);
+  endtask
+
+  task automatic wait_source_reached(input int target, input int budget_cycles, input string what,
+                                     output bit reached);
+    longint deadline;
+
+    deadline = cycle + budget_cycles;
+    wait (source_sent >= target || cycle > deadline);
+    reached = source_sent >= target;
+    if (!reached) begin
+      fail($sformatf("%s: %0d beats not accepted after %0d cycles", what, target - source_sent, budget_cycles));
+      drop_source();
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Runs
+  // ---------------------------------------------------------------------------
+
+  task automatic run_reset_repair();
+    watchdog_cycles        = cycle + RESET_REPAIR_CYCLES;
+    ring_valid_percent     = 50;
+    source_gap_percent     = 0;
+    sink_ready_percent     = 100;
+    response_ready_percent = 100;
+
+    write_register(REG_IRQ_ENABLE, 32'd0);
+    write_register(REG_EVENTS, EVENTS_ALL);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS before the reset repair runs");
+    expect_register(REG_STATUS, 32'd0, "STATUS before the reset repair runs");
+
+    discard_through_ctrl_reset();
+    discard_core_then_ctrl_reset();
+    discard_ctrl_then_core_reset();
+    job_end_core_reset();
+    stall_core_reset();
+    tlast_error_core_reset();
+  endtask
+
+  // A ctrl reset during the discard that follows a missing tlast
+  task automatic discard_through_ctrl_reset();
+    int surplus_start;
+    bit reached;
+
+    late_last_chunk   = 0;
+    late_last_surplus = 20;
+    queue_job(1'b0, 1, 2, FILL_WORKLOAD);
+    late_last_chunk   = -1;
+    late_last_surplus = 3;
+    surplus_start     = job_source_start + LOAD_BEATS;
+    start_job(1'b0, 1, 2);
+
+    // Ten of the twenty surplus beats
+    wait_source(surplus_start + 10, FRAGMENT_CYCLES, "surplus beats before the ctrl reset");
+    source_gap_percent = 100;
+    ctrl_cycles(8);
+    if (source_sent != surplus_start + 10)
+      fail($sformatf("source not held after ten surplus beats (%0d taken)", source_sent - surplus_start));
+    expect_register(REG_EVENTS, EVENT_TLAST_ERROR, "EVENTS after a missing tlast");
+
+    ctrl_reset_hold(16);
+    core_cycles(20);
+    source_gap_percent = 0;
+
+    // The other ten are dropped, and tile 1 loads from its own chunk
+    wait_source(surplus_start + 20, FRAGMENT_CYCLES, "surplus beats after the ctrl reset");
+    ctrl_cycles(8);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after the surplus beats that followed the ctrl reset");
+    wait_source_reached(job_source_end, FRAGMENT_CYCLES, "tile 1 chunk after the ctrl reset", reached);
+
+    // Tile 1 computed from other beats has already failed, and its 512
+    // mismatches would hide the cases that follow
+    if (!reached)
+      for (int beat = job_expected_end - DRAIN_BEATS; beat < job_expected_end; beat++)
+        expected_check[beat] = 2'b00;
+    wait_job_done(2, job_cycles(1'b0, 1, 2) + 4000, 32'd0);
+  endtask
+
+  // A core reset cuts a packet, and a ctrl reset comes during its discard
+  task automatic discard_core_then_ctrl_reset();
+    build_results = 1'b0;
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    build_results = 1'b1;
+    start_job(1'b0, 1, 1);
+
+    wait_source(job_source_start + 100, FRAGMENT_CYCLES, "first 100 beats of the cut packet");
+    source_gap_percent = 100;
+    core_reset_hold(8);
+    source_gap_percent = 0;
+
+    wait_source(job_source_start + 150, FRAGMENT_CYCLES, "beats dropped after the core reset");
+    source_gap_percent = 100;
+    wait_core_reset_seen(1'b0);
+    expect_register(REG_EVENTS, EVENT_ABORTED, "EVENTS after a core reset in a packet");
+
+    ctrl_reset_hold(20);
+    core_cycles(20);
+    source_gap_percent = 0;
+    wait_source(job_source_end, FRAGMENT_CYCLES, "rest of the cut packet after the ctrl reset");
+    ctrl_cycles(8);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after the cut packet was dropped");
+
+    run_job(1'b0, 1, 1, FILL_WORKLOAD);
+  endtask
+
+  // A ctrl reset, then a core reset, in one held packet
+  task automatic discard_ctrl_then_core_reset();
+    build_results = 1'b0;
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    build_results = 1'b1;
+    start_job(1'b0, 1, 1);
+
+    wait_source(job_source_start + 200, FRAGMENT_CYCLES, "first 200 beats of the held packet");
+    source_gap_percent = 100;
+    ctrl_reset_hold(24);
+    core_cycles(20);
+    core_reset_hold(8);
+    if (source_sent != job_source_start + 200)
+      fail($sformatf("%0d beats taken while the packet was held", source_sent - job_source_start - 200));
+    source_gap_percent = 0;
+
+    wait_source(job_source_end, FRAGMENT_CYCLES, "rest of the packet after the core reset");
+    wait_core_reset_seen(1'b0);
+    expect_register(REG_EVENTS, EVENT_ABORTED, "EVENTS after a core reset that followed a ctrl reset");
+    write_register(REG_EVENTS, EVENTS_ALL);
+
+    run_job(1'b0, 1, 1, FILL_WORKLOAD);
+  endtask
+
+  // Core reset at every offset from the job's last drain beat, with L in
+  // each half of a ctrl_clk cycle
+  task automatic job_end_core_reset();
+    for (int half = 0; half < 2; half++)
+      for (int offset = -6; offset <= 10; offset++)
+        job_end_reset_case(offset, half[0]);
+  endtask
+
+  // The last drain beat is taken at the edge that ends cycle L, and core_rst_n
+  // falls 100 ps after the edge that starts cycle L + offset. No register is
+  // accessed from the START until the core reset has ended.
+  task automatic job_end_reset_case(input int offset, input bit half);
+    logic [31:0] events;
+    logic [31:0] status;
+    logic [31:0] tiles;
+    longint      last_cycle;
+    bit          taken;
+    string       what;
+
+    sink_ready_percent = 100;
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    gate_hold_beat = job_expected_end - 1;
+    start_job(1'b0, 1, 1);
+    wait (gate_stall >= 2);
+
+    last_cycle      = cycle_in_half(cycle + GATE_LEAD_CYCLES, half);
+    gate_open_cycle = last_cycle;
+    core_reset_at(last_cycle + offset, CORE_RESET_CYCLES);
+    wait (gate_open_cycle < 0);
+    core_cycles(8);
+    taken = sink_received == job_expected_end;
+
+    wait_core_reset_seen(1'b0);
+    read_register(REG_EVENTS, events);
+    read_register(REG_STATUS, status);
+    read_register(REG_TILES_DONE, tiles);
+    what = $sformatf("core reset at L %s %0d, L %s half", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset,
+                     half_name(half));
+    $display("INFO %s: EVENTS %h, STATUS %h, TILES_DONE %0d, last beat %s", what, events, status, tiles,
+             taken ? "taken" : "not taken");
+    if (events[1:0] === 2'b00)
+      fail($sformatf("%s: EVENTS %h, neither DONE nor ABORTED", what, events));
+    if (events[0] === 1'b1 && !taken)
+      fail($sformatf("%s: DONE without the last drain beat", what));
+    if ((events & ~(EVENT_DONE | EVENT_ABORTED)) !== 32'd0)
+      fail($sformatf("%s: EVENTS %h", what, events));
+    if (status !== 32'd0 || tiles !== 32'd0)
+      fail($sformatf("%s: STATUS %h, TILES_DONE %h after the core reset", what, status, tiles));
+
+    drop_expected(job_expected_end);
+    write_register(REG_EVENTS, EVENTS_ALL);
+  endtask
+
+  // A stall of exactly 4,096 cycles on the last drain beat, then a core reset
+  // near the cycle A that takes it
+  task automatic stall_core_reset();
+    stall_reset_case(-2, 1'b0);
+    stall_reset_case(-1, 1'b0);
+    stall_reset_case(-1, 1'b1);
+    stall_reset_case(0, 1'b1);
+  endtask
+
+  task automatic stall_reset_case(input int offset, input bit half);
+    logic [31:0] events;
+    longint      release_cycle;
+    longint      first_stall;
+    longint      accept_cycle;
+    bit          accept_half;
+    string       what;
+
+    sink_ready_percent = 100;
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    gate_hold_beat = job_expected_end - 2;
+    start_job(1'b0, 1, 1);
+    wait (gate_stall >= 2);
+
+    // Beat 254 is taken in the cycle that sets the half of A
+    release_cycle   = cycle_in_half(cycle + GATE_LEAD_CYCLES, !half);
+    gate_open_cycle = release_cycle;
+    gate_hold_beat  = job_expected_end - 1;
+    wait (gate_open_cycle < 0);
+    wait (gate_stall == 1);
+    first_stall = cycle;
+    if (first_stall != release_cycle + 1)
+      fail($sformatf("last drain beat valid %0d cycles after beat 254 was taken", first_stall - release_cycle));
+
+    accept_cycle    = first_stall + STALL_EVENT_CYCLES;
+    accept_half     = cycle_half(accept_cycle);
+    gate_open_cycle = accept_cycle;
+    core_reset_at(accept_cycle + offset, CORE_RESET_CYCLES);
+    wait (gate_open_cycle < 0);
+    core_cycles(8);
+
+    wait_core_reset_seen(1'b0);
+    read_register(REG_EVENTS, events);
+    what = $sformatf("stall on the last beat, core reset at A %s %0d, A %s half", (offset < 0) ? "-" : "+",
+                     (offset < 0) ? -offset : offset, half_name(accept_half));
+    $display("INFO %s: EVENTS %h", what, events);
+    if (events[4] !== 1'b1 && events[1] !== 1'b1)
+      fail($sformatf("%s: EVENTS %h, neither DRAIN_STALL nor ABORTED", what, events));
+    if ((events & ~(EVENT_DONE | EVENT_ABORTED | EVENT_DRAIN_STALL)) !== 32'd0)
+      fail($sformatf("%s: EVENTS %h", what, events));
+
+    drop_expected(job_expected_end);
+    write_register(REG_EVENTS, EVENTS_ALL);
+  endtask
+
+  // An early tlast on the chunk, then a core reset 0 to 10 cycles after the
+  // edge that takes it, with the tlast beat in each half of a ctrl_clk cycle
+  task automatic tlast_error_core_reset();
+    for (int half = 0; half < 2; half++)
+      for (int offset = 0; offset <= 10; offset++)
+        tlast_reset_case(offset, half[0]);
+  endtask
+
+  task automatic tlast_reset_case(input int offset, input bit half);
+    logic [31:0] events;
+    longint      last_cycle;
+    string       what;
+
+    early_last_chunk = 0;
+    build_results    = 1'b0;
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    early_last_chunk = -1;
+    build_results    = 1'b1;
+    start_job(1'b0, 1, 1);
+
+    // The tlast beat is offered in the chosen cycle and taken at its end
+    wait_source(job_source_end - 1, FRAGMENT_CYCLES, "beats ahead of the early tlast");
+    source_gap_percent = 100;
+    last_cycle = cycle_in_half(cycle + GATE_LEAD_CYCLES, half);
+    wait (cycle >= last_cycle - 1);
+    @(negedge core_clk);
+    #(period_ns / 4.0);
+    source_gap_percent = 0;
+    wait (source_sent >= job_source_end);
+    if (cycle != last_cycle)
+      fail($sformatf("early tlast taken at the end of cycle %0d, not %0d", cycle, last_cycle));
+
+    core_reset_at(last_cycle + 1 + offset, CORE_RESET_CYCLES);
+    core_cycles(8);
+
+    wait_core_reset_seen(1'b0);
+    read_register(REG_EVENTS, events);
+    what = $sformatf("early tlast in the %s half, core reset %0d cycles after it", half_name(half), offset);
+    $display("INFO %s: EVENTS %h", what, events);
+    if (events[2] !== 1'b1 && events[1] !== 1'b1)
+      fail($sformatf("%s: EVENTS %h, neither TLAST_ERROR nor ABORTED", what, events));
+    if ((events & ~(EVENT_ABORTED | EVENT_TLAST_ERROR)) !== 32'd0)
+      fail($sformatf("%s: EVENTS %h", what, events));
+
+    write_register(REG_EVENTS, EVENTS_ALL);
+  endtask
