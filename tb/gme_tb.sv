// ============================================================================
// gme_tb.sv   Self-checking top-level testbench of gme
// ============================================================================

`timescale 1ns / 1ps

module gme_tb;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  // Frame and packets
  localparam int FRAME_BEATS  = 4080;
  localparam int PARAM_BEATS  = 9;
  localparam int LABEL_BEATS  = 256;
  localparam int CLEAR_CYCLES = 512;
  localparam int COUNTER_MAX  = 65535;

  // North and south beat kinds
  localparam logic [1:0] KIND_VECTORS = 2'd0;
  localparam logic [1:0] KIND_FIRST   = 2'd1;
  localparam logic [1:0] KIND_CONFIG  = 2'd2;
  localparam logic [1:0] KIND_PARAMS  = 2'd0;
  localparam logic [1:0] KIND_LABELS  = 2'd1;
  localparam logic [1:0] KIND_STATUS  = 2'd2;

  // Register addresses
  localparam logic [7:0] REG_ID         = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h01;
  localparam logic [7:0] REG_LAMBDA     = 8'h02;
  localparam logic [7:0] REG_K_R        = 8'h03;
  localparam logic [7:0] REG_T_MIN      = 8'h04;
  localparam logic [7:0] REG_T_MAX      = 8'h05;
  localparam logic [7:0] REG_ERR_MAX    = 8'h06;
  localparam logic [7:0] REG_PASSES     = 8'h07;
  localparam logic [7:0] REG_SEED_CTRL  = 8'h08;
  localparam logic [7:0] REG_SEED_MIN   = 8'h09;
  localparam logic [7:0] REG_FRAMES     = 8'h0A;
  localparam logic [7:0] REG_ERR_FRAME  = 8'h0B;
  localparam logic [7:0] REG_ERR_CONFIG = 8'h0C;
  localparam logic [7:0] REG_MODEL      = 8'h10;
  localparam logic [7:0] REG_MODEL_LAST = 8'h27;
  localparam logic [7:0] REG_BIST_CTRL  = 8'h30;
  localparam logic [7:0] REG_BIST_FAIL  = 8'h31;
  localparam logic [7:0] REG_BIST_STATE = 8'h32;
  localparam logic [7:0] REG_TP_SCRATCH = 8'hF0;
  localparam logic [7:0] REG_TP_STATUS  = 8'hF1;

  localparam logic [31:0] ID_VALUE      = 32'h474D_4501;
  localparam logic [31:0] LAMBDA_RESET  = 32'd32;

  // Unknown addresses on both sides of the known ranges
  localparam int         UNKNOWN_COUNT = 9;
  localparam logic [7:0] UNKNOWN_ADDRESSES [UNKNOWN_COUNT] = '{
    8'h0D, 8'h0F, 8'h28, 8'h2F, 8'h33, 8'h80, 8'hEF, 8'hF2, 8'hFF
  };

  // Case file capacity
  localparam int NORTH_WORDS  = 262144;
  localparam int PARAM_WORDS  = 1024;
  localparam int PACKETS      = PARAM_WORDS / PARAM_BEATS;
  localparam int LABEL_WORDS  = 16384;
  localparam int STATUS_WORDS = 1024;

  // Time limits, in cycles of the clock concerned
  localparam int  NORTH_TIMEOUT   = 100000;
  localparam int  OUTPUT_TIMEOUT  = 120000;
  localparam int  TP_TIMEOUT      = 64;
  localparam int  TP_RESET_WINDOW = 3;

  // The test port answers with tp_err until it has seen the core reset flag
  // clear through its synchronizer, a few tp_clk cycles after rst_n rises.
  // Accesses that must succeed wait this long after a core reset.
  localparam int  TP_RESET_SETTLE = 8;

  // Earliest tp_clk edge of tp_ack for a forwarded request that the core
  // answers, counted after tp_rst_n rises (two synchronizer edges and three
  // of the wait, then five cycles) and after the edge that raised tp_ack for
  // a request that a core reset ended (three edges of the wait, then five)
  localparam int  TP_FIRST_ACK_EDGE = 11;
  localparam int  TP_ENDED_ACK_EDGE = 9;

  // tp_clk starts at an odd offset, so its edges drift past those of clk
  localparam real TP_PERIOD_NS    = 40.0;
  localparam real TP_OFFSET_NS    = 7.3;

  // s_ready modes, and how long a frame waits while s_ready is held low
  localparam int SOUTH_READY  = 0;
  localparam int SOUTH_RANDOM = 1;
  localparam int SOUTH_HOLD   = 2;
  localparam int SOUTH_FROM   = 3;
  localparam int HOLD_CYCLES  = 6000;

  // STATUS bits
  localparam int STATUS_OPEN   = 0;
  localparam int STATUS_PARAMS = 2;
  localparam int STATUS_LABELS = 3;

  // --------------------------------------------------------------------------
  // Run selection
  // --------------------------------------------------------------------------

  string test_name    = "smoke";
  string cases_root   = "tests/cases";
  int    seed         = 1;
  real   period_ns    = 7.692;
  int    limit_cycles = 0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic clk    = 1'b0;
  logic tp_clk = 1'b0;

  initial begin
    #1;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(TP_OFFSET_NS);
    forever #(TP_PERIOD_NS / 2.0) tp_clk = ~tp_clk;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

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
  logic        s_ready   = 1'b0;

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

  longint latency_max    = -1;
  bit     fit_window     = 1'b0;
  real    fit_start_ns   = 0.0;
  real    fit_end_ns     = 0.0;

  task automatic finish_run();
    if (latency_max >= 0) begin
      $display("FIGURE frame_latency_cycles %0d", latency_max);
    end
    if (fit_window) begin
      $display("FIGURE fit_start_ns %0d", $rtoi(fit_start_ns));
      $display("FIGURE fit_end_ns %0d", $rtoi(fit_end_ns));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Case files
  // --------------------------------------------------------------------------

  logic [67:0] north_words  [NORTH_WORDS];
  logic [63:0] param_words  [PARAM_WORDS];
  logic [63:0] label_words  [LABEL_WORDS];
  logic [63:0] status_words [STATUS_WORDS];
  logic [31:0] error_limits [PACKETS];
  logic [31:0] case_sizes   [4];

  int north_size  = 0;
  int param_size  = 0;
  int label_size  = 0;
  int status_size = 0;

  task automatic load_case(input string name);
    string folder;

    folder = {cases_root, "/", name, "/"};
    for (int i = 0; i < 4; i++) begin
      case_sizes[i] = '0;
    end
    $readmemh({folder, "sizes.hex"}, case_sizes);
    north_size  = case_sizes[0];
    param_size  = case_sizes[1];
    label_size  = case_sizes[2];
    status_size = case_sizes[3];

    if (north_size == 0) begin
      fail($sformatf("case %s has no north beats", folder));
    end
    if (north_size > NORTH_WORDS || param_size > PARAM_WORDS ||
        label_size > LABEL_WORDS || status_size > STATUS_WORDS) begin
      fail($sformatf("case %s is larger than the bench holds", folder));
    end

    $readmemh({folder, "north.hex"}, north_words);
    if (param_size > 0) begin
      $readmemh({folder, "params.hex"}, param_words);
      $readmemh({folder, "err_frame.hex"}, error_limits);
    end
    if (label_size > 0) begin
      $readmemh({folder, "labels.hex"}, label_words);
    end
    if (status_size > 0) begin
      $readmemh({folder, "status.hex"}, status_words);
    end
    $display("case %s: %0d north, %0d parameter, %0d label, %0d status beats",
             name, north_size, param_size, label_size, status_size);
  endtask

  // Index after the last vector beat of a frame of the case, counted from 0
  function automatic int frame_end(input int frame);
    int beats;
    int ended;

    beats = 0;
    ended = 0;
    for (int i = 0; i < north_size; i++) begin
      if (north_words[i][65:64] == KIND_FIRST) begin
        beats = 1;
      end else if (north_words[i][65:64] == KIND_VECTORS && beats > 0) begin
        beats++;
      end
      if (beats == FRAME_BEATS) begin
        if (ended == frame) begin
          return i + 1;
        end
        beats = 0;
        ended++;
      end
    end
    return north_size;
  endfunction

  // Index of the first north word of a kind from index first on
  function automatic int next_of_kind(input int first, input logic [1:0] kind);
    for (int i = first; i < north_size; i++) begin
      if (north_words[i][65:64] == kind) begin
        return i;
      end
    end
    return north_size;
  endfunction

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  function automatic bit is_model(input logic [7:0] address);
    return address >= REG_MODEL && address <= REG_MODEL_LAST;
  endfunction

  function automatic bit is_core_register(input logic [7:0] address);
    return address <= REG_ERR_CONFIG || is_model(address) ||
           (address >= REG_BIST_CTRL && address <= REG_BIST_STATE);
  endfunction

  function automatic bit is_known(input logic [7:0] address);
    return is_core_register(address) || address == REG_TP_SCRATCH || address == REG_TP_STATUS;
  endfunction

  // Writable through a configuration word
  function automatic bit is_core_writable(input logic [7:0] address);
    return (address >= REG_LAMBDA && address <= REG_SEED_MIN) || is_model(address) ||
           address == REG_BIST_CTRL;
  endfunction

  function automatic bit is_writable(input logic [7:0] address);
    return is_core_writable(address) || address == REG_TP_SCRATCH;
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      REG_ID:       return ID_VALUE;
      REG_LAMBDA:   return LAMBDA_RESET;
      REG_K_R:      return 32'h28;
      REG_T_MIN:    return 32'd4;
      REG_T_MAX:    return 32'd64;
      REG_ERR_MAX:  return 32'hFFF;
      REG_PASSES:   return 32'd8;
      REG_SEED_MIN: return 32'd32;
      default:      return 32'd0;
    endcase
  endfunction

  // Bits that a write sets and a read returns
  function automatic logic [31:0] stored_bits(input logic [7:0] address);
    case (address)
      REG_LAMBDA, REG_T_MIN:   return 32'h0000_0FFF;
      REG_T_MAX, REG_ERR_MAX:  return 32'h0000_0FFF;
      REG_K_R:                 return 32'h0000_00FF;
      REG_PASSES:              return 32'h0000_000F;
      REG_SEED_CTRL:           return 32'h0000_00F1;
      REG_SEED_MIN:            return 32'h0000_1FFF;
      REG_TP_SCRATCH:          return 32'hFFFF_FFFF;
      default:                 return is_model(address) ? 32'h0000_FFFF : 32'h0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Expected state of the block
  // --------------------------------------------------------------------------

  // Kept from the accepted north beats and cleared by a core reset
  bit     frame_open       = 1'b0;
  int     frame_beats      = 0;
  int     frames_completed = 0;
  int     params_owed      = 0;
  int     labels_owed      = 0;
  int     frames_sent      = 0;
  int     abandoned_frames = 0;
  int     stray_beats      = 0;
  longint abandon_edges    [$];
  longint stray_edges      [$];
  int     dropped_writes   = 0;
  int     core_resets      = 0;
  real    reset_fall_ns    = 0.0;
  longint last_beat_cycle  [$];
  longint last_beat_stalls [$];
  real    last_beat_ns     = 0.0;

  // South stream position, kept across resets
  int     param_index      = 0;
  int     label_index      = 0;
  int     status_index     = 0;
  bit     in_packet        = 1'b0;
  logic [1:0] packet_kind  = '0;
  int     packet_beat      = 0;
  longint stall_cycles     = 0;
  bit     param_seen       = 1'b0;

  always @(negedge rst_n) begin
    core_resets++;
    reset_fall_ns    = $realtime;
    frame_open       = 1'b0;
    frame_beats      = 0;
    frames_completed = 0;
    params_owed      = 0;
    labels_owed      = 0;
    frames_sent      = 0;
    abandoned_frames = 0;
    stray_beats      = 0;
    dropped_writes   = 0;
    in_packet        = 1'b0;
    abandon_edges.delete();
    stray_edges.delete();
    packet_beat      = 0;
    last_beat_cycle.delete();
    last_beat_stalls.delete();
  end

  function automatic void count_stray();
    stray_beats = (stray_beats < COUNTER_MAX) ? stray_beats + 1 : COUNTER_MAX;
    stray_edges.push_back(cycle + 1);
  endfunction

  // Called half a cycle before the rising edge that takes the beat, which
  // is where cycle + 1 and the times below point
  function automatic void note_north_beat(input logic [1:0] kind, input logic [63:0] data);
    case (kind)
      KIND_FIRST: begin
        if (frame_open) begin
          abandoned_frames = (abandoned_frames < COUNTER_MAX) ? abandoned_frames + 1 : COUNTER_MAX;
          abandon_edges.push_back(cycle + 1);
        end
        frame_open  = 1'b1;
        frame_beats = 1;
      end
      KIND_VECTORS: begin
        if (frame_open) begin
          frame_beats++;
        end else begin
          count_stray();
        end
      end
      KIND_CONFIG: begin
        if (data[63] && !is_core_writable(data[55:48])) begin
          dropped_writes++;
        end
      end
      default: begin
        count_stray();
      end
    endcase

    if (frame_open && frame_beats == FRAME_BEATS) begin
      frame_open  = 1'b0;
      frame_beats = 0;
      frames_completed++;
      params_owed++;
      last_beat_cycle.push_back(cycle + 1);
      last_beat_stalls.push_back(stall_cycles);
      last_beat_ns = $realtime + period_ns / 2.0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // North driver
  // --------------------------------------------------------------------------

  bit north_gaps = 1'b0;
  bit north_stop = 1'b0;
  int north_sent = 0;

  // Sends north words first to last - 1 in order. The bench drives and
  // samples at falling edges of clk, so what it sees there is what the next
  // rising edge takes. After a reset the first beat is offered at once.
  // A first-pair beat that abandons a frame is taken, and n_ready falls for
  // the histogram clear. Since n_ready comes from a register, one more beat
  // may be taken first, so the check falls on the second beat after it.
  task automatic send_north(input int first, input int last, input bit after_reset);
    logic [1:0]  kind;
    logic [63:0] data;
    int          waited;
    int          gap;
    bit          abandons;
    int          clear_beat;
    longint      abandon_cycle;

    if (!after_reset) begin
      @(negedge clk);
    end
    clear_beat    = -1;
    abandon_cycle = 0;

    for (int i = first; i < last && !north_stop; i++) begin
      kind = north_words[i][65:64];
      data = north_words[i][63:0];

      // Idle cycles inside a frame, so the next frame follows its last beat at once
      gap = 0;
      if (north_gaps && i != first && frame_beats != 0 && $urandom_range(99) < 30) begin
        gap = $urandom_range(6, 1);
      end
      if (gap > 0) begin
        n_valid = 1'b0;
        repeat (gap) @(negedge clk);
      end

      abandons = (kind == KIND_FIRST) && frame_open;
      n_valid  = 1'b1;
      n_kind   = kind;
      n_data   = data;

      waited = 0;
      while (!n_ready && !north_stop && waited < NORTH_TIMEOUT) begin
        @(negedge clk);
        waited++;
      end

      if (north_stop) begin
        break;
      end
      if (!n_ready) begin
        fail($sformatf("north beat %0d not taken within %0d cycles", i, NORTH_TIMEOUT));
        break;
      end

      if (after_reset && i == first && waited < CLEAR_CYCLES) begin
        fail($sformatf("north beat %0d taken %0d cycles after the reset, before the histogram clear",
                       i, waited));
      end
      if (i == clear_beat && cycle + 1 - abandon_cycle < CLEAR_CYCLES) begin
        fail($sformatf("north beat %0d taken %0d cycles after beat %0d abandoned a frame, before the histogram clear",
                       i, cycle + 1 - abandon_cycle, i - 2));
      end
      if (abandons) begin
        clear_beat    = i + 2;
        abandon_cycle = cycle + 1;
      end

      note_north_beat(kind, data);
      north_sent++;
      @(negedge clk);
    end
    n_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // South ready
  // --------------------------------------------------------------------------

  int     south_mode = SOUTH_READY;
  longint ready_edge = 0;

  // s_ready for the next rising edge; SOUTH_FROM raises it from ready_edge on
  function automatic logic next_ready();
    case (south_mode)
      SOUTH_RANDOM: return $urandom_range(99) < 60;
      SOUTH_HOLD:   return 1'b0;
      SOUTH_FROM:   return cycle + 1 >= ready_edge;
      default:      return 1'b1;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // South monitor
  // --------------------------------------------------------------------------

  logic        held       = 1'b0;
  logic [63:0] held_data  = '0;
  logic [1:0]  held_kind  = '0;
  logic        held_last  = 1'b0;
  int          held_reset = 0;

  // Rising edge that loaded the parameter header now presented, and the
  // ERR_FRAME bits of the last header taken
  longint      header_edge       = 0;
  longint      last_header_edge  = 0;
  logic [31:0] last_header_error = '0;

  // Errors whose beats were taken before a rising edge, as the ports show them
  function automatic int counted_before(ref longint edges [$], input longint limit);
    int count;

    count = 0;
    foreach (edges[i]) begin
      count += edges[i] < limit;
    end
    return (count < COUNTER_MAX) ? count : COUNTER_MAX;
  endfunction

  // An error is counted at the earliest at the edge after the one that
  // takes its beat, and a header holds what was counted before the edge
  // that loads it. So its ERR_FRAME is at least the model's value at the
  // frame's last beat, and at most both the model's limit for the header
  // and the errors of beats taken two or more edges before that edge.
  function automatic void check_header_errors(input int packet, input logic [31:0] found);
    logic [31:0] least;
    logic [31:0] most;
    logic [31:0] ports;

    least = param_words[packet * PARAM_BEATS][55:24];
    ports = {16'(counted_before(stray_edges, header_edge - 1)),
             16'(counted_before(abandon_edges, header_edge - 1))};
    most  = error_limits[packet];
    for (int half = 0; half < 32; half += 16) begin
      if (ports[half +: 16] < most[half +: 16]) begin
        most[half +: 16] = ports[half +: 16];
      end
    end
    if (found[31:16] < least[31:16] || found[31:16] > most[31:16] ||
        found[15:0] < least[15:0] || found[15:0] > most[15:0]) begin
      fail($sformatf("parameter packet %0d: ERR_FRAME %08h in its header loaded at edge %0d, expected %08h to %08h",
                     packet, found, header_edge, least, most));
    end else if (least != most) begin
      $display("parameter packet %0d: ERR_FRAME %08h in its header, %08h to %08h by timing",
               packet, found, least, most);
    end
    last_header_edge  = header_edge;
    last_header_error = found;
  endfunction

  function automatic void take_param_beat();
    if (packet_beat == 0 && params_owed == 0) begin
      fail("parameter packet with no completed frame waiting for it");
    end
    if (param_index >= param_size) begin
      fail($sformatf("parameter beat %0d is beyond the %0d expected", param_index, param_size));
    end else if (packet_beat == 0) begin
      if ({s_data[63:56], s_data[23:0]} !== {param_words[param_index][63:56], param_words[param_index][23:0]}) begin
        fail($sformatf("parameter header %0d: got %016h, expected %016h outside bits 55:24",
                       param_index / PARAM_BEATS, s_data, param_words[param_index]));
      end
      check_header_errors(param_index / PARAM_BEATS, s_data[55:24]);
    end else if (s_data !== param_words[param_index]) begin
      fail($sformatf("parameter beat %0d (packet %0d beat %0d): got %016h, expected %016h",
                     param_index, param_index / PARAM_BEATS, packet_beat, s_data, param_words[param_index]));
    end
    if (s_last !== (packet_beat == PARAM_BEATS - 1)) begin
      fail($sformatf("parameter beat %0d of its packet has s_last %b", packet_beat, s_last));
    end
    param_index++;

    if (packet_beat == 0 && !param_seen) begin
      param_seen = 1'b1;
      fit_end_ns = $realtime + period_ns / 2.0;
    end

    if (packet_beat == PARAM_BEATS - 1) begin
      params_owed--;
      labels_owed++;
      frames_sent++;
      if (last_beat_cycle.size() > 0) begin
        longint latency;
        longint stalls;

        latency = cycle + 1 - last_beat_cycle.pop_front();
        stalls  = last_beat_stalls.pop_front();
        if (stalls == stall_cycles) begin
          $display("frame %0d: %0d cycles from the last vector beat to the last parameter beat",
                   param_index / PARAM_BEATS - 1, latency);
          if (latency > latency_max) begin
            latency_max = latency;
          end
        end
      end
    end
  endfunction

  function automatic void take_label_beat();
    if (packet_beat == 0 && labels_owed == 0) begin
      fail("label packet ahead of its parameter packet");
    end
    if (label_index >= label_size) begin
      fail($sformatf("label beat %0d is beyond the %0d expected", label_index, label_size));
    end else if (s_data !== label_words[label_index]) begin
      fail($sformatf("label beat %0d (packet %0d beat %0d): got %016h, expected %016h",
                     label_index, label_index / LABEL_BEATS, packet_beat, s_data, label_words[label_index]));
    end
    if (s_last !== (packet_beat == LABEL_BEATS - 1)) begin
      fail($sformatf("label beat %0d of its packet has s_last %b", packet_beat, s_last));
    end
    label_index++;
    if (packet_beat == LABEL_BEATS - 1) begin
      labels_owed--;
    end
  endfunction

  function automatic void take_status_beat();
    if (status_index >= status_size) begin
      fail($sformatf("status beat %0d is beyond the %0d expected", status_index, status_size));
    end else if (s_data !== status_words[status_index]) begin
      fail($sformatf("status beat %0d: got %016h, expected %016h",
                     status_index, s_data, status_words[status_index]));
    end
    if (s_last !== 1'b1) begin
      fail($sformatf("status beat %0d without s_last", status_index));
    end
    status_index++;
  endfunction

  function automatic int packet_length(input logic [1:0] kind);
    case (kind)
      KIND_PARAMS: return PARAM_BEATS;
      KIND_LABELS: return LABEL_BEATS;
      default:     return 1;
    endcase
  endfunction

  // Outputs seen at a falling edge of clk are those that the next rising
  // edge samples, and s_ready is set here for that edge.
  always @(negedge clk) begin
    // Reset and BIST mode, past the time step in which a reset asserts
    if (!rst_n && $realtime > reset_fall_ns && (n_ready || s_valid)) begin
      fail($sformatf("n_ready %b, s_valid %b during the core reset", n_ready, s_valid));
    end
    if (bist_mode && (n_ready || s_valid)) begin
      fail($sformatf("n_ready %b, s_valid %b in BIST mode", n_ready, s_valid));
    end

    // A header not held from the last falling edge was loaded at the rising
    // edge just before this one
    if (rst_n && s_valid && s_kind == KIND_PARAMS && !in_packet && !(held && held_reset == core_resets)) begin
      header_edge = cycle;
    end

    // A beat offered and not taken stays as it was
    if (held && held_reset == core_resets) begin
      if (s_valid !== 1'b1 || s_data !== held_data || s_kind !== held_kind || s_last !== held_last) begin
        fail($sformatf("south beat changed while s_ready was low: %b %h %0d %b, was %h %0d %b",
                       s_valid, s_data, s_kind, s_last, held_data, held_kind, held_last));
      end
    end

    s_ready    = next_ready();
    held       = s_valid && !s_ready;
    held_data  = s_data;
    held_kind  = s_kind;
    held_last  = s_last;
    held_reset = core_resets;

    if (rst_n && !s_ready) begin
      stall_cycles++;
    end

    // Beat taken at the next rising edge
    if (rst_n && s_valid && s_ready) begin
      if (in_packet && s_kind != packet_kind) begin
        fail($sformatf("south packet of kind %0d interleaved with one of kind %0d", s_kind, packet_kind));
      end
      if (!in_packet) begin
        packet_kind = s_kind;
        packet_beat = 0;
        in_packet   = 1'b1;
      end

      case (s_kind)
        KIND_PARAMS: take_param_beat();
        KIND_LABELS: take_label_beat();
        KIND_STATUS: take_status_beat();
        default:     fail($sformatf("south beat of reserved kind %0d", s_kind));
      endcase

      if (packet_beat == packet_length(packet_kind) - 1) begin
        in_packet = 1'b0;
      end
      packet_beat++;
    end
  end

  function automatic bit outputs_done();
    return param_index >= param_size && label_index >= label_size && status_index >= status_size;
  endfunction

  // Waits for every expected south beat, then for a quiet spell
  task automatic wait_outputs();
    int waited;

    waited = 0;
    while (!outputs_done() && waited < OUTPUT_TIMEOUT) begin
      @(negedge clk);
      waited++;
    end
    if (!outputs_done()) begin
      fail($sformatf("south stream incomplete: %0d/%0d parameter, %0d/%0d label, %0d/%0d status beats",
                     param_index, param_size, label_index, label_size, status_index, status_size));
    end
    repeat (200) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Test-port host
  // --------------------------------------------------------------------------

  int  tp_resets        = 0;
  real tp_reset_fall_ns = 0.0;

  always @(negedge tp_rst_n) begin
    tp_resets++;
    tp_reset_fall_ns = $realtime;
  end

  // The host drives at falling edges of tp_clk and samples there, half a
  // cycle after the block's outputs change.
  task automatic tp_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(negedge tp_clk);
    tp_req   <= 1'b1;
    tp_we    <= write;
    tp_addr  <= address;
    tp_wdata <= data;
  endtask

  task automatic tp_wait_ack(output logic [31:0] rdata, output logic error);
    int cycles;

    cycles = 0;
    do begin
      @(negedge tp_clk);
      cycles++;
    end while (!tp_ack && cycles < TP_TIMEOUT);
    rdata = tp_rdata;
    error = tp_err;
    if (!tp_ack) begin
      fail($sformatf("test port: no tp_ack within %0d cycles (address %02h)", TP_TIMEOUT, tp_addr));
      error = 1'bx;
    end
  endtask

  // Lowers the request at the edge where tp_ack was seen
  task automatic tp_release();
    int cycles;

    tp_req <= 1'b0;
    cycles = 0;
    do begin
      @(negedge tp_clk);
      cycles++;
    end while (tp_ack && cycles < TP_TIMEOUT);
    if (tp_ack) begin
      fail("test port: tp_ack still high after the request fell");
    end
  endtask

  task automatic tp_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                           output logic [31:0] rdata, output logic error);
    tp_raise(write, address, data);
    tp_wait_ack(rdata, error);
    tp_release();
    if ((error || write) && rdata !== '0) begin
      fail($sformatf("test port: tp_rdata %08h on a %s of %02h, expected 0",
                     rdata, write ? "write" : "failed read", address));
    end
  endtask

  task automatic tp_expect(input bit write, input logic [7:0] address, input logic [31:0] data,
                           input logic [31:0] expected, input bit expected_error);
    logic [31:0] rdata;
    logic        error;

    tp_access(write, address, data, rdata, error);
    if (error !== expected_error) begin
      fail($sformatf("test port: %s of %02h gave tp_err %b, expected %b",
                     write ? "write" : "read", address, error, expected_error));
    end else if (!write && rdata !== expected) begin
      fail($sformatf("test port: read of %02h gave %08h, expected %08h", address, rdata, expected));
    end
  endtask

  task automatic tp_read_check(input logic [7:0] address, input logic [31:0] expected);
    tp_expect(1'b0, address, 32'h0, expected, 1'b0);
  endtask

  task automatic tp_write(input logic [7:0] address, input logic [31:0] data);
    tp_expect(1'b1, address, data, 32'h0, !is_writable(address));
  endtask

  // Handshake rules. The request is taken at the rising edge, where the host
  // leaves it alone, and the block's outputs at the falling edge.
  logic        tp_req_sampled = 1'b0;
  logic        tp_ack_q       = 1'b0;
  logic [31:0] tp_rdata_q     = '0;
  logic        tp_err_q       = 1'b0;
  int          tp_reset_q     = 0;

  always @(posedge tp_clk) tp_req_sampled = tp_req;

  always @(negedge tp_clk) begin
    if (!tp_rst_n && $realtime > tp_reset_fall_ns && tp_ack) begin
      fail("tp_ack high during the test-port reset");
    end
    if (tp_rst_n && tp_reset_q == tp_resets) begin
      if (tp_ack && !tp_ack_q && !tp_req_sampled) begin
        fail("tp_ack rose with no request");
      end
      if (!tp_ack && tp_ack_q && tp_req_sampled) begin
        fail("tp_ack fell while the request was high");
      end
      // The answer is loaded with the rising tp_ack and held until the next one
      if (!(tp_ack && !tp_ack_q) && (tp_rdata !== tp_rdata_q || tp_err !== tp_err_q)) begin
        fail($sformatf("tp_rdata %08h, tp_err %b changed from %08h, %b with tp_ack %b, was %b",
                       tp_rdata, tp_err, tp_rdata_q, tp_err_q, tp_ack, tp_ack_q));
      end
    end
    tp_ack_q   = tp_ack;
    tp_rdata_q = tp_rdata;
    tp_err_q   = tp_err;
    tp_reset_q = tp_resets;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets, released away from either clock's edges
  task automatic reset_both();
    rst_n    = 1'b0;
    tp_rst_n = 1'b0;
    repeat (4) @(posedge tp_clk);
    @(negedge tp_clk);
    tp_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Core reset of a few clk cycles, asserted just after a falling edge and
  // released at one
  task automatic pulse_core_reset(input int cycles);
    #1;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Common checks
  // --------------------------------------------------------------------------

  // Counters and flags of the core against the accepted beats
  task automatic check_counters();
    tp_read_check(REG_FRAMES, frames_sent);
    tp_read_check(REG_ERR_FRAME, {stray_beats[15:0], abandoned_frames[15:0]});
    tp_read_check(REG_ERR_CONFIG, dropped_writes);
    tp_read_check(REG_STATUS, frame_open << STATUS_OPEN);
  endtask

  task automatic run_case(input string name);
    load_case(name);
    param_index  = 0;
    label_index  = 0;
    status_index = 0;
    reset_both();
    send_north(0, north_size, 1'b0);
    wait_outputs();
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic run_smoke();
    limit_cycles = 60000;
    run_case("smoke");
  endtask

  task automatic run_workload();
    limit_cycles = 120000;
    run_case("workload");
  endtask

  // The power window opens 1,000 cycles after the last vector beat, past the
  // seed, and closes at the first parameter beat.
  task automatic run_virus();
    limit_cycles = 40000;
    run_case("virus");
    fit_window   = 1'b1;
    fit_start_ns = last_beat_ns + 1000.0 * period_ns;
    if (fit_end_ns <= fit_start_ns) begin
      fail("the parameter packet came before the power window opened");
    end
  endtask

  // Histogram word and seed corners, then a threshold just above a half step
  task automatic run_hist_word();
    limit_cycles = 80000;
    run_case("hist_word");
    run_case("rounding");
  endtask

  task automatic run_frame_errors();
    limit_cycles = 120000;
    run_case("frame_errors");
  endtask

  // ERR_FRAME in parameter headers. Frame 0 follows abandoned frames and
  // stray beats. Frame 1's header waits behind a reply held by s_ready low
  // and loads at the edge that takes the reply, which is the one after the
  // edge that takes a stray beat, so the beat is counted at the header's
  // loading edge. Frame 2's header is held by s_ready low while stray beats
  // are counted. The stray half then saturates before frames 3 and 4.
  task automatic run_err_header();
    int          reply_read;
    int          held_read;
    int          waited;
    logic [31:0] status;
    logic        error;
    longint      stray_edge;

    limit_cycles = 150000;
    load_case("err_header");
    param_index  = 0;
    label_index  = 0;
    status_index = 0;
    reset_both();

    // Frame 0 and its header against a read of the register
    send_north(0, frame_end(0) + 1, 1'b0);
    wait (frames_sent >= 1);
    tp_read_check(REG_ERR_FRAME, last_header_error);

    // Frame 1, then its header behind the reply to a read of ID
    reply_read = frame_end(1);
    send_north(frame_end(0) + 1, reply_read, 1'b0);
    wait (label_index >= LABEL_BEATS);
    south_mode = SOUTH_HOLD;
    send_north(reply_read, reply_read + 1, 1'b0);
    waited = 0;
    do begin
      tp_access(1'b0, REG_STATUS, 32'h0, status, error);
      waited++;
    end while (!status[STATUS_PARAMS] && waited < 1000);
    if (!status[STATUS_PARAMS] || !s_valid || s_kind != KIND_STATUS) begin
      fail($sformatf("frame 1's parameters are not waiting behind a held reply (STATUS %08h, s_valid %b, s_kind %0d)",
                     status, s_valid, s_kind));
    end

    // n_ready seen high here holds for the next rising edge, which takes
    // the stray beat, and s_ready rises for the edge after it
    @(negedge clk);
    while (!n_ready) begin
      @(negedge clk);
    end
    ready_edge = cycle + 2;
    south_mode = SOUTH_FROM;
    n_valid    = 1'b1;
    n_kind     = north_words[reply_read + 1][65:64];
    n_data     = north_words[reply_read + 1][63:0];
    stray_edge = cycle + 1;
    note_north_beat(n_kind, n_data);
    north_sent++;
    @(negedge clk);
    n_valid = 1'b0;
    wait (frames_sent >= 2);
    $display("frame 1: stray beat taken at edge %0d, header loaded at edge %0d", stray_edge, last_header_edge);
    if (last_header_edge != stray_edge + 1) begin
      fail($sformatf("frame 1's header loaded at edge %0d, and the stray beat was taken at edge %0d",
                     last_header_edge, stray_edge));
    end
    south_mode = SOUTH_READY;

    // Frame 2's header held while stray beats are counted, then read
    held_read = next_of_kind(frame_end(2), KIND_CONFIG);
    send_north(reply_read + 2, frame_end(2), 1'b0);
    wait (label_index >= 2 * LABEL_BEATS);
    south_mode = SOUTH_HOLD;
    wait (s_valid && s_kind == KIND_PARAMS);
    send_north(frame_end(2), held_read + 1, 1'b0);
    repeat (20) @(negedge clk);
    tp_read_check(REG_ERR_FRAME, {stray_beats[15:0], abandoned_frames[15:0]});
    $display("frame 2: header %08h held since edge %0d, ERR_FRAME %08h at edge %0d",
             s_data[55:24], header_edge, {stray_beats[15:0], abandoned_frames[15:0]}, cycle);
    if (!s_valid || s_kind != KIND_PARAMS || in_packet) begin
      fail("frame 2's header is no longer presented while s_ready is low");
    end
    if (s_data[55:24] == {stray_beats[15:0], abandoned_frames[15:0]}) begin
      fail($sformatf("frame 2's header, held since edge %0d, shows ERR_FRAME %08h counted after it",
                     header_edge, s_data[55:24]));
    end
    south_mode = SOUTH_READY;

    // Stray half saturated
    send_north(held_read + 1, north_size, 1'b0);
    wait_outputs();
    check_counters();
  endtask

  // Both halves saturated at the ports, about 34 million cycles, so this
  // run is kept out of the sign-off list
  task automatic run_err_saturation();
    limit_cycles = 40000000;
    run_case("err_saturation");
  endtask

  // Reset values, test-port access beside the stream, then every register
  task automatic run_config();
    logic [31:0] value;
    logic [31:0] previous;
    logic        error;
    bit          streaming;

    limit_cycles = 150000;
    load_case("config");
    reset_both();

    // Reset values, once the histogram clear is over
    repeat (CLEAR_CYCLES + 20) @(negedge clk);
    for (int address = 0; address < 256; address++) begin
      if (is_known(address)) begin
        tp_read_check(address, reset_value(address));
      end
    end

    // Test port beside the stream
    streaming = 1'b1;
    fork
      begin
        send_north(0, north_size, 1'b0);
        wait_outputs();
        streaming = 1'b0;
      end
      while (streaming) begin
        value = $urandom;
        tp_read_check(REG_ID, ID_VALUE);
        tp_write(REG_TP_SCRATCH, value);
        tp_read_check(REG_TP_SCRATCH, value);
        tp_write(REG_BIST_CTRL, 32'h1);
        tp_read_check(REG_BIST_STATE, 32'h0);
      end
    join
    check_counters();

    // Writable registers
    for (int address = 0; address < 256; address++) begin
      if (is_writable(address)) begin
        value = $urandom;
        tp_write(address, value);
        tp_read_check(address, value & stored_bits(address));
      end
    end

    // Read-only registers keep their value
    for (int address = 0; address < 256; address++) begin
      if (is_known(address) && !is_writable(address)) begin
        tp_access(1'b0, address, 32'h0, previous, error);
        if (error !== 1'b0) begin
          fail($sformatf("test port: read of %02h gave tp_err", address));
        end
        tp_expect(1'b1, address, 32'hFFFF_FFFF, 32'h0, 1'b1);
        tp_read_check(address, previous);
      end
    end

    // Unknown addresses
    for (int i = 0; i < UNKNOWN_COUNT; i++) begin
      tp_expect(1'b0, UNKNOWN_ADDRESSES[i], 32'h0, 32'h0, 1'b1);
      tp_expect(1'b1, UNKNOWN_ADDRESSES[i], 32'hFFFF_FFFF, 32'h0, 1'b1);
    end
    tp_read_check(REG_TP_STATUS, 32'h0);
  endtask

  // STATUS shows a packet waiting
  task automatic check_waiting(input int flag, input string packet);
    logic [31:0] status;
    logic        error;

    tp_access(1'b0, REG_STATUS, 32'h0, status, error);
    if (error !== 1'b0 || !status[flag]) begin
      fail($sformatf("STATUS %08h does not show %s waiting", status, packet));
    end
  endtask

  // Random gaps and stalls, and s_ready held low twice: first until frame 1
  // waits for frame 0's parameters, then until frame 2 waits behind frame
  // 0's label packet.
  task automatic run_stalls();
    limit_cycles = 250000;
    load_case("stalls");
    reset_both();
    north_gaps = 1'b1;
    south_mode = SOUTH_RANDOM;
    fork
      send_north(0, north_size, 1'b0);
      begin
        wait (frames_completed >= 1);
        south_mode = SOUTH_HOLD;
        $display("cycle %0d: s_ready held low after frame 0", cycle);
        wait (frames_completed >= 2);
        repeat (HOLD_CYCLES) @(negedge clk);
        check_waiting(STATUS_PARAMS, "frame 0's parameter packet");
        south_mode = SOUTH_RANDOM;
        $display("cycle %0d: s_ready released after frame 1", cycle);

        wait (frames_sent >= 1);
        south_mode = SOUTH_HOLD;
        $display("cycle %0d: s_ready held low after frame 0's parameters", cycle);
        wait (frames_completed >= 3);
        repeat (HOLD_CYCLES) @(negedge clk);
        check_waiting(STATUS_LABELS, "frame 0's label packet");
        south_mode = SOUTH_RANDOM;
        $display("cycle %0d: s_ready released after frame 2", cycle);
      end
    join
    wait_outputs();
    south_mode = SOUTH_READY;
    check_counters();
  endtask

  // A test-port request whose core reset comes a number of tp_clk cycles
  // after it is raised. The write must not act after the reset.
  int reset_errors = 0;

  task automatic request_across_reset(input bit write, input logic [7:0] address,
                                      input logic [31:0] data, input logic answer_error,
                                      input int delay_cycles, input real pulse_ns);
    logic [31:0] rdata;
    logic        error;
    real         reset_ns;
    real         ack_ns;
    bit          ended;

    tp_raise(write, address, data);
    fork
      begin
        repeat (delay_cycles) @(negedge tp_clk);
        reset_ns = $realtime;
        rst_n    = 1'b0;
        #(pulse_ns);
        rst_n    = 1'b1;
      end
      begin
        tp_wait_ack(rdata, error);
        ack_ns = $realtime - TP_PERIOD_NS / 2.0;
      end
    join
    ended = check_reset_answer(reset_ns, ack_ns, error, rdata, answer_error);
    tp_release();

    // One idle cycle, so that the next request comes after the reset flag
    // has cleared but inside the wait
    if (ended) begin
      @(negedge tp_clk);
      read_after_core_reset(ack_ns);
    end

    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
    tp_read_check(REG_LAMBDA, LAMBDA_RESET);
  endtask

  // Test-port reset in the last cycles before tp_ack would rise for a read
  // of LAMBDA, once the core has answered it, then a request from the first
  // tp_clk cycle after the reset and a core reset some cycles after that.
  // The dropped answer must not come back as the new request's.
  task automatic answer_across_test_port_reset(input bit write, input int delay_cycles);
    localparam logic [31:0] DROPPED = 32'h0000_0ABC;
    localparam logic [31:0] EARLIER = 32'h0000_0123;
    localparam logic [31:0] WRITTEN = 32'h0000_0FED;

    logic [31:0] rdata;
    logic        error;
    int          latency;
    real         released_ns;
    real         reset_ns;
    real         counted_ns;
    real         ack_ns;
    bit          core_reset;

    core_reset = delay_cycles >= 0;
    tp_write(REG_LAMBDA, DROPPED);
    tp_write(REG_T_MAX, EARLIER);

    // Cycles to tp_ack of the same read without the reset
    tp_raise(1'b0, REG_LAMBDA, 32'h0);
    latency = 0;
    do begin
      @(negedge tp_clk);
      latency++;
    end while (!tp_ack && latency < TP_TIMEOUT);
    tp_release();

    // The answer is held for the last two cycles before tp_ack, and the
    // latency may differ by one cycle from the read above.
    tp_raise(1'b0, REG_LAMBDA, 32'h0);
    repeat (latency - 2) @(negedge tp_clk);
    if (tp_ack) begin
      fail($sformatf("read of LAMBDA acknowledged within %0d cycles, where the one before took %0d",
                     latency - 2, latency));
    end
    tp_rst_n = 1'b0;
    tp_req  <= 1'b0;
    @(negedge tp_clk);
    tp_rst_n     = 1'b1;
    released_ns  = $realtime;
    reset_errors = 0;
    tp_req   <= 1'b1;
    tp_we    <= write;
    tp_addr  <= write ? REG_T_MAX : REG_ID;
    tp_wdata <= WRITTEN;

    reset_ns = 0.0;
    fork
      if (core_reset) begin
        repeat (delay_cycles) @(negedge tp_clk);
        reset_ns = $realtime;
        rst_n    = 1'b0;
        #(3 * period_ns);
        rst_n    = 1'b1;
      end
      begin
        tp_wait_ack(rdata, error);
        ack_ns = $realtime - TP_PERIOD_NS / 2.0;
      end
    join

    // The test port leaves its reset at the second tp_clk edge after
    // tp_rst_n rises, so a core reset before that edge counts from it.
    if (core_reset) begin
      counted_ns = reset_ns;
      if (counted_ns < released_ns + 1.5 * TP_PERIOD_NS) begin
        counted_ns = released_ns + 1.5 * TP_PERIOD_NS;
      end
      void'(check_reset_answer(counted_ns, ack_ns, error, rdata, 1'b0));
    end else if (error !== 1'b0) begin
      fail("first request after the test-port reset ended with tp_err");
    end
    if (error === 1'b0) begin
      check_forward_wait(released_ns, ack_ns, TP_FIRST_ACK_EDGE, "tp_rst_n rose");
    end
    if (!write && error === 1'b0 && rdata !== ID_VALUE) begin
      fail($sformatf("read of ID after the test-port reset gave %08h, the dropped answer was %08h",
                     rdata, DROPPED));
    end
    tp_release();

    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
    tp_read_check(REG_LAMBDA, core_reset ? LAMBDA_RESET : DROPPED);
    tp_read_check(REG_T_MAX, core_reset ? reset_value(REG_T_MAX) : (write ? WRITTEN : EARLIER));
    tp_read_check(REG_TP_STATUS, reset_errors);
  endtask

  // ack_ns is the rising edge of tp_clk that raised tp_ack. A request waits
  // until the edge two cycles before that one. A reset before that edge
  // must end it with tp_err within three cycles, and a later one leaves the
  // core's own answer. Returns whether the reset ended the request.
  function automatic bit check_reset_answer(input real reset_ns, input real ack_ns,
                                            input logic error, input logic [31:0] rdata,
                                            input logic answer_error);
    bit ended;

    ended = reset_ns < ack_ns - 2.0 * TP_PERIOD_NS;
    if (ended) begin
      if (ack_ns > reset_ns + TP_RESET_WINDOW * TP_PERIOD_NS) begin
        fail($sformatf("request ended %0.1f ns after the core reset, later than %0d tp_clk cycles",
                       ack_ns - reset_ns, TP_RESET_WINDOW));
      end
      if (error !== 1'b1) begin
        fail($sformatf("request waiting at the core reset ended without tp_err, %0.1f ns after it",
                       ack_ns - reset_ns));
      end
    end else if (error !== answer_error) begin
      fail($sformatf("request answered %0.1f ns after a core reset in its last two cycles gave tp_err %b, expected %b",
                     ack_ns - reset_ns, error, answer_error));
    end
    if (error === 1'b1 && rdata !== '0) begin
      fail($sformatf("request ended with tp_err and tp_rdata %08h", rdata));
    end
    reset_errors += ended;
    return ended;
  endfunction

  // Forwarding waits checked
  int forward_waits = 0;

  // Forwarding wait of a request that the core answered. ack_ns is the
  // rising edge of tp_clk that raised tp_ack. from_ns lies on a rising or a
  // falling edge, and the added 0.75 counts the rising edges after it in
  // either case.
  function automatic void check_forward_wait(input real from_ns, input real ack_ns,
                                             input int earliest, input string after);
    int edges;

    edges = $rtoi((ack_ns - from_ns) / TP_PERIOD_NS + 0.75);
    forward_waits++;
    if (edges < earliest) begin
      fail($sformatf("tp_ack of a core request rose at tp_clk edge %0d after %s, earliest %0d",
                     edges, after, earliest));
    end
  endfunction

  // A core read raised in the first tp_clk cycle after a core reset may end
  // with tp_err while the test port still sees the reset. A retry must not.
  // After a request that the reset ended, ended_ns is the edge that raised
  // its tp_ack, and an answer must keep the forwarding wait from there.
  task automatic read_after_core_reset(input real ended_ns = -1.0);
    logic [31:0] rdata;
    logic        error;
    real         ack_ns;

    tp_req   <= 1'b1;
    tp_we    <= 1'b0;
    tp_addr  <= REG_ID;
    tp_wdata <= '0;
    tp_wait_ack(rdata, error);
    ack_ns = $realtime - TP_PERIOD_NS / 2.0;
    tp_release();
    if (error === 1'b1) begin
      reset_errors++;
      if (rdata !== '0) begin
        fail("failed read after the core reset returned data");
      end
    end else if (rdata !== ID_VALUE) begin
      fail($sformatf("read of ID right after the core reset gave %08h", rdata));
    end else if (ended_ns >= 0.0) begin
      check_forward_wait(ended_ns, ack_ns, TP_ENDED_ACK_EDGE, "a request that a core reset ended");
    end
    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
    tp_read_check(REG_ID, ID_VALUE);
  endtask

  // Test-port reset one cycle into a core read, and a core read in the first
  // cycle after it, whose answer must not be the dropped one
  task automatic test_port_reset();
    logic [31:0] rdata;
    logic        error;
    real         released_ns;
    real         ack_ns;

    tp_write(REG_TP_SCRATCH, 32'h5A5A_C3C3);
    tp_read_check(REG_TP_SCRATCH, 32'h5A5A_C3C3);

    tp_raise(1'b0, REG_T_MAX, 32'h0);
    @(negedge tp_clk);
    tp_rst_n = 1'b0;
    tp_req  <= 1'b0;
    repeat (3) @(negedge tp_clk);
    tp_rst_n    = 1'b1;
    released_ns = $realtime;

    tp_req  <= 1'b1;
    tp_we   <= 1'b0;
    tp_addr <= REG_ID;
    tp_wait_ack(rdata, error);
    ack_ns = $realtime - TP_PERIOD_NS / 2.0;
    tp_release();
    if (error !== 1'b0 || rdata !== ID_VALUE) begin
      fail($sformatf("read of ID right after the test-port reset gave %08h, tp_err %b", rdata, error));
    end else begin
      check_forward_wait(released_ns, ack_ns, TP_FIRST_ACK_EDGE, "tp_rst_n rose");
    end
    tp_read_check(REG_TP_SCRATCH, 32'h0);
    tp_read_check(REG_TP_STATUS, 32'h0);
  endtask

  // Adds a configuration read to the case's north beats, and its reply to
  // the expected status beats when one must be sent
  task automatic add_read(input logic [7:0] address, input logic [15:0] tag,
                          input bit answered, input logic [31:0] data);
    north_words[north_size] = {2'b00, KIND_CONFIG, 1'b0, 7'd0, address, tag, 32'd0};
    north_size++;
    if (answered) begin
      status_words[status_size] = {8'd0, address, tag, data};
      status_size++;
    end
  endtask

  // Replies that wait behind a held s_ready when the core reset comes are
  // never sent, and reads offered from the first cycle after it are answered
  task automatic lost_replies_reset();
    int first;
    int sent;

    // Eight reads fill the reply queue and the input
    south_mode = SOUTH_HOLD;
    first      = north_size;
    for (int i = 0; i < 8; i++) begin
      add_read(REG_ID, 16'hB000 + 16'(i), 1'b0, 32'h0);
    end
    sent = north_sent;
    fork
      send_north(first, north_size, 1'b0);
      begin
        repeat (200) @(negedge clk);
        #1;
        north_stop = 1'b1;
        rst_n      = 1'b0;
      end
    join
    north_stop = 1'b0;
    if (north_sent - sent < 5) begin
      fail($sformatf("only %0d of eight reads taken behind a held s_ready", north_sent - sent));
    end
    repeat (5) @(negedge clk);
    south_mode = SOUTH_READY;
    rst_n      = 1'b1;

    first = north_size;
    add_read(REG_ID,     16'hB100, 1'b1, ID_VALUE);
    add_read(REG_LAMBDA, 16'hB101, 1'b1, LAMBDA_RESET);
    add_read(REG_FRAMES, 16'hB102, 1'b1, 32'h0);
    add_read(REG_STATUS, 16'hB103, 1'b1, 32'h0);
    send_north(first, north_size, 1'b1);
    wait_outputs();
  endtask

  task automatic run_resets();
    logic [31:0] rdata;
    logic        error;
    real         reset_ns;
    real         ack_ns;

    limit_cycles = 150000;
    load_case("smoke");
    reset_both();
    reset_errors = 0;

    // Core reset during a frame's input
    fork
      send_north(0, frame_end(0), 1'b0);
      begin
        wait (north_sent >= 2000);
        @(negedge clk);
        #1;
        north_stop = 1'b1;
        rst_n      = 1'b0;
      end
    join
    north_stop = 1'b0;
    repeat (5) @(negedge clk);

    // Stream and test port in the first cycle after that reset, then a core
    // reset during the passes of the frame
    @(negedge tp_clk);
    rst_n = 1'b1;
    fork
      send_north(0, frame_end(0), 1'b1);
      read_after_core_reset();
    join
    repeat (3000) @(negedge clk);
    if (frames_sent != 0) begin
      fail("parameters sent before the reset during the passes");
    end
    pulse_core_reset(4);

    // rst_n 0 to 6 tp_clk cycles after a test-port write, and after a read
    // of an unknown core address, which ends with tp_err either way
    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
    for (int k = 0; k < 7; k++) begin
      request_across_reset(1'b1, REG_LAMBDA, 32'h0000_0ABC, 1'b0, k, 3 * period_ns);
      request_across_reset(1'b0, UNKNOWN_ADDRESSES[0], 32'h0, 1'b1, k, 3 * period_ns);
    end

    // Test-port reset after a core answer, a request from the first cycle
    // after it, and rst_n from 0 to 9 tp_clk cycles later or not at all
    for (int k = -1; k < 10; k++) begin
      answer_across_test_port_reset(1'b0, k);
      answer_across_test_port_reset(1'b1, k);
    end

    // A 15 ns pulse between two tp_clk edges while a request waits, then a
    // full frame offered from the first cycle after it, with the test-port
    // reset beside it
    tp_raise(1'b1, REG_LAMBDA, 32'h0000_0DEF);
    @(posedge tp_clk);
    #3;
    reset_ns = $realtime;
    rst_n    = 1'b0;
    #15;
    rst_n    = 1'b1;
    fork
      send_north(0, north_size, 1'b1);
      begin
        tp_wait_ack(rdata, error);
        ack_ns = $realtime - TP_PERIOD_NS / 2.0;
        if (error !== 1'b1) begin
          fail("request waiting at a 15 ns core reset ended without tp_err");
        end
        void'(check_reset_answer(reset_ns, ack_ns, error, rdata, 1'b0));
        tp_release();
        repeat (TP_RESET_SETTLE) @(negedge tp_clk);
        tp_read_check(REG_LAMBDA, LAMBDA_RESET);
        tp_read_check(REG_TP_STATUS, reset_errors);

        repeat (2000) @(negedge clk);
        test_port_reset();
      end
    join
    wait_outputs();
    check_counters();

    lost_replies_reset();
    check_counters();
    $display("test port: %0d answered requests checked against the forwarding wait", forward_waits);
  endtask

  // Both resets are held while bist_mode changes
  task automatic run_bist_case(input logic [17:0] expected_fail);
    logic [31:0] state;
    logic        error;
    bit          running_seen;
    int          polls;

    limit_cycles = 150000;
    repeat (2) @(posedge tp_clk);
    bist_mode = 1'b1;
    repeat (2) @(posedge tp_clk);
    @(negedge tp_clk);
    tp_rst_n = 1'b1;
    rst_n    = 1'b1;
    repeat (TP_RESET_SETTLE) @(negedge tp_clk);

    // A core reset while the BIST runs stops it and clears its state
    tp_read_check(REG_BIST_STATE, 32'h0);
    tp_write(REG_BIST_CTRL, 32'h1);
    tp_read_check(REG_BIST_STATE, 32'h1);
    pulse_core_reset(4);
    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
    tp_read_check(REG_BIST_STATE, 32'h0);
    tp_read_check(REG_BIST_FAIL, 32'h0);

    tp_write(REG_BIST_CTRL, 32'h1);
    tp_read_check(REG_BIST_CTRL, 32'h0);

    running_seen = 1'b0;
    polls        = 0;
    do begin
      repeat (16) @(posedge tp_clk);
      tp_access(1'b0, REG_BIST_STATE, 32'h0, state, error);
      running_seen |= state[0];
      polls++;
    end while (!state[1] && polls < 400);

    if (!state[1]) begin
      fail("BIST did not finish");
    end
    if (!running_seen) begin
      fail("BIST_STATE never showed the BIST running");
    end
    tp_read_check(REG_BIST_STATE, 32'h2);
    tp_read_check(REG_BIST_FAIL, {14'd0, expected_fail});

    // Back to functional mode
    rst_n    = 1'b0;
    tp_rst_n = 1'b0;
    repeat (2) @(posedge tp_clk);
    bist_mode = 1'b0;
    repeat (2) @(posedge tp_clk);
    @(negedge tp_clk);
    tp_rst_n = 1'b1;
    rst_n    = 1'b1;
    repeat (TP_RESET_SETTLE) @(negedge tp_clk);
    tp_read_check(REG_BIST_FAIL, 32'h0);
    tp_read_check(REG_BIST_STATE, 32'h0);
  endtask

  // The stuck bit's macro is named by +stuck_macro, which also gives the
  // BIST_FAIL bit: buffer A is bits 8 to 11, buffer B 12 to 15.
  task automatic run_bist_fault();
    string macro;
    int    buffer;
    int    index;

    if (!$value$plusargs("stuck_macro=%s", macro) ||
        $sscanf(macro, "g_label_buffer[%d].g_label[%d]", buffer, index) != 2) begin
      fail("bist_fault needs +stuck_macro=g_label_buffer[B].g_label[M].u_label.u_sram");
      return;
    end
    run_bist_case(18'd1 << (8 + 4 * buffer + index));
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  // Watchdog
  initial begin
    wait (limit_cycles > 0);
    repeat (limit_cycles) @(posedge clk);
    fail($sformatf("watchdog: %s did not finish within %0d cycles (%0d north, %0d/%0d/%0d south beats)",
                   test_name, limit_cycles, north_sent, param_index, label_index, status_index));
    finish_run();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($urandom(seed));
    $display("test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "smoke":          run_smoke();
      "workload":       run_workload();
      "virus":          run_virus();
      "config":         run_config();
      "stalls":         run_stalls();
      "hist_word":      run_hist_word();
      "resets":         run_resets();
      "frame_errors":   run_frame_errors();
      "err_header":     run_err_header();
      "err_saturation": run_err_saturation();
      "bist":           run_bist_case(18'd0);
      "bist_fault":     run_bist_fault();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
