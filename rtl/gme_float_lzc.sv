// ============================================================================
// gme_float_lzc.sv   Leading-zero count for the solver's normalizers
// ============================================================================

module gme_float_lzc #(
  parameter int WIDTH      = 35,
  parameter int COUNT_BITS = 6
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0] reversed;
  logic [WIDTH-1:0] leading_one;

  // Isolate the leading one
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      reversed[i] = value[WIDTH-1-i];
    end
  end

  assign leading_one = reversed & (~reversed + 1'b1);

  // Encode its position, WIDTH for a zero value
  always_comb begin
    for (int k = 0; k < COUNT_BITS; k++) begin
      count[k] = 1'b0;
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> k) & 1) == 1) begin
          count[k] = count[k] | leading_one[i];
        end
      end
      if (((WIDTH >> k) & 1) == 1) begin
        count[k] = count[k] | (value == '0);
      end
    end
  end

endmodule
