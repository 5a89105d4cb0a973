--- a/tb/gme_reset_tb.sv
+++ b/tb/gme_reset_tb.sv
@@ -23,8 +23,9 @@
   localparam logic [1:0]  KIND_CONFIG = 2'd2;
   localparam logic [1:0]  KIND_STATUS = 2'd2;
   localparam logic [7:0]  REG_ID      = 8'h00;
+  localparam logic [7:0]  REG_STATUS  = 8'h01;
   localparam logic [7:0]  REG_SCRATCH = 8'hF0;
-  localparam logic [31:0] ID_VALUE    = 32'h474D_4501;
+  localparam logic [31:0] ID_VALUE    = 32'h474D_4502;
   localparam logic [15:0] READ_TAG    = 16'h5A3C;
 
   // --------------------------------------------------------------------------
@@ -163,13 +164,13 @@
     end
   endtask
 
-  task automatic stream_read_id();
+  task automatic stream_read(input logic [7:0] address, input logic [31:0] expected);
     int cycles;
 
     @(negedge clk);
     n_valid = 1'b1;
     n_kind  = KIND_CONFIG;
-    n_data  = {1'b0, 7'd0, REG_ID, READ_TAG, 32'd0};
+    n_data  = {1'b0, 7'd0, address, READ_TAG, 32'd0};
     @(posedge clk);
     cycles = 0;
     while (n_ready !== 1'b1 && cycles < REPLY_TIMEOUT) begin
@@ -177,7 +178,7 @@
       cycles++;
     end
     if (n_ready !== 1'b1) begin
-      fail("read of ID not accepted");
+      fail($sformatf("read of %h not accepted", address));
     end
     @(negedge clk);
     n_valid = 1'b0;
@@ -190,9 +191,9 @@
       cycles++;
     end
     if (s_valid !== 1'b1) begin
-      fail("no status reply to a read of ID");
+      fail($sformatf("no status reply to a read of %h", address));
     end else if (s_kind !== KIND_STATUS || s_last !== 1'b1 ||
-                 s_data !== {8'd0, REG_ID, READ_TAG, ID_VALUE}) begin
+                 s_data !== {8'd0, address, READ_TAG, expected}) begin
       fail($sformatf("status reply kind %b last %b data %h", s_kind, s_last, s_data));
     end
     @(posedge clk);
@@ -247,10 +248,14 @@
     @(negedge tp_clk);
     tp_rst_n = 1'b1;
 
+    // STATUS is zero once the histogram clear is over, and its error flags,
+    // bits 7:5, are known by both read paths
     wait_ready();
-    stream_read_id();
+    stream_read(REG_ID, ID_VALUE);
+    stream_read(REG_STATUS, 32'd0);
     test_port_read(REG_SCRATCH, 32'd0);
     test_port_read(REG_ID, ID_VALUE);
+    test_port_read(REG_STATUS, 32'd0);
     repeat (RESET_CYCLES) @(posedge clk);
 
     if (errors == 0) begin
