--- a/rtl/gme_regs.sv
+++ b/rtl/gme_regs.sv
@@ -71,7 +71,7 @@
   localparam logic [7:0]  ADDR_BIST_STATE = 8'h32;
 
   localparam int          MODEL_WORDS     = LAYERS * 6;
-  localparam logic [31:0] BLOCK_ID        = 32'h474D_4501;
+  localparam logic [31:0] BLOCK_ID        = 32'h474D_4502;
 
   // Known and writable addresses below 0x40, one bit an address
   localparam logic [63:0] KNOWN_MAP       = 64'h0007_00FF_FFFF_1FFF;
@@ -104,6 +104,9 @@
   logic [15:0]                           abandoned_frames;
   logic [15:0]                           stray_beats;
   logic [15:0]                           dropped_writes;
+  logic                                  abandoned_seen;
+  logic                                  stray_seen;
+  logic                                  dropped_seen;
 
   logic [63:0][31:0]                     image;
 
@@ -114,7 +117,7 @@
   always_comb begin
     image = '0;
     image[ADDR_ID[5:0]]         = BLOCK_ID;
-    image[ADDR_STATUS[5:0]]     = {27'd0, status_flags};
+    image[ADDR_STATUS[5:0]]     = {24'd0, dropped_seen, stray_seen, abandoned_seen, status_flags};
     image[ADDR_LAMBDA[5:0]]     = {20'd0, lambda};
     image[ADDR_K_R[5:0]]        = {24'd0, k_r};
     image[ADDR_T_MIN[5:0]]      = {20'd0, t_min};
@@ -310,6 +313,27 @@
       end
     end
   end
+
+  // Error flags of STATUS, each set with a count of its counter, so each
+  // reads 1 exactly while its counter is not zero. The dropped-write flag
+  // takes the counter's own enable, which release 1.4's spare gates tap.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      abandoned_seen <= 1'b0;
+      stray_seen     <= 1'b0;
+      dropped_seen   <= 1'b0;
+    end else begin
+      if (frame_abandoned) begin
+        abandoned_seen <= 1'b1;
+      end
+      if (stray_beat) begin
+        stray_seen <= 1'b1;
+      end
+      if (cfg_drop && (dropped_writes != 16'hFFFF)) begin
+        dropped_seen <= 1'b1;
+      end
+    end
+  end
 
   // --------------------------------------------------------------------------
   // Working set
