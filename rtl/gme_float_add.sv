// ============================================================================
// gme_float_add.sv   Pipelined float subtractor of the solver
// ============================================================================

// difference = a - b. a is taken one cycle before b, so that a can come from
// the register file while b comes straight from the multiplier.
module gme_float_add (
  input  logic        clk,
  input  logic [42:0] a,
  input  logic [42:0] b,
  input  logic        zero_b,
  output logic [42:0] difference
);

  logic [42:0] a_q;
  logic        a_zero;
  logic        b_zero;
  logic        a_above;
  logic        a_larger;
  logic [10:0] a_excess;
  logic [10:0] b_excess;
  logic [10:0] distance;
  logic [31:0] smaller;
  logic [33:0] aligned;

  logic [33:0] larger_q;
  logic [33:0] smaller_q;
  logic [9:0]  exponent_q;
  logic        sign_q;
  logic        subtract_q;
  logic [34:0] total;
  logic [5:0]  zeros;

  logic [34:0] total_q;
  logic [5:0]  zeros_q;
  logic [9:0]  exponent_qq;
  logic        sign_qq;
  logic [31:0] normalized;

  always_ff @(posedge clk) begin
    a_q <= a;
  end

  // Stage 1: order by magnitude and align. The subtrahend b enters with its
  // sign inverted, and zero_b takes it as zero.
  assign a_zero   = (a_q[31:0] == '0);
  assign b_zero   = zero_b || (b[31:0] == '0);
  assign a_above  = ({~a_q[41], a_q[40:0]} >= {~b[41], b[40:0]});
  assign a_larger = b_zero || (!a_zero && a_above);
  assign a_excess = {a_q[41], a_q[41:32]} - {b[41], b[41:32]};
  assign b_excess = {b[41], b[41:32]} - {a_q[41], a_q[41:32]};
  assign distance = a_larger ? a_excess : b_excess;
  assign smaller  = a_larger ? (b_zero ? '0 : b[31:0]) : a_q[31:0];
  assign aligned  = (distance >= 11'd34) ? '0 : ({smaller, 2'b00} >> distance[5:0]);

  always_ff @(posedge clk) begin
    larger_q   <= a_larger ? {a_q[31:0], 2'b00} : {b[31:0], 2'b00};
    smaller_q  <= aligned;
    exponent_q <= a_larger ? a_q[41:32] : b[41:32];
    sign_q     <= a_larger ? a_q[42] : ~b[42];
    subtract_q <= (a_q[42] == b[42]);
  end

  // Stage 2: add or subtract, count leading zeros
  assign total = subtract_q ? ({1'b0, larger_q} - {1'b0, smaller_q})
                            : ({1'b0, larger_q} + {1'b0, smaller_q});

  gme_float_lzc #(
    .WIDTH      (35),
    .COUNT_BITS (6)
  ) u_zeros (
    .value (total),
    .count (zeros)
  );

  always_ff @(posedge clk) begin
    total_q     <= total;
    zeros_q     <= zeros;
    exponent_qq <= exponent_q;
    sign_qq     <= sign_q;
  end

  // Stage 3: normalize, truncating
  assign normalized = 32'((total_q << zeros_q) >> 3);

  always_ff @(posedge clk) begin
    if (total_q == '0) begin
      difference <= '0;
    end else begin
      difference <= {sign_qq, exponent_qq + 10'd1 - {4'd0, zeros_q}, normalized};
    end
  end

endmodule
