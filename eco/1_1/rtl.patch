Release 1.1 bad-opcode interrupt and clear

--- a/rtl/tme.v
+++ b/rtl/tme.v
@@ -83,6 +83,7 @@
   wire [15:0]    fence_count_async;
   wire [1:0]     busy;
   wire           bad_opcode;
+  wire           bad_opcode_clear;
   wire [255:0]   retire_count;
 
   // sweep side wires
@@ -145,6 +146,7 @@
     .pass_active       (pass_active),
     .clearing          (clearing),
     .bad_opcode        (bad_opcode),
+    .bad_opcode_clear  (bad_opcode_clear),
     .retire_count      (retire_count)
   );
 
@@ -206,6 +208,8 @@
     .pt_base             (pt_base),
     .busy                (busy),
     .bad_opcode          (bad_opcode),
+    .cfg_phase           (cfg_phase),
+    .bad_opcode_clear    (bad_opcode_clear),
     .dispatch_valid      (dispatch_valid),
     .dispatch_queue      (dispatch_queue),
     .dispatch_unmap      (dispatch_unmap),
--- a/rtl/tme_cfg.v
+++ b/rtl/tme_cfg.v
@@ -35,6 +35,7 @@
   input  wire         pass_active,
   input  wire         clearing,
   input  wire         bad_opcode,
+  output wire         bad_opcode_clear,
   input  wire [255:0] retire_count
 );
 
@@ -96,17 +97,23 @@
   end
 
   // write the control register
-  reg [2:0] control;
+  reg [3:0] control;
 
   always @(posedge cfg_clk) begin
     if (!cfg_reset_n)
-      control <= 3'd0;
+      control <= 4'd0;
     else if (write_fire && aw_word == 10'd1 && w_strobe[0])
-      control <= w_data[2:0];
+      control <= w_data[3:0];
   end
 
   assign engine_enable = control[0];
 
+  // decode the bad-opcode clear
+  // The decode is a cfg_clk level that spans two core cycles. The sequencer takes it only
+  // with cfg_phase high, so the clear acts once, at the edge at which cfg_bvalid rises. Its
+  // path to the sequencer is timed as one core cycle, with no exception.
+  assign bad_opcode_clear = cfg_reset_n & write_fire & (aw_word == 10'd2) & w_strobe[0] & w_data[4];
+
   // hold a retire clear for one cfg_clk cycle
   wire [15:0] strobe_mask = {{8{w_strobe[1]}}, {8{w_strobe[0]}}};
 
@@ -169,10 +176,11 @@
     end
   endgenerate
 
-  // raise the interrupt on unacknowledged fences
+  // raise the interrupt on unacknowledged fences and bad opcodes
   always @(posedge cfg_clk)
-    cfg_irq <= cfg_reset_n & ((control[1] & (fence_count_gfx != fence_ack[0])) |
-                              (control[2] & (fence_count_async != fence_ack[1])));
+    cfg_irq <= (cfg_reset_n & ((control[1] & (fence_count_gfx != fence_ack[0])) |
+                               (control[2] & (fence_count_async != fence_ack[1])))) |
+               (cfg_reset_n & control[3] & bad_opcode);
 
   // capture read address
   reg       ar_held;
@@ -198,7 +206,7 @@
       6'd0: begin
         case (ar_word[3:0])
           4'd0: read_value = ID_VALUE;
-          4'd1: read_value = {29'd0, control};
+          4'd1: read_value = {28'd0, control};
           4'd2: read_value = {27'd0, bad_opcode, clearing, pass_active, busy};
           4'd4: read_value = {16'd0, fence_count_gfx};
           4'd5: read_value = {16'd0, fence_count_async};
--- a/rtl/tme_sequencer.v
+++ b/rtl/tme_sequencer.v
@@ -17,6 +17,8 @@
   input  wire [447:0] pt_base,
   output reg  [1:0]   busy,
   output reg          bad_opcode,
+  input  wire         cfg_phase,
+  input  wire         bad_opcode_clear,
 
   // builder
   output wire         dispatch_valid,
@@ -258,6 +260,8 @@
   end
 
   // report status
+  // A bad opcode dispatched in the cycle that ends at the clear's edge wins, so no error
+  // after the write's response is lost.
   always @(posedge clk) begin
     if (!core_rst_n) begin
       busy <= 2'b00;
@@ -266,6 +270,8 @@
       busy <= queue_waiting | fetch_valid | head_valid | ~writes_done | range_of_queue | ranges_pending;
       if ((grant & head_bad) != 2'b00)
         bad_opcode <= 1'b1;
+      else if (cfg_phase && bad_opcode_clear)
+        bad_opcode <= 1'b0;
     end
   end
 
