diff --git a/rtl/mxu_csr.v b/rtl/mxu_csr.v
index 737a09b..f36490c 100644
--- a/rtl/mxu_csr.v
+++ b/rtl/mxu_csr.v
@@ -12,7 +12,7 @@ module mxu_csr #(
   input  wire [7:0]  s_axil_awaddr,
   input  wire        s_axil_awvalid,
   output reg         s_axil_awready,
-  // No register field lies above bit 15.
+  // Bits 30:16 hold no register field.
   /* verilator lint_off UNUSEDSIGNAL */
   input  wire [31:0] s_axil_wdata,
   input  wire [3:0]  s_axil_wstrb,
@@ -56,7 +56,7 @@ module mxu_csr #(
   localparam [5:0] WORD_IRQ_ENABLE = 6'd6;
   localparam [5:0] WORD_TILES_DONE = 6'd7;
 
-  localparam [31:0] ID_VALUE = 32'h4D58_0200 | COLS;
+  localparam [31:0] ID_VALUE = 32'h4D58_0300 | COLS;
 
   localparam [1:0] RESP_OKAY   = 2'b00;
   localparam [1:0] RESP_SLVERR = 2'b10;
@@ -72,6 +72,7 @@ module mxu_csr #(
   reg [15:0] reg_tiles_m1;
   reg [4:0]  events;
   reg [4:0]  irq_enable;
+  reg        mask_all;
   reg        core_busy_seen;
 
   // ---------------------------------------------------------------------------
@@ -132,6 +133,7 @@ module mxu_csr #(
       reg_chunks_m1 <= 8'd0;
       reg_tiles_m1  <= 16'd0;
       irq_enable    <= 5'd0;
+      mask_all      <= 1'b0;
     end else begin
       reg_six_pass  <= six_pass_next;
       reg_chunks_m1 <= chunks_m1_next;
@@ -139,6 +141,8 @@ module mxu_csr #(
 
       if (write_irq_enable & s_axil_wstrb[0])
         irq_enable <= s_axil_wdata[4:0];
+      if (write_irq_enable & s_axil_wstrb[3])
+        mask_all <= s_axil_wdata[31];
     end
   end
 
@@ -211,7 +215,7 @@ module mxu_csr #(
       tlast_error_ack <= tlast_error_event;
       drain_stall_ack <= drain_stall_event;
       core_busy_seen  <= core_busy;
-      irq             <= |(events & irq_enable);
+      irq             <= |(events & irq_enable) & ~mask_all;
     end
   end
 
@@ -239,7 +243,7 @@ module mxu_csr #(
       WORD_TILES:      read_value = {16'd0, reg_tiles_m1};
       WORD_STATUS:     read_value = {29'd0, core_draining, core_in_reset, busy};
       WORD_EVENTS:     read_value = {27'd0, events};
-      WORD_IRQ_ENABLE: read_value = {27'd0, irq_enable};
+      WORD_IRQ_ENABLE: read_value = {mask_all, 26'd0, irq_enable};
       WORD_TILES_DONE: read_value = {16'd0, tiles_done};
       default:         read_mapped = 1'b0;
     endcase
