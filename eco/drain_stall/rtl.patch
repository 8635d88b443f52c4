diff --git a/rtl/mxu.v b/rtl/mxu.v
index e770f4d..010a097 100644
--- a/rtl/mxu.v
+++ b/rtl/mxu.v
@@ -153,6 +153,8 @@ module mxu #(
     wire        core_draining;
     wire        done_event;
     wire        tlast_error_event;
+    wire        drain_stall_ack;
+    wire        drain_stall_event;
     wire [15:0] tiles_done;
 
     mxu_csr #(
@@ -189,6 +191,8 @@ module mxu #(
         .core_in_reset     (core_rst),
         .done_event        (done_event),
         .tlast_error_event (tlast_error_event),
+        .drain_stall_ack   (drain_stall_ack),
+        .drain_stall_event (drain_stall_event),
         .tiles_done        (tiles_done)
     );
 
@@ -461,7 +465,9 @@ module mxu #(
         .m_axis_tdata  (m_axis_tdata),
         .m_axis_tvalid (m_axis_tvalid),
         .m_axis_tlast  (m_axis_tlast),
-        .m_axis_tready (m_axis_tready)
+        .m_axis_tready (m_axis_tready),
+        .stall_event   (drain_stall_event),
+        .stall_ack     (drain_stall_ack)
     );
 
 endmodule
diff --git a/rtl/mxu_csr.v b/rtl/mxu_csr.v
index ff46f9a..737a09b 100644
--- a/rtl/mxu_csr.v
+++ b/rtl/mxu_csr.v
@@ -42,6 +42,8 @@ module mxu_csr #(
   input  wire        core_in_reset,
   input  wire        done_event,
   input  wire        tlast_error_event,
+  output reg         drain_stall_ack,
+  input  wire        drain_stall_event,
   input  wire [15:0] tiles_done
 );
 
@@ -54,7 +56,7 @@ module mxu_csr #(
   localparam [5:0] WORD_IRQ_ENABLE = 6'd6;
   localparam [5:0] WORD_TILES_DONE = 6'd7;
 
-  localparam [31:0] ID_VALUE = 32'h4D58_0100 | COLS;
+  localparam [31:0] ID_VALUE = 32'h4D58_0200 | COLS;
 
   localparam [1:0] RESP_OKAY   = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
@@ -63,12 +65,13 @@ module mxu_csr #(
   localparam EVENT_ABORTED        = 1;
   localparam EVENT_TLAST_ERROR    = 2;
   localparam EVENT_START_REJECTED = 3;
+  localparam EVENT_DRAIN_STALL    = 4;
 
   reg        reg_six_pass;
   reg [7:0]  reg_chunks_m1;
   reg [15:0] reg_tiles_m1;
-  reg [3:0]  events;
-  reg [3:0]  irq_enable;
+  reg [4:0]  events;
+  reg [4:0]  irq_enable;
   reg        core_busy_seen;
 
   // ---------------------------------------------------------------------------
@@ -128,14 +131,14 @@ module mxu_csr #(
       reg_six_pass  <= 1'b0;
       reg_chunks_m1 <= 8'd0;
       reg_tiles_m1  <= 16'd0;
-      irq_enable    <= 4'd0;
+      irq_enable    <= 5'd0;
     end else begin
       reg_six_pass  <= six_pass_next;
       reg_chunks_m1 <= chunks_m1_next;
       reg_tiles_m1  <= tiles_m1_next;
 
       if (write_irq_enable & s_axil_wstrb[0])
-        irq_enable <= s_axil_wdata[3:0];
+        irq_enable <= s_axil_wdata[4:0];
     end
   end
 
@@ -182,27 +185,31 @@ module mxu_csr #(
   wire done_seen        = done_event & ~done_ack;
   wire tlast_error_seen = tlast_error_event & ~tlast_error_ack;
   wire abort_seen       = core_in_reset & (core_busy | core_busy_seen | start_request);
+  wire drain_stall_seen = drain_stall_event & ~drain_stall_ack;
 
-  wire [3:0] events_set;
-  wire [3:0] events_clear = (write_events & s_axil_wstrb[0]) ? s_axil_wdata[3:0] : 4'd0;
+  wire [4:0] events_set;
+  wire [4:0] events_clear = (write_events & s_axil_wstrb[0]) ? s_axil_wdata[4:0] : 5'd0;
 
   assign events_set[EVENT_DONE]           = done_seen;
   assign events_set[EVENT_ABORTED]        = abort_seen;
   assign events_set[EVENT_TLAST_ERROR]    = tlast_error_seen;
   assign events_set[EVENT_START_REJECTED] = start_reject;
+  assign events_set[EVENT_DRAIN_STALL]    = drain_stall_seen;
 
   // A new event wins over a clear in the same cycle.
   always @(posedge clk) begin
     if (rst) begin
-      events          <= 4'd0;
+      events          <= 5'd0;
       done_ack        <= 1'b0;
       tlast_error_ack <= 1'b0;
+      drain_stall_ack <= 1'b0;
       core_busy_seen  <= 1'b0;
       irq             <= 1'b0;
     end else begin
       events          <= (events & ~events_clear) | events_set;
       done_ack        <= done_event;
       tlast_error_ack <= tlast_error_event;
+      drain_stall_ack <= drain_stall_event;
       core_busy_seen  <= core_busy;
       irq             <= |(events & irq_enable);
     end
@@ -231,8 +238,8 @@ module mxu_csr #(
       WORD_CHUNKS:     read_value = {24'd0, reg_chunks_m1};
       WORD_TILES:      read_value = {16'd0, reg_tiles_m1};
       WORD_STATUS:     read_value = {29'd0, core_draining, core_in_reset, busy};
-      WORD_EVENTS:     read_value = {28'd0, events};
-      WORD_IRQ_ENABLE: read_value = {28'd0, irq_enable};
+      WORD_EVENTS:     read_value = {27'd0, events};
+      WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable};
       WORD_TILES_DONE: read_value = {16'd0, tiles_done};
       default:         read_mapped = 1'b0;
     endcase
diff --git a/rtl/mxu_drain.v b/rtl/mxu_drain.v
index 33d649a..38aaf85 100644
--- a/rtl/mxu_drain.v
+++ b/rtl/mxu_drain.v
@@ -23,7 +23,11 @@ module mxu_drain (
     output reg  [63:0]  m_axis_tdata,
     output reg          m_axis_tvalid,
     output reg          m_axis_tlast,
-    input  wire         m_axis_tready
+    input  wire         m_axis_tready,
+
+    // Drain stall event, held until the control side acknowledges it
+    output reg          stall_event,
+    input  wire         stall_ack
 );
 
     // -------------------------------------------------------------------------
@@ -205,4 +209,51 @@ module mxu_drain (
         end
     end
 
+    // -------------------------------------------------------------------------
+    // Stall watch
+    // -------------------------------------------------------------------------
+
+    // A stall cycle offers a beat that is not taken. The count holds the
+    // number of stall cycles in a row and stops at STALL_CYCLES, so one stall
+    // raises the event once however long it lasts. Any cycle without a beat
+    // offered, or with a beat accepted, starts the count again.
+    localparam [12:0] STALL_CYCLES = 13'd4096;
+
+    reg [12:0] stall_count;
+    reg        stall_pending;
+
+    wire stall      = m_axis_tvalid & ~m_axis_tready;
+    wire stall_seen = stall & (stall_count == STALL_CYCLES - 13'd1);
+
+    always @(posedge clk) begin
+        if (rst)
+            stall_count <= 13'd0;
+        else if (~stall)
+            stall_count <= 13'd0;
+        else if (stall_count != STALL_CYCLES)
+            stall_count <= stall_count + 13'd1;
+    end
+
+    // The event is a level held until its acknowledge is seen, and is raised
+    // again only after the acknowledge has fallen, as the sequencer's events
+    // are. A stall seen in the meantime is kept in the pending flag.
+    always @(posedge clk) begin
+        if (rst) begin
+            stall_event   <= 1'b0;
+            stall_pending <= 1'b0;
+        end else begin
+            if (stall_event) begin
+                if (stall_ack)
+                    stall_event <= 1'b0;
+            end else if (stall_pending & ~stall_ack) begin
+                stall_event <= 1'b1;
+            end
+
+            if (stall_seen)
+                stall_pending <= 1'b1;
+            else if (~stall_event & ~stall_ack)
+                stall_pending <= 1'b0;
+        end
+    end
+
 endmodule
