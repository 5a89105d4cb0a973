// ============================================================================
// RM_IHPSG13_1P_256x16_c2_bm_bist.sv   Label macro model with stuck bit
// ============================================================================

`timescale 1ns / 1ps

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM
);

  // --------------------------------------------------------------------------
  // Stuck bit
  // --------------------------------------------------------------------------

  // The fault is armed in the one instance whose path ends with +stuck_macro,
  // so a bench can place it without naming anything inside the design.
  // Backslashes and spaces are dropped first, because a flattened netlist
  // escapes the generate names.
  string       instance_path;
  string       stuck_macro;
  int          stuck_bit;
  int          stuck_value;
  logic [15:0] stuck_mask;
  logic [15:0] stuck_ones;

  function automatic string plain(input string text);
    string result;

    result = "";
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] != "\\" && text[i] != " ") begin
        result = {result, text.substr(i, i)};
      end
    end
    return result;
  endfunction

  function automatic bit ends_with(input string text, input string tail);
    if (tail.len() == 0 || tail.len() > text.len()) begin
      return 1'b0;
    end
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    instance_path = plain($sformatf("%m"));
    stuck_mask    = '0;
    stuck_ones    = '0;
    stuck_bit     = 0;
    stuck_value   = 1;

    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      void'($value$plusargs("stuck_bit=%d", stuck_bit));
      void'($value$plusargs("stuck_value=%d", stuck_value));
      if (ends_with(instance_path, plain(stuck_macro))) begin
        stuck_mask = 16'd1 << stuck_bit;
        stuck_ones = (stuck_value != 0) ? stuck_mask : '0;
        $display("%m: bit %0d stuck at %0d", stuck_bit, stuck_value != 0);
      end
    end
  end

  function automatic logic [15:0] cell_value(input logic [15:0] word);
    return (word & ~stuck_mask) | stuck_ones;
  endfunction

  // --------------------------------------------------------------------------
  // Port select
  // --------------------------------------------------------------------------

  wire        clock  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  wire        write  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  wire        read   = A_BIST_EN ? A_BIST_REN  : A_REN;
  wire [7:0]  addr   = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [15:0] din    = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  wire [15:0] mask   = A_BIST_EN ? A_BIST_BM   : A_BM;

  // --------------------------------------------------------------------------
  // Array and read register
  // --------------------------------------------------------------------------

  logic [15:0] memory [256];
  logic [15:0] dout;
  logic [15:0] written;

  assign written = cell_value((memory[addr] & ~mask) | (din & mask));

  // A write with read enabled returns the new word
  always @(posedge clock) begin
    if (enable && write) begin
      memory[addr] <= written;
      if (read) begin
        dout <= written;
      end
    end else if (enable && read) begin
      dout <= cell_value(memory[addr]);
    end
  end

  assign A_DOUT = dout;

endmodule
