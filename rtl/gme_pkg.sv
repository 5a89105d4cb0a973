// ============================================================================
// gme_pkg.sv   Shared sizes and field layouts
// ============================================================================

package gme_pkg;

  // ---------------------------------------------------------------- frame
  localparam int COLUMNS = 120;
  localparam int ROWS    = 68;
  localparam int BLOCKS  = COLUMNS * ROWS;
  localparam int BEATS   = BLOCKS / 2;
  localparam int LAYERS  = 4;

  // ---------------------------------------------------------------- vector
  localparam int VX_LSB  = 0;
  localparam int VY_LSB  = 10;
  localparam int ERR_LSB = 20;

  // ---------------------------------------------------------------- model
  // One layer: {b2, b1, b0, a2, a1, a0}, 16 bits each, a0 in the low bits
  localparam int PARAM_BITS = 16;
  localparam int MODEL_BITS = 6 * PARAM_BITS;
  localparam int MODELS_BITS = LAYERS * MODEL_BITS;
  localparam int THRESHOLD_BITS = 12;
  localparam int RESIDUAL_BITS  = 12;

  // ---------------------------------------------------------------- sums
  // Thirteen sums of one layer, n in the low bits
  localparam int N_BITS   = 14;
  localparam int SX_BITS  = 20;
  localparam int SY_BITS  = 20;
  localparam int SXX_BITS = 24;
  localparam int SXY_BITS = 26;
  localparam int SYY_BITS = 22;
  localparam int SU_BITS  = 24;
  localparam int SXU_BITS = 30;
  localparam int SYU_BITS = 30;
  localparam int SV_BITS  = 24;
  localparam int SXV_BITS = 30;
  localparam int SYV_BITS = 30;
  localparam int SR_BITS  = 26;

  localparam int N_LSB   = 0;
  localparam int SX_LSB  = N_LSB   + N_BITS;
  localparam int SY_LSB  = SX_LSB  + SX_BITS;
  localparam int SXX_LSB = SY_LSB  + SY_BITS;
  localparam int SXY_LSB = SXX_LSB + SXX_BITS;
  localparam int SYY_LSB = SXY_LSB + SXY_BITS;
  localparam int SU_LSB  = SYY_LSB + SYY_BITS;
  localparam int SXU_LSB = SU_LSB  + SU_BITS;
  localparam int SYU_LSB = SXU_LSB + SXU_BITS;
  localparam int SV_LSB  = SYU_LSB + SYU_BITS;
  localparam int SXV_LSB = SV_LSB  + SV_BITS;
  localparam int SYV_LSB = SXV_LSB + SXV_BITS;
  localparam int SR_LSB  = SYV_LSB + SYV_BITS;
  localparam int SUMS_BITS = SR_LSB + SR_BITS;

  // ---------------------------------------------------------------- macros
  localparam int FIELD_BANKS  = 8;
  localparam int LABEL_MACROS = 4;

  // ---------------------------------------------------------------- kinds
  localparam logic [1:0] N_KIND_VECTORS = 2'd0;
  localparam logic [1:0] N_KIND_FIRST   = 2'd1;
  localparam logic [1:0] N_KIND_CONFIG  = 2'd2;
  localparam logic [1:0] S_KIND_PARAMS  = 2'd0;
  localparam logic [1:0] S_KIND_LABELS  = 2'd1;
  localparam logic [1:0] S_KIND_STATUS  = 2'd2;

endpackage
