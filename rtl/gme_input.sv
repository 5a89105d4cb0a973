// ============================================================================
// gme_input.sv   North stream decode, field writes and votes
// ============================================================================

module gme_input
  import gme_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        n_valid,
  input  logic [63:0] n_data,
  input  logic [1:0]  n_kind,
  output logic        n_ready,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [7:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_unknown,

  output logic        rep_valid,
  output logic [63:0] rep_data,
  input  logic        rep_ready,

  output logic        field_we,
  output logic [2:0]  field_bank,
  output logic [8:0]  field_addr,
  output logic [63:0] field_wdata,

  output logic        vote_valid,
  output logic [19:0] vote_vector0,
  output logic [19:0] vote_vector1,
  output logic        hist_clear_start,
  input  logic        hist_clear_busy,

  input  logic        field_busy,
  output logic        frame_last,
  output logic        frame_open,
  output logic        frame_abandoned,
  output logic        stray_beat
);

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // Two entries keep one beat a cycle with n_ready from a register. Entry 0
  // is the head, entry 1 fills only while the head waits.
  logic [1:0]       held_q;
  logic [1:0][63:0] data_q;
  logic [1:0][1:0]  kind_q;
  logic             ready_q;
  logic             accept;
  logic             pop;
  logic [1:0]       held_next;

  assign accept = n_valid && ready_q;

  always_comb begin
    held_next = held_q;
    if (pop) begin
      held_next = {1'b0, held_q[1]};
    end
    if (accept) begin
      held_next = held_next[0] ? 2'b11 : 2'b01;
    end
  end

  // n_ready is also low while the histograms are cleared and in BIST mode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q  <= 2'b00;
      ready_q <= 1'b0;
    end else begin
      held_q  <= held_next;
      ready_q <= !held_next[1] && !hist_clear_busy && !bist_mode;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && held_q[1]) begin
      data_q[0] <= data_q[1];
      kind_q[0] <= kind_q[1];
    end else if (accept && (pop || !held_q[0])) begin
      data_q[0] <= n_data;
      kind_q[0] <= n_kind;
    end
    if (accept) begin
      data_q[1] <= n_data;
      kind_q[1] <= n_kind;
    end
  end

  assign n_ready = ready_q;

  // --------------------------------------------------------------------------
  // Head beat
  // --------------------------------------------------------------------------

  logic        head_valid;
  logic [63:0] head;
  logic        head_vectors;
  logic        head_first;
  logic        head_config;
  logic        head_reserved;

  assign head_valid    = held_q[0];
  assign head          = data_q[0];
  assign head_vectors  = head_valid && (kind_q[0] == N_KIND_VECTORS);
  assign head_first    = head_valid && (kind_q[0] == N_KIND_FIRST);
  assign head_config   = head_valid && (kind_q[0] == N_KIND_CONFIG);
  assign head_reserved = head_valid && (kind_q[0] == 2'd3);

  // --------------------------------------------------------------------------
  // Frame
  // --------------------------------------------------------------------------

  logic        open_q;
  logic [11:0] beat_q;
  logic [11:0] beat;
  logic        take_vectors;
  logic        abandon;
  logic        stray;
  logic        take_config;
  logic        last;

  // Vector beats wait while the field is read or the histograms are cleared
  assign take_vectors = ((head_vectors && open_q) || (head_first && !open_q))
                        && !field_busy && !hist_clear_busy;
  assign abandon      = head_first && open_q;
  assign stray        = head_reserved || (head_vectors && !open_q);
  assign take_config  = head_config && (cfg_write || rep_ready);
  assign pop          = take_vectors || stray || take_config;

  assign beat = head_first ? 12'd0 : beat_q;
  assign last = take_vectors && (beat == 12'(BEATS - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      beat_q <= 12'd0;
    end else begin
      if (abandon || last) begin
        open_q <= 1'b0;
      end else if (take_vectors) begin
        open_q <= 1'b1;
      end
      if (take_vectors) begin
        beat_q <= beat + 12'd1;
      end
    end
  end

  // An abandoned frame clears the histograms. The first-pair beat stays at
  // the head and starts its frame once the clear is done.
  assign hist_clear_start = abandon;
  assign frame_abandoned  = abandon;
  assign stray_beat       = stray;
  assign frame_last       = last;
  assign frame_open       = open_q;

  // --------------------------------------------------------------------------
  // Field write and votes
  // --------------------------------------------------------------------------

  logic vectors_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vectors_q <= 1'b0;
    end else begin
      vectors_q <= take_vectors;
    end
  end

  // Beat j goes to bank j mod 8 at address j div 8
  always_ff @(posedge clk) begin
    field_bank  <= beat[2:0];
    field_addr  <= beat[11:3];
    field_wdata <= head;
  end

  // The votes share the field's write data register
  assign field_we     = vectors_q;
  assign vote_valid   = vectors_q;
  assign vote_vector0 = field_wdata[19:0];
  assign vote_vector1 = field_wdata[51:32];

  // --------------------------------------------------------------------------
  // Configuration words
  // --------------------------------------------------------------------------

  // A read waits for room in the reply queue, a write goes at once
  assign cfg_valid = take_config;
  assign cfg_write = head[63];
  assign cfg_addr  = head[55:48];
  assign cfg_wdata = head[31:0];

  // Reply: status, address, tag, data
  assign rep_valid = take_config && !cfg_write;
  assign rep_data  = {7'd0, cfg_unknown, cfg_addr, head[47:32], cfg_unknown ? 32'd0 : cfg_rdata};

endmodule
