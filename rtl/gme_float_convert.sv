// ============================================================================
// gme_float_convert.sv   Integer sum to float conversion
// ============================================================================

module gme_float_convert (
  input  logic        clk,
  input  logic [29:0] value,
  output logic [42:0] converted
);

  logic        sign_q;
  logic [29:0] magnitude_q;
  logic [4:0]  zeros;
  logic [31:0] shifted;

  // Stage 1: sign and magnitude
  always_ff @(posedge clk) begin
    sign_q      <= value[29];
    magnitude_q <= value[29] ? (~value + 30'd1) : value;
  end

  // Stage 2: normalize
  gme_float_lzc #(
    .WIDTH      (30),
    .COUNT_BITS (5)
  ) u_zeros (
    .value (magnitude_q),
    .count (zeros)
  );

  assign shifted = {magnitude_q, 2'b00} << zeros;

  always_ff @(posedge clk) begin
    if (magnitude_q == '0) begin
      converted <= '0;
    end else begin
      converted <= {sign_q, 10'h3FE - {5'd0, zeros}, shifted};
    end
  end

endmodule
