diff --git a/design.json b/design.json
index 802ba0a..87ddf6a 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=reset_core",
       "+test=reset_ctrl",
       "+test=registers",
-      "+test=ring",
+      "+test=ring +then=drain_stall",
       "+test=shift",
       "+test=configuration"
     ]
diff --git a/tb/mxu_tb.sv b/tb/mxu_tb.sv
index db8ad39..6d51e4c 100644
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -1694,7 +1694,7 @@ module mxu_tb;
     write_register(REG_TILES, 32'hFFFF_FFFF);
     expect_register(REG_TILES, 32'h0000_FFFF, "TILES fields");
     write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE fields");
+    expect_register(REG_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE fields");
     if (irq !== 1'b0)
       fail("irq high with no event");
 
@@ -1748,7 +1748,7 @@ module mxu_tb;
       axil_read(REG_IRQ_ENABLE, data, response_second);
     join
     if (response !== RESP_OKAY || response_second !== RESP_OKAY ||
-        (data !== 32'h0000_000F && data !== 32'h0000_0005))
+        (data !== 32'h0000_001F && data !== 32'h0000_0005))
       fail($sformatf("simultaneous access of one register: %b %b %h", response, response_second, data));
     expect_register(REG_IRQ_ENABLE, 32'h0000_0005, "IRQ_ENABLE");
     response_ready_percent = 100;
@@ -2066,6 +2066,7 @@ module mxu_tb;
       "ring":           watchdog_cycles = 10000;
       "configuration":  watchdog_cycles = 160000;
       "shift":          watchdog_cycles = 30000;
+      "drain_stall":    watchdog_cycles = 160000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         watchdog_cycles = 10;
@@ -2087,8 +2088,10 @@ module mxu_tb;
       "ring":           run_ring();
       "configuration":  run_configuration();
       "shift":          run_shift();
+      "drain_stall":    run_drain_stall();
       default:          ;
     endcase
+    run_following_test();
 
     finish_run();
   end
@@ -2120,4 +2123,6 @@ module mxu_tb;
     $finish;
   end
 
+`include "mxu_tb_drain_stall.svh"
+
 endmodule
diff --git a/tb/mxu_tb_drain_stall.svh b/tb/mxu_tb_drain_stall.svh
new file mode 100644
index 0000000..45e243a
--- /dev/null
+++ b/tb/mxu_tb_drain_stall.svh
@@ -0,0 +1,486 @@
+// =============================================================================
+// mxu_tb_drain_stall.svh
+// Drain stall event runs, included in mxu_tb
+// =============================================================================
+
+  // ---------------------------------------------------------------------------
+  // Drain stall watch
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] EVENT_DRAIN_STALL = 32'h0000_0010;
+
+  localparam int STALL_EVENT_CYCLES = 4096;
+
+  // The 4,096th stall cycle is seen at its closing core_clk edge and raised
+  // as a level one edge later. The ctrl side takes the level at its next
+  // rising edge, which is one or two core_clk edges away, so EVENTS is set at
+  // most 4 core_clk edges after the stall cycle ends, and irq one ctrl_clk
+  // cycle after that.
+  localparam int STALL_EVENTS_EDGES = 4;
+  localparam int STALL_IRQ_EDGES    = 6;
+
+  int watch_cycle          = 0;
+  int stall_run            = 0;
+  int stall_length         = 0;
+  int stall_longest        = 0;
+  int valid_run            = 0;
+  int valid_longest        = 0;
+  int stall_hold_beat      = -1;
+  int stall_release_length = 0;
+  int stall_end_cycle      = -1;
+  int stall_reset_length   = 0;
+  bit irq_armed            = 1'b0;
+  int irq_rise_cycle       = -1;
+
+  // Sampled a quarter period before each rising edge, after the sink has
+  // driven m_axis_tready, so every count belongs to the cycle that ends at
+  // that edge. Sink changes made here take effect from the next cycle.
+  initial begin : stall_watch
+    forever begin
+      @(negedge core_clk);
+      #(period_ns / 4.0);
+      watch_cycle++;
+
+      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0) begin
+        stall_run++;
+      end else begin
+        if (stall_run > 0)
+          stall_length = stall_run;
+        stall_run = 0;
+      end
+      if (stall_run > stall_longest)
+        stall_longest = stall_run;
+      valid_run = (m_axis_tvalid === 1'b1) ? valid_run + 1 : 0;
+      if (valid_run > valid_longest)
+        valid_longest = valid_run;
+
+      if (irq_armed && irq === 1'b1 && irq_rise_cycle < 0)
+        irq_rise_cycle = watch_cycle;
+
+      if (stall_release_length > 0 && stall_run == stall_release_length) begin
+        sink_ready_percent   = 100;
+        stall_end_cycle      = watch_cycle;
+        stall_release_length = 0;
+      end
+      if (stall_reset_length > 0 && stall_run == stall_reset_length) begin
+        ctrl_rst_n         = 1'b0;
+        stall_reset_length = 0;
+      end
+      if (stall_hold_beat >= 0 && sink_received >= stall_hold_beat) begin
+        sink_ready_percent = 0;
+        stall_hold_beat    = -1;
+      end
+    end
+  end
+
+  final
+    $display("INFO longest drain stall %0d cycles, longest run of m_axis_tvalid %0d cycles", stall_longest,
+             valid_longest);
+
+  // ---------------------------------------------------------------------------
+  // Stall steps
+  // ---------------------------------------------------------------------------
+
+  // The sink stops on the given beat of the job queued last
+  task automatic stall_hold(input int beat);
+    stall_hold_beat = job_expected_start + beat;
+  endtask
+
+  task automatic stall_release_after(input int length);
+    stall_end_cycle      = -1;
+    stall_release_length = length;
+  endtask
+
+  task automatic arm_irq_watch();
+    irq_rise_cycle = -1;
+    irq_armed      = 1'b1;
+  endtask
+
+  // Waits for the release and checks that the stall lasted exactly length
+  task automatic wait_stall_end(input int length, output int end_cycle);
+    wait (stall_end_cycle >= 0);
+    end_cycle = stall_end_cycle;
+    wait (watch_cycle >= end_cycle + 1);
+    if (stall_run != 0 || stall_length != length)
+      fail($sformatf("drain stall of %0d cycles, %0d were asked for", stall_length, length));
+  endtask
+
+  task automatic wait_watch_cycle(input int target);
+    wait (watch_cycle >= target);
+  endtask
+
+  // EVENTS and irq after a stall of exactly 4,096 cycles
+  task automatic expect_stall_event(input int end_cycle, input logic [31:0] other_events, input string what);
+    int irq_edges;
+
+    wait_watch_cycle(end_cycle + STALL_EVENTS_EDGES);
+    expect_register(REG_EVENTS, EVENT_DRAIN_STALL | other_events, what);
+    wait_watch_cycle(end_cycle + STALL_IRQ_EDGES + 1);
+    irq_edges = irq_rise_cycle - 1 - end_cycle;
+    if (irq_rise_cycle < 0)
+      fail($sformatf("%s: no irq within %0d core_clk edges of the stall cycle %0d", what, STALL_IRQ_EDGES,
+                     STALL_EVENT_CYCLES));
+    else if (irq_edges > STALL_IRQ_EDGES || irq_edges < 2)
+      fail($sformatf("%s: irq rose %0d core_clk edges after the stall cycle %0d, expected 2 to %0d", what,
+                     irq_edges, STALL_EVENT_CYCLES, STALL_IRQ_EDGES));
+    else
+      $display("INFO %s: irq %0d core_clk edges after the last stall cycle", what, irq_edges);
+  endtask
+
+  // EVENTS and irq after a stall that must not raise the event
+  task automatic expect_no_stall_event(input int end_cycle, input logic [31:0] other_events, input string what);
+    wait_watch_cycle(end_cycle + STALL_IRQ_EDGES + 8);
+    if (irq_rise_cycle >= 0)
+      fail($sformatf("%s: irq rose %0d core_clk edges after the last stall cycle", what,
+                     irq_rise_cycle - 1 - end_cycle));
+    expect_register(REG_EVENTS, other_events, what);
+  endtask
+
+  task automatic expect_irq(input logic level, input string what);
+    ctrl_cycles(2);
+    if (irq !== level)
+      fail($sformatf("%s: irq %b, expected %b", what, irq, level));
+  endtask
+
+  // Holds ctrl_rst_n low with a write and a read offered, which are taken in
+  // the first cycle after the reset ends
+  task automatic ctrl_reset_with_access(input logic [7:0] write_address, input logic [31:0] write_value,
+                                        input logic [7:0] read_address, output logic [31:0] read_value);
+    logic [1:0] write_response;
+    logic [1:0] read_response;
+
+    fork
+      begin
+        ctrl_cycles(12);
+        ctrl_rst_n = 1'b1;
+      end
+      begin
+        axil_write(write_address, write_value, 4'hF, write_response);
+      end
+      begin
+        axil_read(read_address, read_value, read_response);
+      end
+    join
+    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
+      fail($sformatf("responses %b and %b in the first cycle after ctrl reset", write_response, read_response));
+  endtask
+
+  task automatic ctrl_reset_assert();
+    ctrl_edge();
+    ctrl_rst_n = 1'b0;
+    ctrl_cycles(4);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Runs
+  // ---------------------------------------------------------------------------
+
+  // A second run after the one named by +test, for runs that share a slot
+  task automatic run_following_test();
+    string name;
+
+    if (!$value$plusargs("then=%s", name))
+      return;
+    watchdog_cycles = cycle + 160000;
+    case (name)
+      "drain_stall": run_drain_stall();
+      default:       fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  task automatic run_drain_stall();
+    ring_valid_percent = 50;
+    expect_register(REG_ID, 32'h4D58_0202, "ID of release 1.1");
+    expect_register(REG_EVENTS, 32'd0, "EVENTS before the stalls");
+    drain_stall_lengths();
+    drain_stall_ctrl_reset();
+    drain_stall_lost();
+    drain_stall_core_reset();
+  endtask
+
+  // Stall lengths, clears and enables in one job of two tiles
+  task automatic drain_stall_lengths();
+    logic [1:0] response;
+    int         end_cycle;
+    int         first_end_cycle;
+    int         budget;
+
+    write_register(REG_IRQ_ENABLE, 32'hFFFF_FFEF);
+    expect_register(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE without bit 4");
+    write_register(REG_IRQ_ENABLE, EVENT_DRAIN_STALL);
+    expect_register(REG_IRQ_ENABLE, EVENT_DRAIN_STALL, "IRQ_ENABLE bit 4");
+
+    // 4,095 cycles on the first beat
+    queue_job(1'b0, 1, 2, FILL_WORKLOAD);
+    budget = job_cycles(1'b0, 1, 2) + 60000;
+    arm_irq_watch();
+    stall_hold(0);
+    stall_release_after(STALL_EVENT_CYCLES - 1);
+    start_job(1'b0, 1, 2);
+    wait (stall_hold_beat < 0);
+    stall_hold(1);
+    wait_stall_end(STALL_EVENT_CYCLES - 1, end_cycle);
+    stall_release_after(STALL_EVENT_CYCLES);
+    expect_no_stall_event(end_cycle, 32'd0, "stall of 4,095 cycles");
+
+    // 4,096 cycles on the second beat
+    wait (stall_hold_beat < 0);
+    stall_hold(2);
+    wait_stall_end(STALL_EVENT_CYCLES, end_cycle);
+    stall_release_after(STALL_EVENT_CYCLES - 1);
+    expect_stall_event(end_cycle, 32'd0, "stall of 4,096 cycles");
+    write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after clearing DRAIN_STALL");
+    expect_irq(1'b0, "DRAIN_STALL cleared");
+
+    // Two stalls of 4,095 cycles with one beat taken between them
+    arm_irq_watch();
+    wait (stall_hold_beat < 0);
+    stall_hold(3);
+    wait_stall_end(STALL_EVENT_CYCLES - 1, first_end_cycle);
+    stall_release_after(STALL_EVENT_CYCLES - 1);
+    wait (stall_hold_beat < 0);
+    stall_hold(100);
+    wait_stall_end(STALL_EVENT_CYCLES - 1, end_cycle);
+    stall_release_after(13000);
+    if (end_cycle - first_end_cycle != STALL_EVENT_CYCLES)
+      fail($sformatf("%0d cycles between the ends of two stalls one beat apart", end_cycle - first_end_cycle));
+    expect_no_stall_event(end_cycle, 32'd0, "two stalls of 4,095 cycles one beat apart");
+
+    // One event for a stall of 13,000 cycles in the middle of the tile,
+    // longer than the 12,288 at which a 13-bit count would match again
+    wait (stall_hold_beat < 0);
+    stall_hold(255);
+    wait (stall_run >= STALL_EVENT_CYCLES);
+    expect_stall_event(watch_cycle - (stall_run - STALL_EVENT_CYCLES), 32'd0, "stall in a tile");
+
+    // irq follows IRQ_ENABLE bit 4
+    write_register(REG_IRQ_ENABLE, 32'h0000_000F);
+    expect_irq(1'b0, "DRAIN_STALL set with its enable cleared");
+    write_register(REG_IRQ_ENABLE, EVENT_DRAIN_STALL);
+    expect_irq(1'b1, "DRAIN_STALL set with its enable set again");
+
+    // Clears that leave bit 4, then the clear during the stall
+    axil_write(REG_EVENTS, 32'hFFFF_FFFF, 4'b1110, response);
+    expect_register(REG_EVENTS, EVENT_DRAIN_STALL, "EVENTS after a clear without byte 0");
+    write_register(REG_EVENTS, 32'h0000_000F);
+    expect_register(REG_EVENTS, EVENT_DRAIN_STALL, "EVENTS after a clear of bits 3:0");
+    expect_irq(1'b1, "DRAIN_STALL after a clear of bits 3:0");
+    if (stall_run <= STALL_EVENT_CYCLES)
+      fail($sformatf("clear of DRAIN_STALL outside the stall (%0d cycles)", stall_run));
+    write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after a clear during the stall");
+    expect_irq(1'b0, "DRAIN_STALL cleared during the stall");
+    arm_irq_watch();
+    wait_stall_end(13000, end_cycle);
+    stall_release_after(STALL_EVENT_CYCLES);
+    expect_no_stall_event(end_cycle, 32'd0, "end of a stall of 13,000 cycles");
+
+    // 4,096 cycles on the last beat of the tile
+    wait (stall_hold_beat < 0);
+    wait_stall_end(STALL_EVENT_CYCLES, end_cycle);
+    if (sink_received != job_expected_start + DRAIN_BEATS)
+      fail($sformatf("stall ended at drain beat %0d, not on the last beat of the tile",
+                     sink_received - job_expected_start));
+    expect_stall_event(end_cycle, 32'd0, "stall on the last beat of a tile");
+    write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+
+    // A slow sink keeps m_axis_tvalid high for over 4,096 cycles, but every
+    // beat taken starts the count again
+    arm_irq_watch();
+    stall_longest      = 0;
+    valid_longest      = 0;
+    sink_ready_percent = 4;
+    wait (sink_received >= job_expected_end - 1);
+    sink_ready_percent = 100;
+    if (valid_longest <= STALL_EVENT_CYCLES || stall_longest >= STALL_EVENT_CYCLES / 4)
+      fail($sformatf("slow sink: m_axis_tvalid high for %0d cycles, longest stall %0d", valid_longest,
+                     stall_longest));
+    wait_job_done(2, budget, 32'd0);
+    if (irq_rise_cycle >= 0)
+      fail("irq rose with a slow sink");
+  endtask
+
+  // Ctrl reset alone, before and during the event
+  task automatic drain_stall_ctrl_reset();
+    logic [31:0] data;
+    int          end_cycle;
+
+    write_register(REG_IRQ_ENABLE, EVENT_DRAIN_STALL);
+    arm_irq_watch();
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    stall_hold(5);
+    stall_release_after(STALL_EVENT_CYCLES);
+    start_job(1'b0, 1, 1);
+    wait (stall_hold_beat < 0);
+    stall_hold(6);
+    wait_stall_end(STALL_EVENT_CYCLES, end_cycle);
+    expect_stall_event(end_cycle, 32'd0, "stall before a ctrl reset");
+
+    // An event already taken is cleared with EVENTS and IRQ_ENABLE
+    ctrl_reset_assert();
+    ctrl_reset_with_access(REG_CHUNKS, 32'd0, REG_IRQ_ENABLE, data);
+    if (data !== 32'd0)
+      fail($sformatf("IRQ_ENABLE %h in the first cycle after ctrl reset", data));
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after ctrl reset");
+    if (irq !== 1'b0)
+      fail("irq high after ctrl reset");
+
+    // An event raised in ctrl reset is set in EVENTS after it
+    wait (stall_run >= 100);
+    arm_irq_watch();
+    ctrl_reset_assert();
+    stall_release_after(STALL_EVENT_CYCLES + 600);
+    wait (stall_run >= STALL_EVENT_CYCLES + 200);
+    ctrl_reset_with_access(REG_IRQ_ENABLE, EVENT_DRAIN_STALL, REG_EVENTS, data);
+    if (data !== 32'd0 && data !== EVENT_DRAIN_STALL)
+      fail($sformatf("EVENTS %h in the first cycle after ctrl reset", data));
+    $display("INFO EVENTS %h in the first cycle after ctrl reset, with a stall event held", data);
+    expect_register(REG_EVENTS, EVENT_DRAIN_STALL, "EVENTS after a stall in ctrl reset");
+    expect_irq(1'b1, "DRAIN_STALL from a stall in ctrl reset");
+    if (stall_run == 0)
+      fail("stall ended before the ctrl reset");
+
+    // The event is taken once
+    write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+    expect_irq(1'b0, "DRAIN_STALL cleared after ctrl reset");
+    core_cycles(64);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after a stall event was taken");
+    wait_stall_end(STALL_EVENT_CYCLES + 600, end_cycle);
+    wait_job_done(1, 8000, 32'd0);
+
+    // Two stalls in ctrl reset set the event twice. The second can only be
+    // raised once the first is acknowledged, so it comes after a clear taken
+    // in the first cycle after the reset.
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    stall_hold(30);
+    stall_release_after(STALL_EVENT_CYCLES + 100);
+    start_job(1'b0, 1, 1);
+    wait (stall_hold_beat < 0);
+    stall_hold(31);
+    wait (stall_run >= 100);
+    ctrl_reset_assert();
+    wait_stall_end(STALL_EVENT_CYCLES + 100, end_cycle);
+    stall_release_after(STALL_EVENT_CYCLES + 300);
+    wait (stall_run >= STALL_EVENT_CYCLES + 100);
+    ctrl_reset_with_access(REG_EVENTS, EVENT_DRAIN_STALL, REG_EVENTS, data);
+    if (data !== 32'd0 && data !== EVENT_DRAIN_STALL)
+      fail($sformatf("EVENTS %h in the first cycle after ctrl reset", data));
+    core_cycles(16);
+    expect_register(REG_EVENTS, EVENT_DRAIN_STALL, "EVENTS from the second of two stalls in ctrl reset");
+    write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+    core_cycles(64);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after two stall events were taken");
+    wait_stall_end(STALL_EVENT_CYCLES + 300, end_cycle);
+    wait_job_done(1, 8000, 32'd0);
+
+    // Ctrl reset asserted as the event is handed over, at two phases, with a
+    // second stall in the reset whose event must be set after it
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    stall_hold(40);
+    start_job(1'b0, 1, 1);
+    for (int phase = 0; phase < 2; phase++) begin
+      wait (stall_hold_beat < 0);
+      stall_hold(41 + 2 * phase);
+      stall_reset_length = STALL_EVENT_CYCLES - 1 + phase;
+      stall_release_after(STALL_EVENT_CYCLES + 100);
+      wait_stall_end(STALL_EVENT_CYCLES + 100, end_cycle);
+      stall_release_after(STALL_EVENT_CYCLES + 100);
+      wait (stall_hold_beat < 0);
+      stall_hold(42 + 2 * phase);
+      wait_stall_end(STALL_EVENT_CYCLES + 100, end_cycle);
+      ctrl_reset_with_access(REG_CHUNKS, 32'd0, REG_CHUNKS, data);
+      core_cycles(16);
+      expect_register(REG_EVENTS, EVENT_DRAIN_STALL,
+                      $sformatf("EVENTS after ctrl reset from stall cycle %0d", STALL_EVENT_CYCLES - 1 + phase));
+      write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+    end
+    wait (stall_hold_beat < 0);
+    sink_ready_percent = 100;
+    wait_job_done(1, 8000, 32'd0);
+  endtask
+
+  // A core reset in ctrl reset drops the held event and the pending one
+  task automatic drain_stall_lost();
+    logic [31:0] data;
+    int          end_cycle;
+
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    stall_hold(20);
+    stall_release_after(STALL_EVENT_CYCLES + 100);
+    start_job(1'b0, 1, 1);
+    wait (stall_hold_beat < 0);
+    stall_hold(21);
+    wait (stall_run >= 100);
+    ctrl_reset_assert();
+    wait_stall_end(STALL_EVENT_CYCLES + 100, end_cycle);
+    wait (stall_run >= STALL_EVENT_CYCLES + 100);
+
+    core_rst_n = 1'b0;
+    ctrl_cycles(8);
+    core_rst_n = 1'b1;
+    drop_expected(job_expected_end);
+    sink_ready_percent = 100;
+    ctrl_cycles(8);
+
+    arm_irq_watch();
+    ctrl_reset_with_access(REG_IRQ_ENABLE, EVENT_DRAIN_STALL, REG_EVENTS, data);
+    if (data !== 32'd0)
+      fail($sformatf("EVENTS %h in the first cycle after ctrl reset, stall events lost in core reset", data));
+    core_cycles(64);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after stall events lost in core reset");
+    expect_register(REG_STATUS, 32'd0, "STATUS after both resets");
+    if (irq_rise_cycle >= 0)
+      fail("irq rose for a stall event lost in core reset");
+  endtask
+
+  // Core reset alone in a stall clears the count
+  task automatic drain_stall_core_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          end_cycle;
+
+    arm_irq_watch();
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    stall_hold(40);
+    start_job(1'b0, 1, 1);
+    wait (stall_run >= STALL_EVENT_CYCLES);
+    expect_stall_event(watch_cycle - (stall_run - STALL_EVENT_CYCLES), 32'd0, "stall before a core reset");
+    wait (stall_run >= STALL_EVENT_CYCLES + 3000);
+
+    // EVENTS kept through the core reset, read in the first cycle after it
+    core_rst_n = 1'b0;
+    wait_core_reset_seen(1'b1);
+    ctrl_cycles(4);
+    fork
+      begin
+        ctrl_edge();
+        core_rst_n = 1'b1;
+      end
+      begin
+        axil_read(REG_EVENTS, data, response);
+        if (response !== RESP_OKAY || data !== (EVENT_ABORTED | EVENT_DRAIN_STALL))
+          fail($sformatf("EVENTS %h response %b right after core reset", data, response));
+      end
+    join
+    drop_expected(job_expected_end);
+    wait_core_reset_seen(1'b0);
+    write_register(REG_EVENTS, EVENT_ABORTED | EVENT_DRAIN_STALL);
+    expect_irq(1'b0, "events cleared after core reset");
+
+    // The next stall needs 4,096 cycles again
+    arm_irq_watch();
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    stall_hold(0);
+    stall_release_after(STALL_EVENT_CYCLES - 1);
+    start_job(1'b0, 1, 1);
+    wait (stall_hold_beat < 0);
+    stall_hold(1);
+    wait_stall_end(STALL_EVENT_CYCLES - 1, end_cycle);
+    stall_release_after(STALL_EVENT_CYCLES);
+    expect_no_stall_event(end_cycle, 32'd0, "stall of 4,095 cycles after a core reset");
+    wait_stall_end(STALL_EVENT_CYCLES, end_cycle);
+    expect_stall_event(end_cycle, 32'd0, "stall of 4,096 cycles after a core reset");
+    write_register(REG_EVENTS, EVENT_DRAIN_STALL);
+    wait_job_done(1, 8000, 32'd0);
+  endtask
diff --git a/tb/mxu_tb_pkg.sv b/tb/mxu_tb_pkg.sv
index 67aacd0..1a0dafa 100644
--- a/tb/mxu_tb_pkg.sv
+++ b/tb/mxu_tb_pkg.sv
@@ -20,7 +20,7 @@ package mxu_tb_pkg;
   localparam logic [7:0] REG_IRQ_ENABLE = 8'h18;
   localparam logic [7:0] REG_TILES_DONE = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D58_0102;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_0202;
 
   localparam logic [31:0] CONTROL_START    = 32'h0000_0001;
   localparam logic [31:0] CONTROL_SIX_PASS = 32'h0000_0010;
