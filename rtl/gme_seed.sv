// ============================================================================
// gme_seed.sv   Histogram peak search and first models
// ============================================================================

module gme_seed
  import gme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   start,
  input  logic                   ws_seed_host,
  input  logic [3:0]             ws_seed_mask,
  input  logic [12:0]            ws_seed_min,
  input  logic [MODELS_BITS-1:0] ws_models,

  output logic                   seed_read,
  output logic [8:0]             seed_addr,
  input  logic [31:0]            seed_data0,
  input  logic [31:0]            seed_data1,

  output logic                   done,
  output logic [MODELS_BITS-1:0] seed_models,
  output logic [3:0]             seed_live
);

  // A word has met all its later neighbours 17 words after it arrives, a row
  // of 16 words and one more
  localparam int WINDOW = 17;

  // --------------------------------------------------------------------------
  // Reads
  // --------------------------------------------------------------------------

  logic       reading_q;
  logic [8:0] read_addr_q;
  logic       returned_q;
  logic       arrived_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q   <= 1'b0;
      read_addr_q <= 9'd0;
      returned_q  <= 1'b0;
      arrived_q   <= 1'b0;
    end else begin
      if (start) begin
        reading_q   <= 1'b1;
        read_addr_q <= 9'd0;
      end else if (reading_q) begin
        reading_q   <= (read_addr_q != 9'd511);
        read_addr_q <= read_addr_q + 9'd1;
      end
      returned_q <= reading_q;
      arrived_q  <= returned_q;
    end
  end

  assign seed_read = reading_q;
  assign seed_addr = read_addr_q;

  // --------------------------------------------------------------------------
  // Sum of the partials
  // --------------------------------------------------------------------------

  // A partial count is at most 4,080 and the sum at most 8,160
  logic        new_valid_q;
  logic [8:0]  new_word_q;
  logic [12:0] new_left_q;
  logic [12:0] new_right_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid_q <= 1'b0;
      new_word_q  <= 9'd0;
    end else begin
      new_valid_q <= arrived_q;
      if (start) begin
        new_word_q <= 9'd0;
      end else if (new_valid_q) begin
        new_word_q <= new_word_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    new_left_q  <= seed_data0[12:0] + seed_data1[12:0];
    new_right_q <= seed_data0[28:16] + seed_data1[28:16];
  end

  // --------------------------------------------------------------------------
  // Neighbour comparisons
  // --------------------------------------------------------------------------

  // The new word holds bins (2k, y) and (2k+1, y). Window entry 1 is the word
  // to its left, 15 to 17 are the words above-right, above and above-left.
  // Each pair of neighbours is compared once: the earlier bin stays a
  // candidate when it is greater or equal, the later one when it is greater.
  logic [WINDOW:1]       window_valid_q;
  logic [WINDOW:1][12:0] window_left_q;
  logic [WINDOW:1][12:0] window_right_q;
  logic [WINDOW:1]       window_left_peak_q;
  logic [WINDOW:1]       window_right_peak_q;

  logic [3:0] column;
  logic [4:0] row;
  logic       use_left;
  logic       use_above;
  logic       use_above_left;
  logic       use_above_right;

  assign column          = new_word_q[3:0];
  assign row             = new_word_q[8:4];
  assign use_left        = new_valid_q && (column != 4'd0);
  assign use_above       = new_valid_q && (row != 5'd0);
  assign use_above_left  = use_left && (row != 5'd0);
  assign use_above_right = use_above && (column != 4'd15);

  logic ge_left;
  logic ge_above_left;
  logic ge_above_on_left;
  logic ge_above_right_on_left;
  logic ge_pair;
  logic ge_above_on_right;
  logic ge_above_right_on_right;
  logic ge_above_right;

  // Earlier bin against later bin
  assign ge_left                 = window_right_q[1]  >= new_left_q;
  assign ge_above_left           = window_right_q[17] >= new_left_q;
  assign ge_above_on_left        = window_left_q[16]  >= new_left_q;
  assign ge_above_right_on_left  = window_right_q[16] >= new_left_q;
  assign ge_pair                 = new_left_q         >= new_right_q;
  assign ge_above_on_right       = window_left_q[16]  >= new_right_q;
  assign ge_above_right_on_right = window_right_q[16] >= new_right_q;
  assign ge_above_right          = window_left_q[15]  >= new_right_q;

  // Candidates of the new word
  logic new_left_peak;
  logic new_right_peak;

  assign new_left_peak  = ge_pair
                          && !(use_left && ge_left)
                          && !(use_above_left && ge_above_left)
                          && !(use_above && (ge_above_on_left || ge_above_right_on_left));
  assign new_right_peak = !ge_pair
                          && !(use_above && (ge_above_on_right || ge_above_right_on_right))
                          && !(use_above_right && ge_above_right);

  // Candidates of the window after this word
  logic [WINDOW:1] left_kept;
  logic [WINDOW:1] right_kept;

  always_comb begin
    left_kept      = window_left_peak_q;
    right_kept     = window_right_peak_q;
    right_kept[1]  = window_right_peak_q[1]  && (!use_left || ge_left);
    left_kept[15]  = window_left_peak_q[15]  && (!use_above_right || ge_above_right);
    left_kept[16]  = window_left_peak_q[16]  && (!use_above || (ge_above_on_left && ge_above_on_right));
    right_kept[16] = window_right_peak_q[16] && (!use_above || (ge_above_right_on_left && ge_above_right_on_right));
    right_kept[17] = window_right_peak_q[17] && (!use_above_left || ge_above_left);
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // The window shifts every cycle. A word leaving entry 17 has met all its
  // later neighbours; the last row leaves behind words that are not valid,
  // which count as absent.
  logic        final_valid_q;
  logic [8:0]  final_word_q;
  logic [12:0] final_left_q;
  logic [12:0] final_right_q;
  logic        final_left_peak_q;
  logic        final_right_peak_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= '0;
      final_valid_q  <= 1'b0;
      final_word_q   <= 9'd0;
    end else begin
      window_valid_q <= {window_valid_q[WINDOW-1:1], new_valid_q};
      final_valid_q  <= window_valid_q[WINDOW];
      if (start) begin
        final_word_q <= 9'd0;
      end else if (final_valid_q) begin
        final_word_q <= final_word_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    window_left_q       <= {window_left_q[WINDOW-1:1], new_left_q};
    window_right_q      <= {window_right_q[WINDOW-1:1], new_right_q};
    window_left_peak_q  <= {left_kept[WINDOW-1:1], new_left_peak};
    window_right_peak_q <= {right_kept[WINDOW-1:1], new_right_peak};
    final_left_q        <= window_left_q[WINDOW];
    final_right_q       <= window_right_q[WINDOW];
    final_left_peak_q   <= left_kept[WINDOW];
    final_right_peak_q  <= right_kept[WINDOW];
  end

  // --------------------------------------------------------------------------
  // Largest peaks
  // --------------------------------------------------------------------------

  // Two neighbours are never both peaks, so a word holds at most one
  logic                 peak_valid;
  logic [12:0]          peak_count;
  logic [9:0]           peak_bin;
  logic [LAYERS-1:0]    list_valid;
  logic [LAYERS*13-1:0] list_counts;
  logic [LAYERS*10-1:0] list_indices;

  assign peak_valid = final_valid_q && (final_left_peak_q || final_right_peak_q);
  assign peak_count = final_right_peak_q ? final_right_q : final_left_q;
  assign peak_bin   = {final_word_q, final_right_peak_q};

  gme_seed_list u_list (
    .clk     (clk),
    .rst_n   (rst_n),
    .clear   (start),
    .insert  (peak_valid),
    .count   (peak_count),
    .index   (peak_bin),
    .valid   (list_valid),
    .counts  (list_counts),
    .indices (list_indices)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= final_valid_q && (final_word_q == 9'd511);
    end
  end

  // --------------------------------------------------------------------------
  // Layers
  // --------------------------------------------------------------------------

  // Peaks below the least count are dropped. With none left, entry 0 is the
  // first bin of the largest count, which is always a peak.
  logic [LAYERS-1:0] peak_live;
  logic [LAYERS-1:0] live;

  for (genvar k = 0; k < LAYERS; k++) begin : g_peak_live
    assign peak_live[k] = list_valid[k] && (list_counts[k*13 +: 13] >= ws_seed_min);
  end

  always_comb begin
    if (ws_seed_host) begin
      live = (ws_seed_mask == 4'd0) ? 4'b0001 : ws_seed_mask;
    end else begin
      live = (peak_live == 4'd0) ? 4'b0001 : peak_live;
    end
  end

  // A bin's centre, 16 * (32 * b - 496), in 1/16 quarter-pel
  for (genvar k = 0; k < LAYERS; k++) begin : g_model
    logic [4:0]            bin_x;
    logic [4:0]            bin_y;
    logic [PARAM_BITS-1:0] a0;
    logic [PARAM_BITS-1:0] b0;
    logic [MODEL_BITS-1:0] model;

    assign bin_x = list_indices[k*10 +: 5];
    assign bin_y = list_indices[k*10 + 5 +: 5];
    assign a0    = {2'b00, bin_x, 9'd0} - 16'd7936;
    assign b0    = {2'b00, bin_y, 9'd0} - 16'd7936;
    assign model = ws_seed_host ? ws_models[k*MODEL_BITS +: MODEL_BITS]
                                : {32'd0, b0, 32'd0, a0};

    // Layers that are not live get zero models
    assign seed_models[k*MODEL_BITS +: MODEL_BITS] = live[k] ? model : '0;
  end

  assign seed_live = live;

endmodule
