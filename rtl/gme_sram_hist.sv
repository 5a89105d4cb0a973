// ============================================================================
// gme_sram_hist.sv   Partial histogram macro, two-port 512 x 32
// ============================================================================

module gme_sram_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,

  input  logic        a_men,
  input  logic [8:0]  a_addr,
  output logic [31:0] a_rdata,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,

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

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // Port A reads and port B writes, in function and in BIST alike
  RM_IHPSG13_2P_512x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (a_men),
    .A_ADDR      (a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (32'd0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_mode),
    .A_BIST_MEN  (bist_men_q & bist_ren_q),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (b_men),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_mode),
    .B_BIST_MEN  (bist_men_q & bist_wen_q),
    .B_BIST_WEN  (bist_wen_q),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr_q),
    .B_BIST_DIN  ({32{bist_data_q}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // Read capture at the macro pins
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
  end

  // BIST comparator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (bist_check_q && (a_rdata != {32{bist_expect_q}})) begin
      bist_fail <= 1'b1;
    end
  end

  // The macro does not resolve a read and a write of one word at one edge
  no_read_write_collision : assert property (
    @(posedge clk) disable iff (!rst_n)
      !(!bist_mode && a_men && b_men && (a_addr == b_addr))
  );

endmodule
