// ============================================================================
// gme_float_fix.sv   Float to saturated 16-bit integer, rounded
// ============================================================================

// result = sat(round(value * 2^shift), 16), halves away from zero, and
// magnitude is the same for a value that is not negative. Both follow the
// value by one cycle.
module gme_float_fix (
  input  logic               clk,
  input  logic [42:0]        value,
  input  logic signed [4:0]  shift,
  output logic signed [15:0] result,
  output logic [14:0]        magnitude
);

  logic signed [10:0] scale;
  logic [4:0]         distance;
  logic               sign_q;
  logic               large_q;
  logic               small_q;
  logic [15:0]        half_q;
  logic [15:0]        rounded;
  logic               saturate;

  // Stage 1: scale, and shift the mantissa to one bit below the binary
  // point. A scale of -16 or more always saturates, and one of -34 or less
  // rounds to zero.
  assign scale    = signed'({value[41], value[41:32]}) + 11'(shift);
  assign distance = 5'(-scale - 11'sd17);

  always_ff @(posedge clk) begin
    sign_q  <= value[42];
    large_q <= (value[31:0] != '0) && (scale >= -11'sd16);
    small_q <= (value[31:0] == '0) || (scale <= -11'sd34);
    half_q  <= value[31:16] >> distance;
  end

  // Stage 2: round and saturate
  assign rounded  = 16'(({1'b0, half_q} + 17'd1) >> 1);
  assign saturate = large_q || rounded[15];

  always_comb begin
    if (small_q) begin
      magnitude = '0;
    end else if (saturate) begin
      magnitude = 15'h7FFF;
    end else begin
      magnitude = rounded[14:0];
    end
  end

  always_comb begin
    if (small_q) begin
      result = '0;
    end else if (sign_q) begin
      result = saturate ? -16'sd32768 : -signed'(rounded);
    end else begin
      result = saturate ? 16'sd32767 : signed'(rounded);
    end
  end

endmodule
