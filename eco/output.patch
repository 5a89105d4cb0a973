--- a/rtl/gme_output.sv
+++ b/rtl/gme_output.sv
@@ -62,8 +62,10 @@
   logic [31:0] label_frame;
 
   logic        older_buffer;
+  logic        packet_waiting;
 
-  assign older_buffer = param_todo ? !param_buffer : label_todo[1] && !label_todo[0];
+  assign older_buffer   = param_todo ? !param_buffer : label_todo[1] && !label_todo[0];
+  assign packet_waiting = param_todo || (label_todo != 2'b00);
 
   // --------------------------------------------------------------------------
   // Reply queue
@@ -75,6 +77,7 @@
   logic [2:0]                 reply_count;
   logic                       reply_pop;
   logic [2:0]                 reply_count_next;
+  logic                       reply_turn;
 
   assign reply_count_next = reply_count + {2'd0, rep_valid} - {2'd0, reply_pop};
 
@@ -209,7 +212,9 @@
 
   assign param_index = packet_active ? beat[3:0] : 4'd0;
 
-  // A waiting reply goes first at a packet boundary, then packets in frame order
+  // At a packet boundary a waiting reply goes first unless the boundary before
+  // went to a reply and a packet is waiting. Replies and packets then take
+  // turns, so that reads back to back cannot hold a frame's packets.
   always_comb begin
     next_valid   = 1'b0;
     next_data    = '0;
@@ -231,7 +236,7 @@
       next_kind  = S_KIND_LABELS;
       next_last  = (beat == LABEL_LAST_BEAT);
       label_pop  = advance && next_valid;
-    end else if (reply_count != 3'd0) begin
+    end else if ((reply_count != 3'd0) && !(reply_turn && packet_waiting)) begin
       next_valid = 1'b1;
       next_data  = {{(64-REPLY_BITS){1'b0}}, reply_entry[reply_read]};
       next_kind  = S_KIND_STATUS;
@@ -267,6 +272,7 @@
       label_busy    <= '0;
       packet_active <= 1'b0;
       packet_labels <= 1'b0;
+      reply_turn    <= 1'b0;
       packet_buffer <= 1'b0;
       beat          <= '0;
       frame_sent    <= 1'b0;
@@ -284,6 +290,12 @@
         end
       end
 
+      if (reply_pop) begin
+        reply_turn <= 1'b1;
+      end else if (start_param || start_labels) begin
+        reply_turn <= 1'b0;
+      end
+
       if (start_param) begin
         param_todo    <= 1'b0;
         packet_active <= 1'b1;
