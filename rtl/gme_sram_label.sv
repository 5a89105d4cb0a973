// ============================================================================
// gme_sram_label.sv   Label buffer macro, 256 x 16
// ============================================================================

module gme_sram_label (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [15:0] din,
  output logic [15:0] rdata,

  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [15:0] dout;
  logic        bist_in_range;
  logic [1:0]  bist_in_range_q;

  // The sequencer sweeps 512 words; this macro takes part below 256
  assign bist_in_range = !bist_addr[8];

  RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men & bist_in_range),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}})
  );

  // Read capture at the macro pins
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // BIST comparator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_in_range_q <= 2'b00;
      bist_fail       <= 1'b0;
    end else begin
      bist_in_range_q <= {bist_in_range_q[0], bist_in_range};
      if (bist_clear) begin
        bist_fail <= 1'b0;
      end else if (bist_check && bist_in_range_q[1] && (rdata != {16{bist_expect}})) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
