// ============================================================================
// gme_reset_tb.sv   Control outputs known after reset, netlist bench
// ============================================================================

`timescale 1ns / 1ps

module gme_reset_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam real CLK_PERIOD_NS = 7.692;
  localparam real TP_PERIOD_NS  = 40.0;
  localparam real TP_OFFSET_NS  = 7.3;

  localparam int  RESET_CYCLES  = 8;
  localparam int  READY_TIMEOUT = 2000;
  localparam int  REPLY_TIMEOUT = 200;
  localparam int  TP_TIMEOUT    = 64;
  localparam int  WATCHDOG_NS   = 100000;

  localparam logic [1:0]  KIND_CONFIG = 2'd2;
  localparam logic [1:0]  KIND_STATUS = 2'd2;
  localparam logic [7:0]  REG_ID      = 8'h00;
  localparam logic [7:0]  REG_SCRATCH = 8'hF0;
  localparam logic [31:0] ID_VALUE    = 32'h474D_4501;
  localparam logic [15:0] READ_TAG    = 16'h5A3C;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk    = 1'b0;
  logic tp_clk = 1'b0;

  initial begin
    #1;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    #(TP_OFFSET_NS);
    forever #(TP_PERIOD_NS / 2.0) tp_clk = ~tp_clk;
  end

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        rst_n     = 1'b0;
  logic        tp_rst_n  = 1'b0;
  logic        bist_mode = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  logic        n_valid   = 1'b0;
  logic [63:0] n_data    = '0;
  logic [1:0]  n_kind    = '0;
  logic        n_ready;

  logic        s_valid;
  logic [63:0] s_data;
  logic [1:0]  s_kind;
  logic        s_last;
  logic        s_ready   = 1'b1;

  logic        tp_req    = 1'b0;
  logic        tp_we     = 1'b0;
  logic [7:0]  tp_addr   = '0;
  logic [31:0] tp_wdata  = '0;
  logic        tp_ack;
  logic [31:0] tp_rdata;
  logic        tp_err;

  gme dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tp_clk    (tp_clk),
    .tp_rst_n  (tp_rst_n),
    .bist_mode (bist_mode),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .n_valid   (n_valid),
    .n_data    (n_data),
    .n_kind    (n_kind),
    .n_ready   (n_ready),
    .s_valid   (s_valid),
    .s_data    (s_data),
    .s_kind    (s_kind),
    .s_last    (s_last),
    .s_ready   (s_ready),
    .tp_req    (tp_req),
    .tp_we     (tp_we),
    .tp_addr   (tp_addr),
    .tp_wdata  (tp_wdata),
    .tp_ack    (tp_ack),
    .tp_rdata  (tp_rdata),
    .tp_err    (tp_err)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $error("%s", message);
  endfunction

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------

  // Checking starts once both resets have been asserted for a few cycles and
  // goes on to the end, on both clocks' falling edges.
  bit checking = 1'b0;
  int unknown_reports = 0;

  task automatic check_known(input string name, input logic [15:0] value);
    if ($isunknown(value)) begin
      unknown_reports++;
      if (unknown_reports <= 20) begin
        fail($sformatf("%s is %b at %0.1f ns", name, value, $realtime));
      end
    end
  endtask

  always @(negedge clk or negedge tp_clk) begin
    if (checking) begin
      check_known("n_ready", 16'(n_ready));
      check_known("s_valid", 16'(s_valid));
      check_known("s_kind", 16'(s_kind));
      check_known("s_last", 16'(s_last));
      check_known("tp_ack", 16'(tp_ack));
      check_known("tp_err", 16'(tp_err));
      check_known("scan_out", scan_out);
    end
  end

  // --------------------------------------------------------------------------
  // Accesses after reset
  // --------------------------------------------------------------------------

  task automatic wait_ready();
    int cycles;

    cycles = 0;
    while (n_ready !== 1'b1 && cycles < READY_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (n_ready !== 1'b1) begin
      fail($sformatf("n_ready not high within %0d cycles of reset", READY_TIMEOUT));
    end else begin
      $display("n_ready high %0d cycles after reset", cycles);
    end
  endtask

  task automatic stream_read_id();
    int cycles;

    @(negedge clk);
    n_valid = 1'b1;
    n_kind  = KIND_CONFIG;
    n_data  = {1'b0, 7'd0, REG_ID, READ_TAG, 32'd0};
    @(posedge clk);
    cycles = 0;
    while (n_ready !== 1'b1 && cycles < REPLY_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (n_ready !== 1'b1) begin
      fail("read of ID not accepted");
    end
    @(negedge clk);
    n_valid = 1'b0;
    n_data  = '0;
    n_kind  = '0;

    cycles = 0;
    while (s_valid !== 1'b1 && cycles < REPLY_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (s_valid !== 1'b1) begin
      fail("no status reply to a read of ID");
    end else if (s_kind !== KIND_STATUS || s_last !== 1'b1 ||
                 s_data !== {8'd0, REG_ID, READ_TAG, ID_VALUE}) begin
      fail($sformatf("status reply kind %b last %b data %h", s_kind, s_last, s_data));
    end
    @(posedge clk);
  endtask

  task automatic test_port_read(input logic [7:0] address, input logic [31:0] expected);
    int cycles;

    @(negedge tp_clk);
    tp_req  = 1'b1;
    tp_we   = 1'b0;
    tp_addr = address;
    cycles  = 0;
    while (tp_ack !== 1'b1 && cycles < TP_TIMEOUT) begin
      @(negedge tp_clk);
      cycles++;
    end
    if (tp_ack !== 1'b1) begin
      fail($sformatf("no tp_ack for a read of %h", address));
    end else if (tp_err !== 1'b0 || tp_rdata !== expected) begin
      fail($sformatf("read of %h: tp_err %b tp_rdata %h", address, tp_err, tp_rdata));
    end
    tp_req = 1'b0;
    cycles = 0;
    while (tp_ack !== 1'b0 && cycles < TP_TIMEOUT) begin
      @(negedge tp_clk);
      cycles++;
    end
    if (tp_ack !== 1'b0) begin
      fail($sformatf("tp_ack stays high after a read of %h", address));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no end within %0d ns", WATCHDOG_NS));
    $display("RESET X FAIL (%0d unknown samples)", unknown_reports);
    $finish;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge tp_clk);
    checking = 1'b1;

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge tp_clk);
    tp_rst_n = 1'b1;

    wait_ready();
    stream_read_id();
    test_port_read(REG_SCRATCH, 32'd0);
    test_port_read(REG_ID, ID_VALUE);
    repeat (RESET_CYCLES) @(posedge clk);

    if (errors == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL (%0d unknown samples)", unknown_reports);
    end
    $finish;
  end

endmodule
