--- a/rtl/mxu.v
+++ b/rtl/mxu.v
@@ -219,13 +219,16 @@
     wire [31:0] b_wr_middle;
     wire [31:0] b_wr_low;
 
-    // The mid-packet flag survives a core reset and is cleared only by a
-    // control reset, which is why the control reset level is used here.
+    // The mid-packet flag survives a reset of either domain alone, so that
+    // the discard of a cut packet runs on. It is cleared only while both
+    // domains are in reset, which includes power-up.
+    wire packet_flag_clear = ctrl_rst & core_rst;
+
     mxu_load u_load (
         .clk               (group_clk[GROUP_LOAD]),
         .rst               (core_rst),
         .scan_enable       (scan_enable_group[GROUP_LOAD]),
-        .packet_flag_clear (ctrl_rst),
+        .packet_flag_clear (packet_flag_clear),
         .load_allowed      (load_allowed),
         .load_half         (load_half),
         .chunk_start       (chunk_start),
--- a/rtl/mxu_sequencer.v
+++ b/rtl/mxu_sequencer.v
@@ -275,6 +275,11 @@
     // Job phases
     // -------------------------------------------------------------------------
 
+    // DONE is raised at the edge that clears busy. Raised one edge later, it
+    // could be cleared by a core reset before the control side saw either.
+    wire job_end      = (phase == PHASE_FINISH) & ~draining;
+    wire done_request = done_pending | job_end;
+
     always @(posedge clk) begin
         if (job_start) begin
             config_six_pass  <= six_pass;
@@ -348,7 +353,7 @@
                 end
             endcase
 
-            if (done_pending & ~done_event & ~done_ack)
+            if (done_request & ~done_event & ~done_ack)
                 done_pending <= 1'b0;
         end
     end
@@ -387,7 +392,7 @@
         end else if (done_event) begin
             if (done_ack)
                 done_event <= 1'b0;
-        end else if (done_pending & ~done_ack) begin
+        end else if (done_request & ~done_ack) begin
             done_event <= 1'b1;
         end
     end
