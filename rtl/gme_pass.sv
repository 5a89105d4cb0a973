// ============================================================================
// gme_pass.sv   Pass block counter, field reads and lane feed
// ============================================================================

module gme_pass
  import gme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     start,
  output logic                     read_done,
  output logic                     done,

  output logic [FIELD_BANKS-1:0]    field_read_en,
  output logic [FIELD_BANKS*9-1:0]  field_read_addr,
  input  logic [FIELD_BANKS*64-1:0] field_rdata,

  output logic                     lane_valid,
  output logic [LANES*32-1:0]      lane_vector,
  output logic [LANES*7-1:0]       lane_xc,
  output logic [LANES*7-1:0]       lane_yc,
  output logic [LANES-1:0]         lane_first_column,
  output logic [LANES-1:0]         lane_first_row
);

  localparam int LAST_BLOCK = BLOCKS - LANES;
  localparam int LAST_X     = COLUMNS - LANES;

  // From the last read request to the last accumulation: macro read and
  // capture (2), vector select (1), lane up to the residuals (4), relabel
  // input, cost, choice, chain and return (5), label register and sums (2).
  localparam int DRAIN_CYCLES = 14;

  // --------------------------------------------------------------------------
  // Block counter
  // --------------------------------------------------------------------------

  logic        running;
  logic [12:0] block;
  logic [6:0]  column;
  logic [6:0]  row;
  logic        last;

  assign last = (block == 13'(LAST_BLOCK));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      block   <= '0;
      column  <= '0;
      row     <= '0;
    end else if (start) begin
      running <= 1'b1;
      block   <= '0;
      column  <= '0;
      row     <= '0;
    end else if (running) begin
      running <= !last;
      block   <= block + 13'(LANES);
      if (column == 7'(LAST_X)) begin
        column <= '0;
        row    <= row + 7'd1;
      end else begin
        column <= column + 7'(LANES);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Field read requests
  // --------------------------------------------------------------------------

  // The words of one cycle are consecutive, so each bank holds at most one
  // of them: bank k reads when it lies within the cycle's span of words.
  logic [11:0]              word_first;
  logic [1:0]               word_span;
  logic [FIELD_BANKS-1:0]   read_next;
  logic [FIELD_BANKS*9-1:0] addr_next;

  assign word_first = block[12:1];
  assign word_span  = 2'((4'(block[0]) + 4'(LANES - 1)) >> 1);

  for (genvar bank = 0; bank < FIELD_BANKS; bank++) begin : g_request
    logic [2:0] offset;

    assign offset                 = bank[2:0] - word_first[2:0];
    assign read_next[bank]        = running && (offset <= 3'(word_span));
    assign addr_next[bank*9 +: 9] = 9'((word_first + 12'(offset)) >> 3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_read_en <= '0;
      read_done     <= 1'b0;
    end else begin
      field_read_en <= read_next;
      read_done     <= running && last;
    end
  end

  always_ff @(posedge clk) begin
    field_read_addr <= addr_next;
  end

  // --------------------------------------------------------------------------
  // Block position through the read
  // --------------------------------------------------------------------------

  // Request, macro read and capture
  logic [2:0]      read_valid;
  logic [2:0][3:0] read_slot;
  logic [2:0][6:0] read_column;
  logic [2:0][6:0] read_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], running};
    end
  end

  always_ff @(posedge clk) begin
    read_slot   <= {read_slot[1:0], block[3:0]};
    read_column <= {read_column[1:0], column};
    read_row    <= {read_row[1:0], row};
  end

  // --------------------------------------------------------------------------
  // Lane feed
  // --------------------------------------------------------------------------

  // Block b is vector b mod 16 of the eight banks' read data
  logic [15:0][31:0] field_vectors;
  logic [3:0]        slot;
  logic [6:0]        column_now;
  logic [6:0]        row_now;
  logic              first_column;
  logic              first_row;
  logic [6:0]        yc;

  assign field_vectors = field_rdata;
  assign slot          = read_slot[2];
  assign column_now    = read_column[2];
  assign row_now       = read_row[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
    end else begin
      lane_valid <= read_valid[2];
    end
  end

  // LANES divides the row length, so the blocks of one cycle share a row and
  // only lane 0 can hold a block of column 0.
  always_ff @(posedge clk) begin
    first_column <= (column_now == 7'd0);
    first_row    <= (row_now == 7'd0);
    yc           <= row_now - 7'(ROWS / 2);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      lane_vector[lane*32 +: 32] <= field_vectors[slot + 4'(lane)];
      lane_xc[lane*7 +: 7]       <= column_now + 7'(lane) - 7'(COLUMNS / 2);
    end

    assign lane_yc[lane*7 +: 7] = yc;
    assign lane_first_row[lane] = first_row;
  end

  assign lane_first_column = LANES'(first_column);

  // --------------------------------------------------------------------------
  // Pass end
  // --------------------------------------------------------------------------

  logic [3:0] drain;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
      done  <= 1'b0;
    end else begin
      if (read_done) begin
        drain <= 4'(DRAIN_CYCLES - 1);
      end else if (drain != '0) begin
        drain <= drain - 4'd1;
      end
      done <= (drain == 4'd1);
    end
  end

endmodule
