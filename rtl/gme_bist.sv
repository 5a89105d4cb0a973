// ============================================================================
// gme_bist.sv   March C- sequencer for all macros
// ============================================================================

module gme_bist (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_mode,
  input  logic       start,
  output logic       running,
  output logic       done,
  output logic       men,
  output logic       wen,
  output logic       ren,
  output logic [8:0] addr,
  output logic       data,
  output logic       check,
  output logic       expect_one,
  output logic       clear
);

  // --------------------------------------------------------------------------
  // March elements
  // --------------------------------------------------------------------------

  // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
  // 4 down (r1, w0), 5 up (r0). Bit 0 of the element is the value written,
  // and its inverse the value read.
  localparam logic [2:0] FIRST_PAIR   = 3'd1;
  localparam logic [2:0] LAST_PAIR    = 3'd4;
  localparam logic [2:0] FIRST_DOWN   = 3'd3;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [8:0] TOP_ADDRESS  = 9'd511;

  logic [2:0] element;
  logic       phase;

  logic       start_run;
  logic       pair;
  logic       descending;
  logic       last_address;
  logic       final_op;
  logic [2:0] next_element;
  logic       next_phase;
  logic [8:0] next_addr;
  logic       next_pair;

  logic       read_q;
  logic       expect_q;
  logic       final_q;
  logic       final_qq;
  logic       final_qqq;

  assign start_run = start && bist_mode && !running;

  // Current operation
  assign pair         = (element >= FIRST_PAIR) && (element <= LAST_PAIR);
  assign descending   = (element >= FIRST_DOWN) && (element <= LAST_PAIR);
  assign last_address = descending ? (addr == 9'd0) : (addr == TOP_ADDRESS);
  assign final_op     = (element == LAST_ELEMENT) && last_address;

  // Next operation
  always_comb begin
    next_element = element;
    next_phase   = 1'b0;
    next_addr    = addr;

    if (pair && !phase) begin
      next_phase = 1'b1;
    end else if (last_address) begin
      next_element = element + 3'd1;
    end else if (descending) begin
      next_addr = addr - 9'd1;
    end else begin
      next_addr = addr + 9'd1;
    end

    if (next_element != element) begin
      next_addr = ((next_element >= FIRST_DOWN) && (next_element <= LAST_PAIR)) ? TOP_ADDRESS : 9'd0;
    end
  end

  assign next_pair = (next_element >= FIRST_PAIR) && (next_element <= LAST_PAIR);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      done    <= 1'b0;
      clear   <= 1'b0;
      element <= '0;
      phase   <= 1'b0;
      addr    <= '0;
      men     <= 1'b0;
      wen     <= 1'b0;
      ren     <= 1'b0;
      data    <= 1'b0;
    end else begin
      clear <= start_run;

      if (start_run) begin
        running <= 1'b1;
        done    <= 1'b0;
        element <= '0;
        phase   <= 1'b0;
        addr    <= '0;
        men     <= 1'b1;
        wen     <= 1'b1;
        ren     <= 1'b0;
        data    <= 1'b0;
      end else if (men) begin
        if (final_op) begin
          men <= 1'b0;
          ren <= 1'b0;
        end else begin
          element <= next_element;
          phase   <= next_phase;
          addr    <= next_addr;
          wen     <= next_phase || (next_element == 3'd0);
          ren     <= (next_pair && !next_phase) || (next_element == LAST_ELEMENT);
          data    <= next_element[0];
        end
      end

      if (final_qqq) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
    end
  end

  // Read checks
  // A read's data is captured at the macro one edge after the read, so its
  // comparison comes two cycles after the operation. The wrappers register
  // every BIST signal once more, which delays both alike, so the run ends
  // one cycle later to take the last comparison.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q     <= 1'b0;
      expect_q   <= 1'b0;
      final_q    <= 1'b0;
      final_qq   <= 1'b0;
      final_qqq  <= 1'b0;
      check      <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      read_q     <= men && ren;
      expect_q   <= !element[0];
      final_q    <= men && final_op;
      final_qq   <= final_q;
      final_qqq  <= final_qq;
      check      <= read_q;
      expect_one <= expect_q;
    end
  end

endmodule
