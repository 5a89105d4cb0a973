// ============================================================================
// gme_relabel.sv   Raster-order label choice and label writes
// ============================================================================

module gme_relabel
  import gme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   pass_start,
  input  logic                                   pass_buffer,
  input  logic [11:0]                            ws_lambda,
  input  logic [LAYERS-1:0]                      live,

  input  logic                                   res_valid,
  input  logic [LANES*LAYERS*RESIDUAL_BITS-1:0]  res_residuals,
  input  logic [LANES-1:0]                       res_first_column,
  input  logic [LANES-1:0]                       res_first_row,

  output logic                                   label_valid,
  output logic [LANES*2-1:0]                     labels,

  output logic                                   lwr_valid,
  output logic                                   lwr_buffer,
  output logic [1:0]                             lwr_macro,
  output logic [7:0]                             lwr_addr,
  output logic [15:0]                            lwr_data
);

  localparam int COST_BITS  = RESIDUAL_BITS + 2;
  localparam int ROW_CYCLES = COLUMNS / LANES;

  // The upper label of a block in the cost stage was chosen ROW_CYCLES cycles
  // earlier, and the chain register already holds those of three cycles back.
  // The row buffer shifts every cycle, which holds because a pass sends one
  // cycle of blocks every cycle without a gap.
  localparam int ROW_DEPTH  = ROW_CYCLES - 3;

  // Least cost among the candidate layers, ties to the lower layer
  function automatic logic [1:0] least_cost(
    input logic [LAYERS-1:0][COST_BITS-1:0] cost,
    input logic [LAYERS-1:0]                candidate
  );
    logic                 low_take;
    logic                 high_take;
    logic                 low_live;
    logic                 high_live;
    logic [COST_BITS-1:0] low_cost;
    logic [COST_BITS-1:0] high_cost;

    low_take  = candidate[0] && (!candidate[1] || (cost[0] <= cost[1]));
    high_take = candidate[2] && (!candidate[3] || (cost[2] <= cost[3]));
    low_live  = candidate[0] || candidate[1];
    high_live = candidate[2] || candidate[3];
    low_cost  = low_take  ? cost[0] : cost[1];
    high_cost = high_take ? cost[2] : cost[3];

    if (low_live && (!high_live || (low_cost <= high_cost))) begin
      return {1'b0, !low_take};
    end
    return {1'b1, !high_take};
  endfunction

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                                  in_valid;
  logic [LANES*LAYERS*RESIDUAL_BITS-1:0] in_residuals;
  logic [LANES-1:0]                      in_first_column;
  logic [LANES-1:0]                      in_first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_residuals    <= res_residuals;
    in_first_column <= res_first_column;
    in_first_row    <= res_first_row;
  end

  // --------------------------------------------------------------------------
  // Costs with the upper penalty
  // --------------------------------------------------------------------------

  logic [COST_BITS-1:0]                        penalty_single;
  logic [COST_BITS-1:0]                        penalty_double;
  logic [ROW_DEPTH-1:0][LANES-1:0][1:0]        row_labels;
  logic [LANES-1:0][LAYERS-1:0][COST_BITS-1:0] cost_same_next;
  logic [LANES-1:0][LAYERS-1:0][COST_BITS-1:0] cost_other_next;
  logic [LANES-1:0][LAYERS-1:0][COST_BITS-1:0] cost_same;
  logic [LANES-1:0][LAYERS-1:0][COST_BITS-1:0] cost_other;
  logic                                        cost_valid;

  assign penalty_single = COST_BITS'(ws_lambda);
  assign penalty_double = COST_BITS'({ws_lambda, 1'b0});

  // Cost of each layer when it equals the left label and when it does not
  for (genvar lane = 0; lane < LANES; lane++) begin : g_cost
    logic [1:0] up;
    logic       left_counts;

    assign up          = row_labels[ROW_DEPTH-1][lane];
    assign left_counts = !in_first_column[lane];

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      logic [RESIDUAL_BITS-1:0] residual;
      logic                     up_counts;
      logic [COST_BITS-1:0]     penalty_same;
      logic [COST_BITS-1:0]     penalty_other;

      assign residual  = in_residuals[(lane*LAYERS + layer)*RESIDUAL_BITS +: RESIDUAL_BITS];
      assign up_counts = !in_first_row[lane] && (up != layer[1:0]);

      assign penalty_same  = up_counts ? penalty_single : '0;
      assign penalty_other = (up_counts && left_counts) ? penalty_double :
                             (up_counts || left_counts) ? penalty_single : '0;

      assign cost_same_next[lane][layer]  = COST_BITS'(residual) + penalty_same;
      assign cost_other_next[lane][layer] = COST_BITS'(residual) + penalty_other;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    cost_same  <= cost_same_next;
    cost_other <= cost_other_next;
  end

  // --------------------------------------------------------------------------
  // Choice for each possible left label
  // --------------------------------------------------------------------------

  logic [LANES-1:0][LAYERS-1:0][1:0] choice_next;
  logic [LANES-1:0][LAYERS-1:0][1:0] choice;
  logic                              choice_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_choice
    for (genvar left = 0; left < LAYERS; left++) begin : g_left
      logic [LAYERS-1:0][COST_BITS-1:0] candidate_cost;

      for (genvar layer = 0; layer < LAYERS; layer++) begin : g_pick
        assign candidate_cost[layer] = (layer == left) ? cost_same[lane][layer] : cost_other[lane][layer];
      end

      assign choice_next[lane][left] = least_cost(candidate_cost, live);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= cost_valid;
    end
  end

  always_ff @(posedge clk) begin
    choice <= choice_next;
  end

  // --------------------------------------------------------------------------
  // Chain across the lanes
  // --------------------------------------------------------------------------

  logic [LANES-1:0][1:0] chain;
  logic [LANES-1:0][1:0] chain_labels;
  logic [1:0]            chain_left;
  logic                  chain_valid;

  always_comb begin
    logic [1:0] left;

    left = chain_left;
    for (int lane = 0; lane < LANES; lane++) begin
      chain[lane] = choice[lane][left];
      left        = chain[lane];
    end
  end

  // The chain register loads only with valid choices, so that stale choices
  // after a pass do not keep it toggling. The last lane's label has a copy of
  // its own for the next cycle's chain, so that the feedback net drives only
  // the first lane's select and not the row buffer, words and lanes.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_valid  <= 1'b0;
      chain_labels <= '0;
      chain_left   <= '0;
    end else begin
      chain_valid <= choice_valid;
      if (choice_valid) begin
        chain_labels <= chain;
        chain_left   <= chain[LANES-1];
      end
    end
  end

  // Row buffer
  always_ff @(posedge clk) begin
    row_labels <= {row_labels[ROW_DEPTH-2:0], chain_labels};
  end

  // --------------------------------------------------------------------------
  // Labels back to the lanes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_valid <= 1'b0;
    end else begin
      label_valid <= chain_valid;
    end
  end

  always_ff @(posedge clk) begin
    labels <= chain_labels;
  end

  // --------------------------------------------------------------------------
  // Label words
  // --------------------------------------------------------------------------

  logic [2:0]  word_slot;
  logic [9:0]  word_count;
  logic [15:0] word_partial;
  logic [31:0] word_merged;
  logic        word_complete;

  assign word_merged   = {16'b0, word_partial} | (32'(chain_labels) << {word_slot, 1'b0});
  assign word_complete = (4'(word_slot) + 4'(LANES)) >= 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_slot    <= '0;
      word_count   <= '0;
      word_partial <= '0;
    end else if (pass_start) begin
      word_slot    <= '0;
      word_count   <= '0;
      word_partial <= '0;
    end else if (chain_valid) begin
      word_slot <= word_slot + 3'(LANES);
      if (word_complete) begin
        word_count   <= word_count + 10'd1;
        word_partial <= word_merged[31:16];
      end else begin
        word_partial <= word_merged[15:0];
      end
    end
  end

  // Write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lwr_valid <= 1'b0;
    end else begin
      lwr_valid <= chain_valid && word_complete;
    end
  end

  always_ff @(posedge clk) begin
    lwr_buffer <= pass_buffer;
    lwr_macro  <= word_count[1:0];
    lwr_addr   <= word_count[9:2];
    lwr_data   <= word_merged[15:0];
  end

endmodule
