// ============================================================================
// gme_float_mul.sv   Pipelined multiplier of the solver's float format
// ============================================================================

// Float format: {sign, exponent[9:0] signed, mantissa[31:0]}, zero is all 0
module gme_float_mul (
  input  logic        clk,
  input  logic [42:0] a,
  input  logic [42:0] b,
  output logic [42:0] product
);

  logic [42:0] a_q;
  logic [42:0] b_q;
  logic [31:0] low_low_q;
  logic [31:0] low_high_q;
  logic [31:0] high_low_q;
  logic [31:0] high_high_q;
  logic        sign_q;
  logic [9:0]  exponent_q;
  logic        zero_q;
  logic [32:0] upper;

  // Operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
  end

  // Partial products of 16 x 16 bits
  always_ff @(posedge clk) begin
    low_low_q   <= a_q[15:0]  * b_q[15:0];
    low_high_q  <= a_q[15:0]  * b_q[31:16];
    high_low_q  <= a_q[31:16] * b_q[15:0];
    high_high_q <= a_q[31:16] * b_q[31:16];
    sign_q      <= a_q[42] ^ b_q[42];
    exponent_q  <= a_q[41:32] + b_q[41:32];
    zero_q      <= (a_q[31:0] == '0) || (b_q[31:0] == '0);
  end

  // Sum and normalize, truncating below bit 31 of the product
  assign upper = 33'(({high_high_q, low_low_q}
                     + {16'd0, low_high_q, 16'd0}
                     + {16'd0, high_low_q, 16'd0}) >> 31);

  always_ff @(posedge clk) begin
    if (zero_q) begin
      product <= '0;
    end else if (upper[32]) begin
      product <= {sign_q, exponent_q + 10'd32, upper[32:1]};
    end else begin
      product <= {sign_q, exponent_q + 10'd31, upper[31:0]};
    end
  end

endmodule
