// ============================================================================
// scan_shift_tb.sv   Shift a pattern through every scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 20.0;
  localparam int CYCLES = 3200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tp_rst_n = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        n_ready;
  logic        s_valid;
  logic [63:0] s_data;
  logic [1:0]  s_kind;
  logic        s_last;
  logic        tp_ack;
  logic [31:0] tp_rdata;
  logic        tp_err;

  gme dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tp_clk    (1'b0),
    .tp_rst_n  (tp_rst_n),
    .bist_mode (1'b0),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .n_valid   (1'b0),
    .n_data    ('0),
    .n_kind    ('0),
    .n_ready   (n_ready),
    .s_valid   (s_valid),
    .s_data    (s_data),
    .s_kind    (s_kind),
    .s_last    (s_last),
    .s_ready   (1'b0),
    .tp_req    (1'b0),
    .tp_we     (1'b0),
    .tp_addr   ('0),
    .tp_wdata  ('0),
    .tp_ack    (tp_ack),
    .tp_rdata  (tp_rdata),
    .tp_err    (tp_err)
  );

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Pattern and capture
  // --------------------------------------------------------------------------

  logic [15:0] sent     [CYCLES];
  logic [15:0] received [CYCLES];
  logic [31:0] lfsr = 32'h1;

  function automatic logic [31:0] next_lfsr(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  int flops;
  int shortest;
  int longest;
  int total;
  int failures;

  initial begin
    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: +flops=N gives the number of scan flip-flops");
    end
    shortest = flops / CHAINS;
    longest  = (flops + CHAINS - 1) / CHAINS;

    // In scan mode both resets bypass their synchronizers.
    repeat (3) @(negedge clk);
    rst_n    = 1'b1;
    tp_rst_n = 1'b1;

    // Inputs change and outputs are sampled at the falling edge.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      received[cycle] = scan_out;
      for (int step = 0; step < 16; step++) begin
        lfsr = next_lfsr(lfsr);
      end
      sent[cycle] = lfsr[15:0];
      scan_in     = lfsr[15:0];
    end

    // ------------------------------------------------------------------------
    // Length of each chain
    // ------------------------------------------------------------------------

    // A whole chain passes the pattern on after exactly its length in cycles,
    // and the chains are balanced, so only two lengths are tried.
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = 0;
      for (int candidate = shortest; candidate <= longest; candidate++) begin
        int mismatches;
        mismatches = 0;
        for (int cycle = candidate; cycle < CYCLES; cycle++) begin
          if (received[cycle][chain] !== sent[cycle - candidate][chain]) begin
            mismatches++;
          end
        end
        if (mismatches == 0) begin
          length = candidate;
        end
      end
      if (length == 0) begin
        $error("scan shift: chain %0d is broken, no length of %0d or %0d flip-flops passes the pattern",
               chain, shortest, longest);
        failures++;
      end else begin
        $display("scan shift: chain %0d passes %0d cycles through %0d flip-flops", chain, CYCLES, length);
        total += length;
      end
    end

    if (failures == 0 && total != flops) begin
      $error("scan shift: chains hold %0d flip-flops, the netlist %0d", total, flops);
      failures++;
    end

    if (failures == 0) begin
      $display("scan shift: all %0d chains pass, %0d flip-flops", CHAINS, total);
      $finish;
    end
    $fatal(1, "scan shift: %0d chains fail", failures);
  end

endmodule
