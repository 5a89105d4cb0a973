--- a/tb/gme_tb.sv
+++ b/tb/gme_tb.sv
@@ -47,7 +47,8 @@
   localparam logic [7:0] REG_TP_SCRATCH = 8'hF0;
   localparam logic [7:0] REG_TP_STATUS  = 8'hF1;
 
-  localparam logic [31:0] ID_VALUE      = 32'h474D_4501;
+  // Revision 2 in the low byte, from release 1.4
+  localparam logic [31:0] ID_VALUE      = 32'h474D_4502;
   localparam logic [31:0] LAMBDA_RESET  = 32'd32;
 
   // Unknown addresses on both sides of the known ranges
@@ -61,7 +62,7 @@
   localparam int PARAM_WORDS  = 1024;
   localparam int PACKETS      = PARAM_WORDS / PARAM_BEATS;
   localparam int LABEL_WORDS  = 16384;
-  localparam int STATUS_WORDS = 1024;
+  localparam int STATUS_WORDS = 32768;
 
   // Time limits, in cycles of the clock concerned
   localparam int  NORTH_TIMEOUT   = 100000;
@@ -69,6 +70,10 @@
   localparam int  TP_TIMEOUT      = 64;
   localparam int  TP_RESET_WINDOW = 3;
 
+  // Frame latency at four lanes, from the last vector beat to the last
+  // parameter beat
+  localparam int  LATENCY_LIMIT   = 20000;
+
   // The test port answers with tp_err until it has seen the core reset flag
   // clear through its synchronizer, a few tp_clk cycles after rst_n rises.
   // Accesses that must succeed wait this long after a core reset.
@@ -93,9 +98,15 @@
   localparam int HOLD_CYCLES  = 6000;
 
   // STATUS bits
-  localparam int STATUS_OPEN   = 0;
-  localparam int STATUS_PARAMS = 2;
-  localparam int STATUS_LABELS = 3;
+  localparam int STATUS_OPEN      = 0;
+  localparam int STATUS_PARAMS    = 2;
+  localparam int STATUS_LABELS    = 3;
+  localparam int STATUS_ABANDONED = 5;
+  localparam int STATUS_STRAY     = 6;
+  localparam int STATUS_DROPPED   = 7;
+
+  // STATUS bits 4:0 of a stream read depend on timing
+  localparam logic [63:0] STATUS_REPLY_CARE = ~64'h1F;
 
   // --------------------------------------------------------------------------
   // Run selection
@@ -227,6 +238,7 @@
   logic [63:0] param_words  [PARAM_WORDS];
   logic [63:0] label_words  [LABEL_WORDS];
   logic [63:0] status_words [STATUS_WORDS];
+  logic [63:0] status_care  [STATUS_WORDS];
   logic [31:0] error_limits [PACKETS];
   logic [31:0] case_sizes   [4];
 
@@ -267,6 +279,9 @@
     if (status_size > 0) begin
       $readmemh({folder, "status.hex"}, status_words);
     end
+    for (int i = 0; i < STATUS_WORDS; i++) begin
+      status_care[i] = '1;
+    end
     $display("case %s: %0d north, %0d parameter, %0d label, %0d status beats",
              name, north_size, param_size, label_size, status_size);
   endtask
@@ -438,7 +453,7 @@
       end
       KIND_CONFIG: begin
         if (data[63] && !is_core_writable(data[55:48])) begin
-          dropped_writes++;
+          dropped_writes = (dropped_writes < COUNTER_MAX) ? dropped_writes + 1 : COUNTER_MAX;
         end
       end
       default: begin
@@ -683,9 +698,9 @@
   function automatic void take_status_beat();
     if (status_index >= status_size) begin
       fail($sformatf("status beat %0d is beyond the %0d expected", status_index, status_size));
-    end else if (s_data !== status_words[status_index]) begin
-      fail($sformatf("status beat %0d: got %016h, expected %016h",
-                     status_index, s_data, status_words[status_index]));
+    end else if ((s_data & status_care[status_index]) !== (status_words[status_index] & status_care[status_index])) begin
+      fail($sformatf("status beat %0d: got %016h, expected %016h under mask %016h",
+                     status_index, s_data, status_words[status_index], status_care[status_index]));
     end
     if (s_last !== 1'b1) begin
       fail($sformatf("status beat %0d without s_last", status_index));
@@ -929,12 +944,23 @@
   // Common checks
   // --------------------------------------------------------------------------
 
+  // STATUS bits 7:5, one for each error counter that is not zero
+  function automatic logic [31:0] error_flags();
+    logic [31:0] flags;
+
+    flags = '0;
+    flags[STATUS_ABANDONED] = abandoned_frames != 0;
+    flags[STATUS_STRAY]     = stray_beats != 0;
+    flags[STATUS_DROPPED]   = dropped_writes != 0;
+    return flags;
+  endfunction
+
   // Counters and flags of the core against the accepted beats
   task automatic check_counters();
     tp_read_check(REG_FRAMES, frames_sent);
     tp_read_check(REG_ERR_FRAME, {stray_beats[15:0], abandoned_frames[15:0]});
     tp_read_check(REG_ERR_CONFIG, dropped_writes);
-    tp_read_check(REG_STATUS, frame_open << STATUS_OPEN);
+    tp_read_check(REG_STATUS, error_flags() | (32'(frame_open) << STATUS_OPEN));
   endtask
 
   task automatic run_case(input string name);
@@ -962,6 +988,87 @@
     run_case("workload");
   endtask
 
+  // A frame, then 24,000 reads of ID back to back from the edge after its
+  // last beat, with s_ready high. A reply then waits at every south packet
+  // boundary, and the parameter packet must still end within the latency
+  // limit and the label packet before the reads end. The reads must be
+  // taken one an edge at least until the edge that loads the parameter
+  // header, or the run would prove nothing, so the run fails otherwise.
+  task automatic run_reads_behind();
+    int     first_read;
+    int     taken;
+    longint last_edge;
+    longint stall_edge;
+    int     stall_read;
+    longint reads_end_edge;
+    int     labels_at_end;
+    bit     streaming;
+
+    limit_cycles = 80000;
+    load_case("reads_behind");
+    param_index  = 0;
+    label_index  = 0;
+    status_index = 0;
+    reset_both();
+
+    // Sampled at rising edges, where north_sent and label_index count the
+    // beats taken up to and including that edge
+    first_read     = frame_end(0);
+    last_edge      = 0;
+    stall_edge     = 0;
+    stall_read     = 0;
+    reads_end_edge = 0;
+    labels_at_end  = 0;
+    streaming      = 1'b1;
+    fork
+      begin
+        send_north(0, north_size, 1'b0);
+        streaming = 1'b0;
+      end
+      while (streaming && reads_end_edge == 0) begin
+        @(posedge clk);
+        taken = north_sent - first_read;
+        if (last_edge == 0 && frames_completed > 0) begin
+          last_edge = cycle + 1;
+        end else if (last_edge > 0) begin
+          if (stall_edge == 0 && taken < cycle + 1 - last_edge) begin
+            stall_edge = cycle + 1;
+            stall_read = taken;
+          end
+          if (taken == north_size - first_read) begin
+            reads_end_edge = cycle + 1;
+            labels_at_end  = label_index;
+          end
+        end
+      end
+    join
+    wait_outputs();
+    check_counters();
+
+    $display("reads behind: last vector beat at edge %0d, parameter header loaded at edge %0d, reads ended at edge %0d",
+             last_edge, last_header_edge, reads_end_edge);
+    if (stall_edge > 0) begin
+      $display("reads behind: read %0d of %0d first held at edge %0d", stall_read, north_size - first_read, stall_edge);
+    end
+    if (last_edge == 0 || reads_end_edge == 0) begin
+      fail("the frame and its reads were not all taken");
+    end
+    if (stall_edge > 0 && (last_header_edge == 0 || stall_edge <= last_header_edge)) begin
+      fail($sformatf("read %0d behind the frame was held at edge %0d, before the parameter header loaded at edge %0d",
+                     stall_read, stall_edge, last_header_edge));
+    end
+    if (latency_max < 0) begin
+      fail("no frame latency measured");
+    end else if (latency_max > LATENCY_LIMIT) begin
+      fail($sformatf("frame latency %0d cycles with reads behind the frame, limit %0d",
+                     latency_max, LATENCY_LIMIT));
+    end
+    if (labels_at_end < LABEL_BEATS) begin
+      fail($sformatf("the reads ended at edge %0d with %0d of %0d label beats taken",
+                     reads_end_edge, labels_at_end, LABEL_BEATS));
+    end
+  endtask
+
   // The power window opens 1,000 cycles after the last vector beat, past the
   // seed, and closes at the first parameter beat.
   task automatic run_virus();
@@ -984,6 +1091,142 @@
   task automatic run_frame_errors();
     limit_cycles = 120000;
     run_case("frame_errors");
+    check_error_flags();
+  endtask
+
+  // Test-port read of STATUS with no error flag. The first one, raised in
+  // the first tp_clk cycle after a core reset, may end with tp_err while
+  // the test port still sees the reset.
+  task automatic read_status_after_core_reset();
+    logic [31:0] rdata;
+    logic        error;
+
+    tp_req   <= 1'b1;
+    tp_we    <= 1'b0;
+    tp_addr  <= REG_STATUS;
+    tp_wdata <= '0;
+    tp_wait_ack(rdata, error);
+    tp_release();
+    if (error === 1'b0 && (rdata & ~32'h1F) !== 32'h0) begin
+      fail($sformatf("read of STATUS in the first cycle after the core reset gave %08h", rdata));
+    end
+    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
+    tp_access(1'b0, REG_STATUS, 32'h0, rdata, error);
+    if (error !== 1'b0 || (rdata & ~32'h1F) !== 32'h0) begin
+      fail($sformatf("read of STATUS after the core reset gave %08h, tp_err %b", rdata, error));
+    end
+  endtask
+
+  // STATUS error flags after the frame_errors case. A core reset during a
+  // frame's input clears all three, and a stream read and a test-port read
+  // of STATUS are offered in the first cycle after it. Each flag must then
+  // be set in the stream read right behind its counter's first count, and
+  // clear in the one before it. The test port reads each step's flags with
+  // the counters, and last reads STATUS beside a run of stream reads of it.
+  task automatic check_error_flags();
+    localparam int BURST_READS = 256;
+
+    int          first;
+    int          frame;
+    int          sent;
+    int          polls;
+    bit          streaming;
+    logic [31:0] rdata;
+    logic        error;
+
+    if (error_flags() != 32'hE0) begin
+      fail($sformatf("frame_errors leaves the error flags %08h, expected 000000e0", error_flags()));
+    end
+    first = north_size;
+    add_status_read(16'hF000, 32'hE0);
+    send_north(first, north_size, 1'b0);
+    wait_outputs();
+
+    // Core reset during a frame's input
+    frame = next_of_kind(next_of_kind(0, KIND_FIRST) + 1, KIND_FIRST);
+    sent  = north_sent;
+    fork
+      send_north(frame, frame + 1200, 1'b0);
+      begin
+        wait (north_sent >= sent + 800);
+        @(negedge clk);
+        #1;
+        north_stop = 1'b1;
+        rst_n      = 1'b0;
+      end
+    join
+    north_stop = 1'b0;
+    repeat (5) @(negedge clk);
+
+    // Stream and test port in the first cycle after the reset
+    first = north_size;
+    add_status_read(16'hF001, 32'h00);
+    add_read(REG_ERR_FRAME, 16'hF002, 1'b1, 32'h0);
+    add_read(REG_ERR_CONFIG, 16'hF003, 1'b1, 32'h0);
+    @(negedge tp_clk);
+    rst_n = 1'b1;
+    fork
+      send_north(first, north_size, 1'b1);
+      read_status_after_core_reset();
+    join
+    wait_outputs();
+    check_counters();
+
+    // Stray beat
+    first = north_size;
+    add_beat(KIND_VECTORS, north_words[frame][63:0]);
+    add_status_read(16'hF004, 32'h40);
+    add_read(REG_ERR_FRAME, 16'hF005, 1'b1, 32'h0001_0000);
+    send_north(first, north_size, 1'b0);
+    wait_outputs();
+    check_counters();
+
+    // Abandoned frame
+    first = north_size;
+    add_beat(KIND_FIRST, north_words[frame][63:0]);
+    add_beat(KIND_VECTORS, north_words[frame + 1][63:0]);
+    add_beat(KIND_VECTORS, north_words[frame + 2][63:0]);
+    add_status_read(16'hF006, 32'h40);
+    add_beat(KIND_FIRST, north_words[frame][63:0]);
+    add_status_read(16'hF007, 32'h60);
+    add_read(REG_ERR_FRAME, 16'hF008, 1'b1, 32'h0001_0001);
+    send_north(first, north_size, 1'b0);
+    wait_outputs();
+    check_counters();
+
+    // Dropped configuration write
+    first = north_size;
+    add_write(REG_ID, 16'hF009, 32'hFFFF_FFFF);
+    add_status_read(16'hF00A, 32'hE0);
+    add_read(REG_ERR_CONFIG, 16'hF00B, 1'b1, 32'h1);
+    send_north(first, north_size, 1'b0);
+    wait_outputs();
+    check_counters();
+
+    // Test-port reads of STATUS among stream reads of it in every cycle
+    first = north_size;
+    for (int i = 0; i < BURST_READS; i++) begin
+      add_status_read(16'hF100 + 16'(i), 32'hE0);
+    end
+    streaming = 1'b1;
+    polls     = 0;
+    fork
+      begin
+        send_north(first, north_size, 1'b0);
+        streaming = 1'b0;
+      end
+      while (streaming) begin
+        tp_access(1'b0, REG_STATUS, 32'h0, rdata, error);
+        polls++;
+        if (error !== 1'b0 || (rdata & ~32'h1F) !== 32'hE0) begin
+          fail($sformatf("test-port read of STATUS beside stream reads gave %08h, tp_err %b",
+                         rdata, error));
+        end
+      end
+    join
+    wait_outputs();
+    $display("error flags: %0d test-port reads of STATUS beside %0d stream reads", polls, BURST_READS);
+    check_counters();
   endtask
 
   // ERR_FRAME in parameter headers. Frame 0 follows abandoned frames and
@@ -1000,7 +1243,7 @@
     logic        error;
     longint      stray_edge;
 
-    limit_cycles = 150000;
+    limit_cycles = 250000;
     load_case("err_header");
     param_index  = 0;
     label_index  = 0;
@@ -1076,6 +1319,38 @@
     send_north(held_read + 1, north_size, 1'b0);
     wait_outputs();
     check_counters();
+    saturate_dropped_writes();
+  endtask
+
+  // ERR_CONFIG counted to 65,535 and held there. STATUS bit 7 is clear in
+  // the stream read before the first dropped write and set from the one
+  // behind it on, and bit 6 stays set with the stray half saturated.
+  task automatic saturate_dropped_writes();
+    int          first;
+    logic [31:0] flags;
+
+    flags = error_flags();
+    if (flags != 32'h60 || stray_beats != COUNTER_MAX) begin
+      fail($sformatf("err_header leaves the error flags %08h with %0d stray beats, expected 00000060 and %0d",
+                     flags, stray_beats, COUNTER_MAX));
+    end
+    first = north_size;
+    add_status_read(16'hD000, flags);
+    add_write(REG_STATUS, 16'hD001, 32'hFFFF_FFFF);
+    add_status_read(16'hD002, flags | 32'h80);
+    add_read(REG_ERR_CONFIG, 16'hD003, 1'b1, 32'd1);
+    for (int i = 1; i < COUNTER_MAX; i++) begin
+      add_write(REG_FRAMES, 16'hD004, 32'hFFFF_FFFF);
+    end
+    add_status_read(16'hD005, flags | 32'h80);
+    add_read(REG_ERR_CONFIG, 16'hD006, 1'b1, COUNTER_MAX);
+    add_write(REG_ERR_CONFIG, 16'hD007, 32'h0);
+    add_status_read(16'hD008, flags | 32'h80);
+    add_read(REG_ERR_CONFIG, 16'hD009, 1'b1, COUNTER_MAX);
+    add_read(REG_ERR_FRAME, 16'hD00A, 1'b1, {stray_beats[15:0], abandoned_frames[15:0]});
+    send_north(first, north_size, 1'b0);
+    wait_outputs();
+    check_counters();
   endtask
 
   // Both halves saturated at the ports, about 34 million cycles, so this
@@ -1445,17 +1720,35 @@
   endtask
 
   // Adds a configuration read to the case's north beats, and its reply to
-  // the expected status beats when one must be sent
+  // the expected status beats when one must be sent. The reply is compared
+  // in the bits that care sets.
   task automatic add_read(input logic [7:0] address, input logic [15:0] tag,
-                          input bit answered, input logic [31:0] data);
+                          input bit answered, input logic [31:0] data,
+                          input logic [63:0] care = '1);
     north_words[north_size] = {2'b00, KIND_CONFIG, 1'b0, 7'd0, address, tag, 32'd0};
     north_size++;
     if (answered) begin
       status_words[status_size] = {8'd0, address, tag, data};
+      status_care[status_size]  = care;
       status_size++;
     end
   endtask
 
+  task automatic add_beat(input logic [1:0] kind, input logic [63:0] data);
+    north_words[north_size] = {2'b00, kind, data};
+    north_size++;
+  endtask
+
+  task automatic add_write(input logic [7:0] address, input logic [15:0] tag,
+                           input logic [31:0] data);
+    add_beat(KIND_CONFIG, {1'b1, 7'd0, address, tag, data});
+  endtask
+
+  // Stream read of STATUS, whose bits 7:5 must equal flags
+  task automatic add_status_read(input logic [15:0] tag, input logic [31:0] flags);
+    add_read(REG_STATUS, tag, 1'b1, flags, STATUS_REPLY_CARE);
+  endtask
+
   // Replies that wait behind a held s_ready when the core reset comes are
   // never sent, and reads offered from the first cycle after it are answered
   task automatic lost_replies_reset();
@@ -1683,6 +1976,7 @@
     case (test_name)
       "smoke":          run_smoke();
       "workload":       run_workload();
+      "reads_behind":   run_reads_behind();
       "virus":          run_virus();
       "config":         run_config();
       "stalls":         run_stalls();
