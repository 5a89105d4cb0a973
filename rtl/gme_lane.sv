// ============================================================================
// gme_lane.sv   Fit lane: prediction, residuals, inlier sums
// ============================================================================

module gme_lane
  import gme_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,
  input  logic                             pass_start,
  input  logic [MODELS_BITS-1:0]           models,
  input  logic [LAYERS*THRESHOLD_BITS-1:0] thresholds,
  input  logic [11:0]                      ws_err_max,

  input  logic                             in_valid,
  input  logic [31:0]                      in_vector,
  input  logic [6:0]                       in_xc,
  input  logic [6:0]                       in_yc,
  input  logic                             in_first_column,
  input  logic                             in_first_row,

  output logic                             res_valid,
  output logic [LAYERS*RESIDUAL_BITS-1:0]  res_residuals,
  output logic                             res_first_column,
  output logic                             res_first_row,

  input  logic                             label_valid,
  input  logic [1:0]                       label,

  input  logic [1:0]                       sum_select,
  output logic [SUMS_BITS-1:0]             sums
);

  localparam int PRODUCT_BITS    = 23;
  localparam int DIFFERENCE_BITS = PRODUCT_BITS - 8;
  localparam int RAW_BITS        = 35;

  // The label of a block returns from the relabel unit five cycles after its
  // residuals leave, so the block's own values wait in these delay lines.
  localparam int RAW_DELAY       = 8;
  localparam int RESIDUAL_DELAY  = 5;


  // --------------------------------------------------------------------------
  // Pass start: model copy and clear
  // --------------------------------------------------------------------------

  logic                             start;
  logic                             copy_clk;
  logic [MODELS_BITS-1:0]           model_copy;
  logic [LAYERS*THRESHOLD_BITS-1:0] threshold_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= pass_start;
    end
  end

  gme_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    model_copy     <= models;
    threshold_copy <= thresholds;
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic              block_valid;
  logic signed [9:0] block_vx;
  logic signed [9:0] block_vy;
  logic [11:0]       block_err;
  logic signed [6:0] block_xc;
  logic signed [6:0] block_yc;
  logic              block_first_column;
  logic              block_first_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    block_vx           <= in_vector[VX_LSB +: 10];
    block_vy           <= in_vector[VY_LSB +: 10];
    block_err          <= in_vector[ERR_LSB +: 12];
    block_xc           <= in_xc;
    block_yc           <= in_yc;
    block_first_column <= in_first_column;
    block_first_row    <= in_first_row;
  end

  // --------------------------------------------------------------------------
  // Prediction and residual
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][PRODUCT_BITS-1:0]    product_ax;
  logic [LAYERS-1:0][PRODUCT_BITS-1:0]    product_ay;
  logic [LAYERS-1:0][PRODUCT_BITS-1:0]    product_bx;
  logic [LAYERS-1:0][PRODUCT_BITS-1:0]    product_by;
  logic [LAYERS-1:0][DIFFERENCE_BITS-1:0] difference_x;
  logic [LAYERS-1:0][DIFFERENCE_BITS-1:0] difference_y;
  logic signed [9:0]                      product_vx;
  logic signed [9:0]                      product_vy;
  logic [1:0]                             product_valid;
  logic [1:0]                             product_first_column;
  logic [1:0]                             product_first_row;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    logic signed [PARAM_BITS-1:0]      a0;
    logic signed [PARAM_BITS-1:0]      a1;
    logic signed [PARAM_BITS-1:0]      a2;
    logic signed [PARAM_BITS-1:0]      b0;
    logic signed [PARAM_BITS-1:0]      b1;
    logic signed [PARAM_BITS-1:0]      b2;
    logic signed [PRODUCT_BITS-1:0]    offset_x;
    logic signed [PRODUCT_BITS-1:0]    offset_y;
    logic signed [PRODUCT_BITS-1:0]    total_x;
    logic signed [PRODUCT_BITS-1:0]    total_y;
    logic signed [DIFFERENCE_BITS-1:0] error_x;
    logic signed [DIFFERENCE_BITS-1:0] error_y;
    logic [DIFFERENCE_BITS-1:0]        magnitude_x;
    logic [DIFFERENCE_BITS-1:0]        magnitude_y;
    logic [DIFFERENCE_BITS:0]          distance;

    assign a0 = model_copy[layer*MODEL_BITS + 0*PARAM_BITS +: PARAM_BITS];
    assign a1 = model_copy[layer*MODEL_BITS + 1*PARAM_BITS +: PARAM_BITS];
    assign a2 = model_copy[layer*MODEL_BITS + 2*PARAM_BITS +: PARAM_BITS];
    assign b0 = model_copy[layer*MODEL_BITS + 3*PARAM_BITS +: PARAM_BITS];
    assign b1 = model_copy[layer*MODEL_BITS + 4*PARAM_BITS +: PARAM_BITS];
    assign b2 = model_copy[layer*MODEL_BITS + 5*PARAM_BITS +: PARAM_BITS];

    // Products
    always_ff @(posedge clk) begin
      product_ax[layer] <= a1 * block_xc;
      product_ay[layer] <= a2 * block_yc;
      product_bx[layer] <= b1 * block_xc;
      product_by[layer] <= b2 * block_yc;
    end

    // The prediction's floor and the difference to the vector share one
    // shift: floor((16 a0 + 128 + products - 256 v) / 256) = p - v.
    assign offset_x = {{3{a0[15]}}, a0, 4'b0000} + 23'sd128 - {{5{product_vx[9]}}, product_vx, 8'b0};
    assign offset_y = {{3{b0[15]}}, b0, 4'b0000} + 23'sd128 - {{5{product_vy[9]}}, product_vy, 8'b0};
    assign total_x  = offset_x + product_ax[layer] + product_ay[layer];
    assign total_y  = offset_y + product_bx[layer] + product_by[layer];

    always_ff @(posedge clk) begin
      difference_x[layer] <= DIFFERENCE_BITS'(total_x >>> 8);
      difference_y[layer] <= DIFFERENCE_BITS'(total_y >>> 8);
    end

    // Saturated distance
    assign error_x     = difference_x[layer];
    assign error_y     = difference_y[layer];
    assign magnitude_x = error_x[DIFFERENCE_BITS-1] ? -error_x : error_x;
    assign magnitude_y = error_y[DIFFERENCE_BITS-1] ? -error_y : error_y;
    assign distance    = {1'b0, magnitude_x} + {1'b0, magnitude_y};

    always_ff @(posedge clk) begin
      res_residuals[layer*RESIDUAL_BITS +: RESIDUAL_BITS] <=
        (distance[DIFFERENCE_BITS:RESIDUAL_BITS] != '0) ? '1 : distance[RESIDUAL_BITS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      res_valid     <= 1'b0;
    end else begin
      product_valid <= {product_valid[0], block_valid};
      res_valid     <= product_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    product_vx           <= block_vx;
    product_vy           <= block_vy;
    product_first_column <= {product_first_column[0], block_first_column};
    product_first_row    <= {product_first_row[0], block_first_row};
    res_first_column     <= product_first_column[1];
    res_first_row        <= product_first_row[1];
  end

  // --------------------------------------------------------------------------
  // Delayed copy of the block
  // --------------------------------------------------------------------------

  logic [RAW_DELAY-1:0][RAW_BITS-1:0]                  raw_delay;
  logic [RESIDUAL_DELAY-1:0][LAYERS*RESIDUAL_BITS-1:0] residual_delay;
  logic                                                err_ok;

  assign err_ok = block_err <= ws_err_max;

  always_ff @(posedge clk) begin
    raw_delay      <= {raw_delay[RAW_DELAY-2:0], {err_ok, block_yc, block_xc, block_vy, block_vx}};
    residual_delay <= {residual_delay[RESIDUAL_DELAY-2:0], res_residuals};
  end

  // --------------------------------------------------------------------------
  // Label and sum terms
  // --------------------------------------------------------------------------

  logic signed [9:0]                late_vx;
  logic signed [9:0]                late_vy;
  logic signed [6:0]                late_xc;
  logic signed [6:0]                late_yc;
  logic                             late_err_ok;
  logic [LAYERS*RESIDUAL_BITS-1:0]  late_residuals;

  assign {late_err_ok, late_yc, late_xc, late_vy, late_vx} = raw_delay[RAW_DELAY-1];
  assign late_residuals = residual_delay[RESIDUAL_DELAY-1];

  logic                             accumulate_valid;
  logic [1:0]                       accumulate_label;
  logic [LAYERS-1:0]                term_inlier;
  logic [LAYERS*RESIDUAL_BITS-1:0]  term_residuals;
  logic signed [6:0]                term_x;
  logic signed [6:0]                term_y;
  logic [11:0]                      term_xx;
  logic signed [11:0]               term_xy;
  logic [10:0]                      term_yy;
  logic signed [9:0]                term_u;
  logic signed [15:0]               term_xu;
  logic signed [15:0]               term_yu;
  logic signed [9:0]                term_v;
  logic signed [15:0]               term_xv;
  logic signed [15:0]               term_yv;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
    end else begin
      accumulate_valid <= label_valid;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_label <= label;
    term_residuals   <= late_residuals;
    term_x           <= late_xc;
    term_y           <= late_yc;
    term_xx          <= late_xc * late_xc;
    term_xy          <= late_xc * late_yc;
    term_yy          <= late_yc * late_yc;
    term_u           <= late_vx;
    term_xu          <= late_xc * late_vx;
    term_yu          <= late_yc * late_vx;
    term_v           <= late_vy;
    term_xv          <= late_xc * late_vy;
    term_yv          <= late_yc * late_vy;
  end

  // Inlier test against each layer
  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_inlier
    always_ff @(posedge clk) begin
      term_inlier[layer] <= late_err_ok &&
        (late_residuals[layer*RESIDUAL_BITS +: RESIDUAL_BITS] <=
         threshold_copy[layer*THRESHOLD_BITS +: THRESHOLD_BITS]);
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator banks
  // --------------------------------------------------------------------------

  logic [LAYERS-1:0][SUMS_BITS-1:0] bank;
  logic [LAYERS-1:0]                bank_clk;
  logic [SUMS_BITS-1:0]             current;
  logic [SUMS_BITS-1:0]             updated;
  logic [SUMS_BITS-1:0]             bank_next;
  logic [RESIDUAL_BITS-1:0]         term_r;

  assign current = bank[accumulate_label];
  assign term_r  = term_residuals[accumulate_label*RESIDUAL_BITS +: RESIDUAL_BITS];

  assign updated[N_LSB   +: N_BITS]   = current[N_LSB   +: N_BITS]   + N_BITS'(1);
  assign updated[SX_LSB  +: SX_BITS]  = current[SX_LSB  +: SX_BITS]  + SX_BITS'(term_x);
  assign updated[SY_LSB  +: SY_BITS]  = current[SY_LSB  +: SY_BITS]  + SY_BITS'(term_y);
  assign updated[SXX_LSB +: SXX_BITS] = current[SXX_LSB +: SXX_BITS] + SXX_BITS'(term_xx);
  assign updated[SXY_LSB +: SXY_BITS] = current[SXY_LSB +: SXY_BITS] + SXY_BITS'(term_xy);
  assign updated[SYY_LSB +: SYY_BITS] = current[SYY_LSB +: SYY_BITS] + SYY_BITS'(term_yy);
  assign updated[SU_LSB  +: SU_BITS]  = current[SU_LSB  +: SU_BITS]  + SU_BITS'(term_u);
  assign updated[SXU_LSB +: SXU_BITS] = current[SXU_LSB +: SXU_BITS] + SXU_BITS'(term_xu);
  assign updated[SYU_LSB +: SYU_BITS] = current[SYU_LSB +: SYU_BITS] + SYU_BITS'(term_yu);
  assign updated[SV_LSB  +: SV_BITS]  = current[SV_LSB  +: SV_BITS]  + SV_BITS'(term_v);
  assign updated[SXV_LSB +: SXV_BITS] = current[SXV_LSB +: SXV_BITS] + SXV_BITS'(term_xv);
  assign updated[SYV_LSB +: SYV_BITS] = current[SYV_LSB +: SYV_BITS] + SYV_BITS'(term_yv);
  assign updated[SR_LSB  +: SR_BITS]  = current[SR_LSB  +: SR_BITS]  + SR_BITS'(term_r);

  // Every bank loads the same value; its clock gate decides which one takes it.
  assign bank_next = start ? '0 : updated;

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_bank
    logic                 enable;
    logic [SUMS_BITS-1:0] bank_sums;

    assign enable = start || (accumulate_valid && (accumulate_label == layer[1:0]) && term_inlier[layer]);

    gme_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_mode),
      .gated_clk   (bank_clk[layer])
    );

    always_ff @(posedge bank_clk[layer]) begin
      bank_sums <= bank_next;
    end

    assign bank[layer] = bank_sums;
  end

  // Sums to the solver
  always_ff @(posedge clk) begin
    sums <= bank[sum_select];
  end

endmodule
