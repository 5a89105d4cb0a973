// ============================================================================
// gme_seed_list.sv   Four largest histogram peaks in count order
// ============================================================================

module gme_seed_list
  import gme_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 insert,
  input  logic [12:0]          count,
  input  logic [9:0]           index,
  output logic [LAYERS-1:0]    valid,
  output logic [LAYERS*13-1:0] counts,
  output logic [LAYERS*10-1:0] indices
);

  logic [LAYERS-1:0]       valid_q;
  logic [LAYERS-1:0][12:0] count_q;
  logic [LAYERS-1:0][9:0]  index_q;
  logic [LAYERS-1:0]       ahead;

  // Peaks arrive in raster order. A new peak goes ahead only of entries that
  // it strictly exceeds, so of two equal counts the lower bin stays first.
  for (genvar i = 0; i < LAYERS; i++) begin : g_ahead
    assign ahead[i] = !valid_q[i] || (count > count_q[i]);
  end

  // Entry validity
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else if (clear) begin
      valid_q <= '0;
    end else if (insert) begin
      valid_q <= {valid_q[LAYERS-2:0], 1'b1};
    end
  end

  // Insertion, the entries behind it move down one place
  always_ff @(posedge clk) begin
    if (insert && ahead[0]) begin
      count_q[0] <= count;
      index_q[0] <= index;
    end
    for (int i = 1; i < LAYERS; i++) begin
      if (insert && ahead[i]) begin
        count_q[i] <= ahead[i-1] ? count_q[i-1] : count;
        index_q[i] <= ahead[i-1] ? index_q[i-1] : index;
      end
    end
  end

  assign valid   = valid_q;
  assign counts  = count_q;
  assign indices = index_q;

endmodule
