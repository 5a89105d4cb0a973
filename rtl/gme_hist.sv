// ============================================================================
// gme_hist.sv   Partial histograms: votes, clear and seed reads
// ============================================================================

module gme_hist (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vote_valid,
  input  logic [19:0] vote_vector0,
  input  logic [19:0] vote_vector1,

  input  logic        clear_start,
  output logic        clear_busy,

  input  logic        seed_read,
  input  logic [8:0]  seed_addr,
  output logic [31:0] seed_data0,
  output logic [31:0] seed_data1,

  output logic [1:0]  a_men,
  output logic [17:0] a_addr,
  input  logic [63:0] a_rdata,
  output logic [1:0]  b_men,
  output logic [17:0] b_addr,
  output logic [63:0] b_din
);

  // --------------------------------------------------------------------------
  // Clear sequence
  // --------------------------------------------------------------------------

  logic       clear_busy_q;
  logic [9:0] clear_count_q;
  logic       clear_write;
  logic       capture_vote_q;

  // Clear writes start once no vote is left to read, so that a vote in
  // flight when clear_start arrives cannot write its count back afterwards.
  assign clear_write = clear_busy_q && !clear_count_q[9] && !vote_valid && !capture_vote_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy_q  <= 1'b1;
      clear_count_q <= 10'd0;
    end else if (clear_start) begin
      clear_busy_q  <= 1'b1;
      clear_count_q <= 10'd0;
    end else if (clear_write) begin
      clear_count_q <= clear_count_q + 10'd1;
    end else if (clear_count_q[9]) begin
      clear_busy_q  <= 1'b0;
    end
  end

  assign clear_busy = clear_busy_q;

  // --------------------------------------------------------------------------
  // Pipeline control, shared by both macros
  // --------------------------------------------------------------------------

  // Stages: read (port A address), capture (the wrapper registers the word),
  // write (port B). A seed read writes zero one cycle after its read, a clear
  // word is written straight from the counter.
  logic write_valid_q;
  logic write_vote_q;
  logic last_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_vote_q <= 1'b0;
      write_valid_q  <= 1'b0;
      write_vote_q   <= 1'b0;
      last_valid_q   <= 1'b0;
    end else begin
      capture_vote_q <= vote_valid;
      write_valid_q  <= capture_vote_q || seed_read || clear_write;
      write_vote_q   <= capture_vote_q;
      last_valid_q   <= write_valid_q;
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write pipeline of each macro
  // --------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_rmw
    logic [19:0] vector;
    logic [9:0]  bin;
    logic [8:0]  vote_word;
    logic [8:0]  read_addr;
    logic [8:0]  capture_addr_q;
    logic        capture_upper_q;
    logic [8:0]  write_addr_q;
    logic        write_upper_q;
    logic        hit_last_q;
    logic        hit_older_q;
    logic [8:0]  last_addr_q;
    logic [31:0] last_data_q;
    logic [31:0] older_data_q;
    logic [31:0] old_word;
    logic [15:0] count;
    logic [15:0] count_next;
    logic [31:0] new_word;

    // Bin of a vote
    // bx = (vx + 512) >> 5 is vx[9:5] with the sign inverted, likewise by.
    // Bins 2m and 2m + 1 share word m, bin bit 0 picks the half word.
    assign vector    = half ? vote_vector1 : vote_vector0;
    assign bin       = {~vector[19], vector[18:15], ~vector[9], vector[8:5]};
    assign vote_word = bin[9:1];
    assign read_addr = seed_read ? seed_addr : vote_word;

    // Port A, held off a word that port B writes at the same edge
    assign a_addr[half*9 +: 9] = read_addr;
    assign a_men[half]         = (vote_valid || seed_read)
                                 && !(write_valid_q && (read_addr == write_addr_q));

    // Forwarding hits, found in the capture cycle
    // The macro's word misses the writes at the edge of its read and at the
    // next edge, so the later of those to the same word replaces it.
    always_ff @(posedge clk) begin
      capture_addr_q  <= vote_word;
      capture_upper_q <= bin[0];
      hit_last_q      <= write_valid_q && (capture_addr_q == write_addr_q);
      hit_older_q     <= last_valid_q && (capture_addr_q == last_addr_q);
      write_upper_q   <= capture_upper_q;
      last_addr_q     <= write_addr_q;
      last_data_q     <= b_din[half*32 +: 32];
      older_data_q    <= last_data_q;
    end

    // Write address
    always_ff @(posedge clk) begin
      if (clear_write) begin
        write_addr_q <= clear_count_q[8:0];
      end else if (seed_read) begin
        write_addr_q <= seed_addr;
      end else begin
        write_addr_q <= capture_addr_q;
      end
    end

    // Increment
    assign old_word   = hit_last_q  ? last_data_q  :
                        hit_older_q ? older_data_q : a_rdata[half*32 +: 32];
    assign count      = write_upper_q ? old_word[31:16] : old_word[15:0];
    assign count_next = count + 16'd1;
    assign new_word   = write_upper_q ? {count_next, old_word[15:0]} : {old_word[31:16], count_next};

    // Port B
    assign b_men[half]          = write_valid_q;
    assign b_addr[half*9 +: 9]  = write_addr_q;
    assign b_din[half*32 +: 32] = write_vote_q ? new_word : 32'd0;
  end

  // --------------------------------------------------------------------------
  // Seed reads
  // --------------------------------------------------------------------------

  assign seed_data0 = a_rdata[31:0];
  assign seed_data1 = a_rdata[63:32];

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // A seed read takes the macro word as it is, with no forwarding, so no
  // vote or clear write may be in flight
  seed_read_alone : assert property (
    @(posedge clk) disable iff (!rst_n)
      !(seed_read && (vote_valid || capture_vote_q || write_vote_q || clear_busy_q))
  );

  votes_after_clear : assert property (
    @(posedge clk) disable iff (!rst_n)
      !(vote_valid && clear_busy_q)
  );

endmodule
