// ============================================================================
// gme_sram_field.sv   Vector field bank, 512 x 64
// ============================================================================

module gme_sram_field (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata,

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

  // BIST input stage
  // The sequencer sits at the west end, up to 5 mm from a macro, so every
  // BIST signal is registered again beside the macro.
  logic       bist_men_q;
  logic       bist_wen_q;
  logic       bist_ren_q;
  logic [8:0] bist_addr_q;
  logic       bist_data_q;
  logic       bist_check_q;
  logic       bist_expect_q;
  logic       bist_clear_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q    <= 1'b0;
      bist_wen_q    <= 1'b0;
      bist_ren_q    <= 1'b0;
      bist_addr_q   <= '0;
      bist_data_q   <= 1'b0;
      bist_check_q  <= 1'b0;
      bist_expect_q <= 1'b0;
      bist_clear_q  <= 1'b0;
    end else begin
      bist_men_q    <= bist_men;
      bist_wen_q    <= bist_wen;
      bist_ren_q    <= bist_ren;
      bist_addr_q   <= bist_addr;
      bist_data_q   <= bist_data;
      bist_check_q  <= bist_check;
      bist_expect_q <= bist_expect;
      bist_clear_q  <= bist_clear;
    end
  end

  logic [63:0] dout;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({64{bist_data_q}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture at the macro pins
  // The macro holds its output between reads, so the register loads every
  // cycle with no enable in front of it.
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // BIST comparator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bist_check_q && (rdata != {64{bist_expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
