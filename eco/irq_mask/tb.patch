--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=equal_operands",
       "+test=reset_core",
       "+test=reset_ctrl",
-      "+test=registers",
+      "+test=registers +then=irq_mask",
       "+test=ring +then=drain_stall",
       "+test=shift",
       "+test=configuration"
--- a/tb/mxu_tb.sv
+++ b/tb/mxu_tb.sv
@@ -1694,7 +1694,11 @@
     write_register(REG_TILES, 32'hFFFF_FFFF);
     expect_register(REG_TILES, 32'h0000_FFFF, "TILES fields");
     write_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(REG_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE fields");
+    expect_register(REG_IRQ_ENABLE, 32'h8000_001F, "IRQ_ENABLE fields");
+
+    // MASK_ALL would hide irq, so it is cleared before the check
+    write_register(REG_IRQ_ENABLE, 32'h7FFF_FFFF);
+    expect_register(REG_IRQ_ENABLE, 32'h0000_001F, "IRQ_ENABLE without MASK_ALL");
     if (irq !== 1'b0)
       fail("irq high with no event");
 
@@ -2067,6 +2071,7 @@
       "configuration":  watchdog_cycles = 160000;
       "shift":          watchdog_cycles = 30000;
       "drain_stall":    watchdog_cycles = 160000;
+      "irq_mask":       watchdog_cycles = 60000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         watchdog_cycles = 10;
@@ -2089,6 +2094,7 @@
       "configuration":  run_configuration();
       "shift":          run_shift();
       "drain_stall":    run_drain_stall();
+      "irq_mask":       run_irq_mask();
       default:          ;
     endcase
     run_following_test();
@@ -2124,5 +2130,6 @@
   end
 
 `include "mxu_tb_drain_stall.svh"
+`include "mxu_tb_irq_mask.svh"
 
 endmodule
--- a/tb/mxu_tb_drain_stall.svh
+++ b/tb/mxu_tb_drain_stall.svh
@@ -184,13 +184,14 @@
     watchdog_cycles = cycle + 160000;
     case (name)
       "drain_stall": run_drain_stall();
+      "irq_mask":    run_irq_mask();
       default:       fail($sformatf("unknown test %s", name));
     endcase
   endtask
 
   task automatic run_drain_stall();
     ring_valid_percent = 50;
-    expect_register(REG_ID, 32'h4D58_0202, "ID of release 1.1");
+    expect_register(REG_ID, ID_VALUE, "ID");
     expect_register(REG_EVENTS, 32'd0, "EVENTS before the stalls");
     drain_stall_lengths();
     drain_stall_ctrl_reset();
@@ -206,7 +207,7 @@
     int         budget;
 
     write_register(REG_IRQ_ENABLE, 32'hFFFF_FFEF);
-    expect_register(REG_IRQ_ENABLE, 32'h0000_000F, "IRQ_ENABLE without bit 4");
+    expect_register(REG_IRQ_ENABLE, 32'h8000_000F, "IRQ_ENABLE without bit 4");
     write_register(REG_IRQ_ENABLE, EVENT_DRAIN_STALL);
     expect_register(REG_IRQ_ENABLE, EVENT_DRAIN_STALL, "IRQ_ENABLE bit 4");
 
--- /dev/null
+++ b/tb/mxu_tb_irq_mask.svh
@@ -0,0 +1,434 @@
+// =============================================================================
+// mxu_tb_irq_mask.svh
+// Global interrupt mask runs, included in mxu_tb
+// =============================================================================
+
+  // ---------------------------------------------------------------------------
+  // Control cycle trace
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] IRQ_MASK_ALL = 32'h8000_0000;
+  localparam logic [31:0] EVENTS_ALL   = 32'h0000_001F;
+
+  localparam int TRACE_DEPTH = 256;
+
+  longint trace_cycle         = 0;
+  longint trace_write_cycle   = -1;
+  longint trace_read_cycle    = -1;
+  longint trace_release_cycle = -1;
+  longint trace_core_release  = -1;
+  logic   irq_trace [0:TRACE_DEPTH-1];
+  bit     irq_held_low        = 1'b0;
+  longint irq_held_low_cycles = 0;
+  longint irq_high_cycles     = 0;
+  longint irq_first_high      = -1;
+
+  // Cycle n is sampled an eighth of a core_clk period after the falling edge
+  // ahead of the ctrl_clk rising edge that ends it. The outputs then hold
+  // their cycle n values, and the inputs hold what the unit takes at that
+  // rising edge, since every driver changes them at the falling edge.
+  initial begin : ctrl_trace
+    bit reset_before;
+    bit core_reset_before;
+
+    reset_before      = 1'b1;
+    core_reset_before = 1'b1;
+    forever begin
+      ctrl_edge();
+      #(period_ns / 8.0);
+      trace_cycle++;
+      irq_trace[int'(trace_cycle % TRACE_DEPTH)] = irq;
+      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1)
+        trace_write_cycle = trace_cycle;
+      if (s_axil_arready === 1'b1)
+        trace_read_cycle = trace_cycle;
+      if (ctrl_rst_n === 1'b1 && reset_before)
+        trace_release_cycle = trace_cycle;
+      if (core_rst_n === 1'b1 && core_reset_before)
+        trace_core_release = trace_cycle;
+      reset_before      = ctrl_rst_n !== 1'b1;
+      core_reset_before = core_rst_n !== 1'b1;
+      if (irq_held_low) begin
+        irq_held_low_cycles++;
+        if (irq !== 1'b0) begin
+          irq_high_cycles++;
+          if (irq_first_high < 0)
+            irq_first_high = irq_held_low_cycles;
+        end
+      end
+    end
+  end
+
+  function automatic logic irq_in_cycle(input longint index);
+    return irq_trace[int'(index % TRACE_DEPTH)];
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Mask steps
+  // ---------------------------------------------------------------------------
+
+  task automatic hold_irq_low();
+    irq_held_low_cycles = 0;
+    irq_high_cycles     = 0;
+    irq_first_high      = -1;
+    irq_held_low        = 1'b1;
+  endtask
+
+  task automatic release_irq_hold(input int minimum_cycles, input string what);
+    irq_held_low = 1'b0;
+    if (irq_high_cycles > 0)
+      fail($sformatf("%s: irq not low in %0d of %0d cycles with MASK_ALL set, first in cycle %0d", what,
+                     irq_high_cycles, irq_held_low_cycles, irq_first_high));
+    if (irq_held_low_cycles < minimum_cycles)
+      fail($sformatf("%s: irq watched for %0d cycles, at least %0d expected", what, irq_held_low_cycles,
+                     minimum_cycles));
+  endtask
+
+  task automatic write_enable_strobed(input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] expected,
+                                      input string what);
+    logic [1:0] response;
+
+    axil_write(REG_IRQ_ENABLE, data, strobe, response);
+    if (response !== RESP_OKAY)
+      fail($sformatf("%s: write of %h with strobes %b: response %b", what, data, strobe, response));
+    expect_register(REG_IRQ_ENABLE, expected, what);
+  endtask
+
+  // irq is level_before up to cycle H + 1 and level_after from H + 2, checked
+  // from two cycles before the write handshake H to eight after it
+  task automatic expect_irq_around(input longint handshake, input logic level_before, input logic level_after,
+                                   input string what);
+    logic expected;
+
+    wait (trace_cycle >= handshake + 8);
+    for (int offset = -2; offset <= 8; offset++) begin
+      expected = (offset <= 1) ? level_before : level_after;
+      if (irq_in_cycle(handshake + offset) !== expected) begin
+        fail($sformatf("%s: irq %b in cycle H %s %0d, expected %b", what, irq_in_cycle(handshake + offset),
+                       (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, expected));
+        return;
+      end
+    end
+  endtask
+
+  // Writes IRQ_ENABLE and reads it in cycle H + 1, the read offered one
+  // cycle after the write so that its data is taken in that cycle
+  task automatic write_enable_timed(input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] expected,
+                                    input logic level_before, input logic level_after, input string what);
+    logic [31:0] read_value;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    longint      handshake;
+
+    fork
+      begin
+        axil_write(REG_IRQ_ENABLE, data, strobe, write_response);
+      end
+      begin
+        ctrl_edge();
+        axil_read(REG_IRQ_ENABLE, read_value, read_response);
+      end
+    join
+    handshake = trace_write_cycle;
+    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
+      fail($sformatf("%s: responses %b and %b", what, write_response, read_response));
+    if (trace_read_cycle != handshake + 1)
+      fail($sformatf("%s: read taken %0d cycles after the write handshake, not 1", what,
+                     trace_read_cycle - handshake));
+    else if (read_value !== expected)
+      fail($sformatf("%s: IRQ_ENABLE reads %h in cycle H + 1, expected %h", what, read_value, expected));
+    expect_irq_around(handshake, level_before, level_after, what);
+  endtask
+
+  // One IRQ_ENABLE access offered through the ctrl reset and taken in the
+  // first cycle after it ends
+  task automatic ctrl_release_with_access(input bit write, input logic [31:0] data, input logic [3:0] strobe,
+                                          output logic [31:0] read_value, input string what);
+    logic [1:0] response;
+    longint     handshake;
+
+    read_value = 32'd0;
+    fork
+      begin
+        ctrl_cycles(12);
+        ctrl_rst_n = 1'b1;
+      end
+      begin
+        if (write)
+          axil_write(REG_IRQ_ENABLE, data, strobe, response);
+        else
+          axil_read(REG_IRQ_ENABLE, read_value, response);
+      end
+    join
+    handshake = write ? trace_write_cycle : trace_read_cycle;
+    if (response !== RESP_OKAY)
+      fail($sformatf("%s: response %b", what, response));
+
+    // Two or three edges of reset synchronizer, then one cycle to ready
+    if (handshake - trace_release_cycle < 3 || handshake - trace_release_cycle > 4)
+      fail($sformatf("%s: handshake %0d cycles after ctrl_rst_n rose, expected 3 or 4", what,
+                     handshake - trace_release_cycle));
+    else
+      $display("INFO %s: handshake %0d cycles after ctrl_rst_n rose", what, handshake - trace_release_cycle);
+  endtask
+
+  // Polls EVENTS until DONE and waits for the last drain beat, leaving EVENTS
+  task automatic wait_done_event(input int budget_cycles);
+    logic [31:0] events;
+    longint      deadline;
+
+    deadline = cycle + budget_cycles;
+    events   = 32'd0;
+    while (events[0] !== 1'b1 && cycle <= deadline) begin
+      core_cycles(64);
+      read_register(REG_EVENTS, events);
+    end
+    while (sink_received < active_expected_end && cycle <= deadline)
+      core_cycles(16);
+    if (events[0] !== 1'b1 || sink_received < active_expected_end)
+      fail($sformatf("job not done after %0d cycles (events %h, %0d of %0d beats drained)", budget_cycles, events,
+                     sink_received, active_expected_end));
+  endtask
+
+  task automatic expect_job_running(input string what);
+    logic [31:0] status;
+
+    read_register(REG_STATUS, status);
+    if (status[1:0] !== 2'b01)
+      fail($sformatf("%s: STATUS %h, the job should still run", what, status));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Runs
+  // ---------------------------------------------------------------------------
+
+  task automatic run_irq_mask();
+    ring_valid_percent     = 50;
+    source_gap_percent     = 0;
+    sink_ready_percent     = 100;
+    response_ready_percent = 100;
+
+    expect_register(REG_ID, ID_VALUE, "ID of release 1.4.1");
+    write_register(REG_IRQ_ENABLE, 32'd0);
+    write_register(REG_EVENTS, EVENTS_ALL);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS before the mask runs");
+
+    irq_mask_fields();
+    irq_mask_timing();
+    irq_mask_ctrl_reset();
+    irq_mask_core_reset();
+  endtask
+
+  // Read-back and byte strobes of MASK_ALL with no event pending
+  task automatic irq_mask_fields();
+    write_enable_strobed(32'hFFFF_FFFF, 4'hF, IRQ_MASK_ALL | EVENTS_ALL, "IRQ_ENABLE after a write of all ones");
+    write_enable_strobed(32'h7FFF_FFFF, 4'hF, EVENTS_ALL, "IRQ_ENABLE after a write of all ones but bit 31");
+    write_enable_strobed(32'hFFFF_FFE0, 4'hF, IRQ_MASK_ALL, "IRQ_ENABLE with MASK_ALL alone");
+    for (int bit_index = 5; bit_index < 31; bit_index++)
+      write_enable_strobed(32'd1 << bit_index, 4'hF, 32'd0,
+                           $sformatf("IRQ_ENABLE after a write of bit %0d alone", bit_index));
+
+    // Strobe 3 alone
+    write_register(REG_IRQ_ENABLE, 32'h0000_0015);
+    write_enable_strobed(32'h8000_000A, 4'b1000, IRQ_MASK_ALL | 32'h15, "MASK_ALL set by strobe 3 alone");
+    write_enable_strobed(32'h7FFF_FFEA, 4'b1000, 32'h0000_0015, "MASK_ALL cleared by strobe 3 alone");
+
+    // Writes without strobe 3
+    write_enable_strobed(32'hFFFF_FFFF, 4'b0111, EVENTS_ALL, "MASK_ALL clear after a write of ones without strobe 3");
+    write_enable_strobed(32'h8000_0000, 4'b1000, IRQ_MASK_ALL | EVENTS_ALL, "MASK_ALL set by strobe 3 alone");
+    write_enable_strobed(32'h0000_000A, 4'b0001, IRQ_MASK_ALL | 32'h0A, "MASK_ALL after a write with strobe 0 alone");
+    write_enable_strobed(32'h0000_0000, 4'b0111, IRQ_MASK_ALL, "MASK_ALL after a write of zeros without strobe 3");
+    write_enable_strobed(32'h0000_001F, 4'b0110, IRQ_MASK_ALL, "IRQ_ENABLE after a write without strobes 0 and 3");
+    write_enable_strobed(32'h0000_0000, 4'b0000, IRQ_MASK_ALL, "IRQ_ENABLE after a write with no strobe");
+    write_enable_strobed(32'h0000_0000, 4'hF, 32'd0, "IRQ_ENABLE cleared");
+  endtask
+
+  // Setting and clearing MASK_ALL with enabled events pending. The job's
+  // late tlast and its end raise TLAST_ERROR and DONE while the mask holds.
+  task automatic irq_mask_timing();
+    logic [31:0] pending;
+
+    write_register(REG_IRQ_ENABLE, EVENTS_ALL);
+    late_last_chunk = 1;
+    queue_job(1'b0, 2, 1, FILL_WORKLOAD);
+    late_last_chunk = -1;
+    start_job(1'b0, 2, 1);
+    write_register(REG_CONTROL, CONTROL_START);
+    expect_irq(1'b1, "START_REJECTED enabled");
+
+    // Set with every strobe
+    write_enable_timed(IRQ_MASK_ALL | EVENTS_ALL, 4'hF, IRQ_MASK_ALL | EVENTS_ALL, 1'b1, 1'b0,
+                       "MASK_ALL set with START_REJECTED pending");
+    expect_register(REG_EVENTS, EVENT_START_REJECTED, "EVENTS after MASK_ALL set");
+    hold_irq_low();
+
+    // New events while masked
+    write_register(REG_EVENTS, EVENT_START_REJECTED);
+    expect_register(REG_EVENTS, 32'd0, "EVENTS cleared while masked");
+    write_register(REG_CONTROL, CONTROL_START);
+    expect_register(REG_EVENTS, EVENT_START_REJECTED, "EVENTS after START while busy and masked");
+    wait (source_sent >= job_source_end);
+    ctrl_cycles(8);
+    expect_register(REG_EVENTS, EVENT_START_REJECTED | EVENT_TLAST_ERROR, "EVENTS after a late tlast while masked");
+    wait_done_event(job_cycles(1'b0, 2, 1) + 4000);
+    pending = EVENT_DONE | EVENT_START_REJECTED | EVENT_TLAST_ERROR;
+    expect_register(REG_EVENTS, pending, "EVENTS after DONE while masked");
+    expect_register(REG_IRQ_ENABLE, IRQ_MASK_ALL | EVENTS_ALL, "IRQ_ENABLE after events while masked");
+    release_irq_hold(1000, "events while masked");
+
+    // Clear and set with strobe 3 alone
+    write_enable_timed(32'h0000_0000, 4'b1000, EVENTS_ALL, 1'b0, 1'b1, "MASK_ALL cleared by strobe 3 alone");
+    expect_register(REG_EVENTS, pending, "EVENTS after MASK_ALL cleared");
+    write_enable_timed(32'h8000_0000, 4'b1000, IRQ_MASK_ALL | EVENTS_ALL, 1'b1, 1'b0, "MASK_ALL set by strobe 3 alone");
+    expect_register(REG_EVENTS, pending, "EVENTS after MASK_ALL set by strobe 3");
+
+    // Enables changed without strobe 3 keep the mask
+    write_enable_timed(32'h0000_0001, 4'b0001, IRQ_MASK_ALL | EVENT_DONE, 1'b0, 1'b0, "DONE enabled by strobe 0 alone");
+    write_enable_timed(32'hFFFF_FFFF, 4'b0110, IRQ_MASK_ALL | EVENT_DONE, 1'b0, 1'b0,
+                       "write without strobes 0 and 3 while masked");
+    write_enable_timed(32'h0000_0000, 4'b0111, IRQ_MASK_ALL, 1'b0, 1'b0, "enables cleared without strobe 3");
+    write_enable_timed(32'h0000_0000, 4'b1000, 32'd0, 1'b0, 1'b0, "MASK_ALL cleared with no enable");
+    write_enable_timed(32'h0000_0004, 4'b0001, EVENT_TLAST_ERROR, 1'b0, 1'b1, "TLAST_ERROR enabled");
+
+    // Set and clear with every strobe
+    write_enable_timed(IRQ_MASK_ALL | EVENT_TLAST_ERROR, 4'hF, IRQ_MASK_ALL | EVENT_TLAST_ERROR, 1'b1, 1'b0,
+                       "MASK_ALL set with every strobe");
+    write_enable_timed(EVENT_TLAST_ERROR, 4'hF, EVENT_TLAST_ERROR, 1'b0, 1'b1, "MASK_ALL cleared with every strobe");
+    expect_register(REG_EVENTS, pending, "EVENTS after the mask writes");
+
+    write_register(REG_EVENTS, pending);
+    expect_irq(1'b0, "events cleared");
+    expect_register(REG_STATUS, 32'd0, "STATUS after the masked job");
+    expect_register(REG_TILES_DONE, 32'd1, "TILES_DONE after the masked job");
+    write_register(REG_IRQ_ENABLE, 32'd0);
+  endtask
+
+  // Ctrl reset alone during a job clears MASK_ALL. Accesses of IRQ_ENABLE are
+  // taken in the first cycle after each reset.
+  task automatic irq_mask_ctrl_reset();
+    logic [31:0] data;
+    longint      deadline;
+
+    // A read in the first cycle sees the reset value
+    write_enable_strobed(IRQ_MASK_ALL | EVENT_DONE, 4'hF, IRQ_MASK_ALL | EVENT_DONE, "MASK_ALL set before ctrl reset");
+    queue_job(1'b0, 2, 1, FILL_WORKLOAD);
+    start_job(1'b0, 2, 1);
+    wait (source_sent >= job_source_start + 200);
+    ctrl_reset_assert();
+    ctrl_release_with_access(1'b0, 32'd0, 4'h0, data, "read of IRQ_ENABLE after ctrl reset");
+    if (data !== 32'd0)
+      fail($sformatf("IRQ_ENABLE %h in the first cycle after ctrl reset", data));
+    expect_register(REG_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after ctrl reset");
+    expect_register(REG_EVENTS, 32'd0, "EVENTS after ctrl reset");
+    expect_job_running("read after ctrl reset");
+
+    // A write of strobe 0 alone in the first cycle keeps the cleared mask,
+    // so DONE raises irq
+    write_enable_strobed(IRQ_MASK_ALL | EVENT_DONE, 4'hF, IRQ_MASK_ALL | EVENT_DONE, "MASK_ALL set again");
+    ctrl_reset_assert();
+    ctrl_release_with_access(1'b1, 32'hFFFF_FFFF, 4'b0001, data, "write of strobe 0 after ctrl reset");
+    expect_register(REG_IRQ_ENABLE, EVENTS_ALL, "IRQ_ENABLE written with strobe 0 after ctrl reset");
+    expect_job_running("write after ctrl reset");
+    if (irq !== 1'b0)
+      fail("irq high before DONE after ctrl reset");
+    deadline = cycle + job_cycles(1'b0, 2, 1) + 4000;
+    wait (irq === 1'b1 || cycle > deadline);
+    if (irq !== 1'b1)
+      fail("no DONE interrupt after ctrl reset cleared MASK_ALL");
+    wait_job_done(1, 8000, 32'd0);
+    expect_irq(1'b0, "DONE cleared after ctrl reset");
+
+    // A write of strobe 3 alone in the first cycle sets the mask on the
+    // reset value of the enables
+    write_enable_strobed(EVENT_DONE, 4'hF, EVENT_DONE, "DONE enabled before ctrl reset");
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    start_job(1'b0, 1, 1);
+    wait (source_sent >= job_source_start + 200);
+    ctrl_reset_assert();
+    ctrl_release_with_access(1'b1, 32'h8000_0000, 4'b1000, data, "write of strobe 3 after ctrl reset");
+    expect_register(REG_IRQ_ENABLE, IRQ_MASK_ALL, "IRQ_ENABLE written with strobe 3 after ctrl reset");
+    expect_job_running("write of MASK_ALL after ctrl reset");
+    hold_irq_low();
+    write_enable_strobed(EVENT_DONE, 4'b0001, IRQ_MASK_ALL | EVENT_DONE, "DONE enabled under MASK_ALL");
+    wait_done_event(job_cycles(1'b0, 1, 1) + 4000);
+    expect_register(REG_EVENTS, EVENT_DONE, "EVENTS after DONE under MASK_ALL");
+    release_irq_hold(500, "DONE under MASK_ALL after ctrl reset");
+    write_enable_timed(32'h0000_0000, 4'b1000, EVENT_DONE, 1'b0, 1'b1, "MASK_ALL cleared after ctrl reset");
+    write_register(REG_EVENTS, EVENT_DONE);
+    expect_irq(1'b0, "DONE cleared");
+    expect_register(REG_TILES_DONE, 32'd1, "TILES_DONE after the job under MASK_ALL");
+    write_register(REG_IRQ_ENABLE, 32'd0);
+  endtask
+
+  // Core reset alone during a job keeps MASK_ALL, and ABORTED stays masked
+  task automatic irq_mask_core_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    longint      deadline;
+
+    write_enable_strobed(IRQ_MASK_ALL | EVENTS_ALL, 4'hF, IRQ_MASK_ALL | EVENTS_ALL, "MASK_ALL set before core reset");
+    queue_job(1'b0, 1, 1, FILL_WORKLOAD);
+    start_job(1'b0, 1, 1);
+    wait (source_sent >= job_source_start + 200);
+    hold_irq_low();
+
+    core_rst_n = 1'b0;
+    wait_core_reset_seen(1'b1);
+    expect_register(REG_IRQ_ENABLE, IRQ_MASK_ALL | EVENTS_ALL, "IRQ_ENABLE in core reset");
+    write_register(REG_CONTROL, CONTROL_START);
+    ctrl_cycles(4);
+
+    // A read in the first cycle after the core reset
+    fork
+      begin
+        ctrl_edge();
+        core_rst_n = 1'b1;
+      end
+      begin
+        axil_read(REG_IRQ_ENABLE, data, response);
+        if (response !== RESP_OKAY || data !== (IRQ_MASK_ALL | EVENTS_ALL))
+          fail($sformatf("IRQ_ENABLE %h response %b right after core reset", data, response));
+      end
+    join
+    if (trace_read_cycle - trace_core_release != 1)
+      fail($sformatf("IRQ_ENABLE read taken %0d cycles after core_rst_n rose, 1 intended",
+                     trace_read_cycle - trace_core_release));
+    drop_expected(job_expected_end);
+    deadline = cycle + 2000;
+    wait (source_sent >= job_source_end || cycle > deadline);
+    if (source_sent < job_source_end)
+      fail("fragment not discarded after core reset");
+    wait_core_reset_seen(1'b0);
+    expect_register(REG_EVENTS, EVENT_ABORTED | EVENT_START_REJECTED, "EVENTS after core reset");
+    expect_register(REG_IRQ_ENABLE, IRQ_MASK_ALL | EVENTS_ALL, "IRQ_ENABLE after core reset");
+    release_irq_hold(20, "ABORTED under MASK_ALL");
+
+    // MASK_ALL cleared by strobe 3 alone with ABORTED and START_REJECTED
+    // pending, in each of the first three cycles after a core reset
+    for (int delay = 0; delay < 3; delay++) begin
+      core_rst_n = 1'b0;
+      wait_core_reset_seen(1'b1);
+      ctrl_cycles(4);
+      fork
+        begin
+          ctrl_edge();
+          core_rst_n = 1'b1;
+        end
+        begin
+          ctrl_cycles(delay);
+          write_enable_timed(32'h0000_0000, 4'b1000, EVENTS_ALL, 1'b0, 1'b1,
+                             $sformatf("MASK_ALL cleared %0d cycles after core reset", delay + 1));
+        end
+      join
+      if (trace_write_cycle - trace_core_release != delay + 1)
+        fail($sformatf("MASK_ALL write taken %0d cycles after core_rst_n rose, %0d intended",
+                       trace_write_cycle - trace_core_release, delay + 1));
+      wait_core_reset_seen(1'b0);
+      expect_register(REG_EVENTS, EVENT_ABORTED | EVENT_START_REJECTED, "EVENTS after a core reset without a job");
+      write_enable_timed(32'h8000_0000, 4'b1000, IRQ_MASK_ALL | EVENTS_ALL, 1'b1, 1'b0,
+                         "MASK_ALL set after core reset");
+    end
+    write_register(REG_EVENTS, EVENTS_ALL);
+    expect_irq(1'b0, "events cleared after core reset");
+    write_register(REG_IRQ_ENABLE, 32'd0);
+  endtask
--- a/tb/mxu_tb_pkg.sv
+++ b/tb/mxu_tb_pkg.sv
@@ -20,7 +20,7 @@
   localparam logic [7:0] REG_IRQ_ENABLE = 8'h18;
   localparam logic [7:0] REG_TILES_DONE = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D58_0202;
+  localparam logic [31:0] ID_VALUE = 32'h4D58_0302;
 
   localparam logic [31:0] CONTROL_START    = 32'h0000_0001;
   localparam logic [31:0] CONTROL_SIX_PASS = 32'h0000_0010;
