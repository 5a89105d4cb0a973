// ============================================================================
// gme_float_recip.sv   Float reciprocal by restoring division
// ============================================================================

// The operand's sign is not read, because it is positive. Two quotient bits
// a cycle; the result is valid 17 cycles after load and holds until the
// next load.
module gme_float_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [41:0] operand,
  output logic [42:0] reciprocal
);

  localparam logic [31:0] HALF = 32'h8000_0000;

  logic [4:0]  count_q;
  logic [31:0] divisor_q;
  logic [31:0] remainder_q;
  logic [31:0] quotient_q;
  logic [9:0]  exponent_q;
  logic        power_q;

  logic [32:0] first_shifted;
  logic [32:0] first_difference;
  logic        first_bit;
  logic [31:0] first_remainder;
  logic [32:0] second_shifted;
  logic [32:0] second_difference;
  logic        second_bit;
  logic [31:0] second_remainder;

  // Two restoring steps. The remainder stays below the divisor, so each
  // difference fits 33 bits and its sign is the inverted quotient bit.
  assign first_shifted     = {remainder_q, 1'b0};
  assign first_difference  = first_shifted - {1'b0, divisor_q};
  assign first_bit         = !first_difference[32];
  assign first_remainder   = first_bit ? first_difference[31:0] : first_shifted[31:0];
  assign second_shifted    = {first_remainder, 1'b0};
  assign second_difference = second_shifted - {1'b0, divisor_q};
  assign second_bit        = !second_difference[32];
  assign second_remainder  = second_bit ? second_difference[31:0] : second_shifted[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (load) begin
      count_q <= 5'd16;
    end else if (count_q != '0) begin
      count_q <= count_q - 5'd1;
    end
  end

  // 2^63 / m starts from the remainder 2^31. A mantissa of exactly 2^31
  // gives the quotient 2^32, which is taken as 2^31 one exponent higher.
  always_ff @(posedge clk) begin
    if (load) begin
      divisor_q   <= operand[31:0];
      remainder_q <= HALF;
      exponent_q  <= (operand[31:0] == HALF) ? (~operand[41:32] - 10'd61) : (~operand[41:32] - 10'd62);
      power_q     <= (operand[31:0] == HALF);
    end else if (count_q != '0) begin
      remainder_q <= second_remainder;
      quotient_q  <= {quotient_q[29:0], first_bit, second_bit};
    end
  end

  assign reciprocal = {1'b0, exponent_q, power_q ? HALF : quotient_q};

endmodule
