// ============================================================================
// gme_regs.sv   Core register file and working set
// ============================================================================

module gme_regs
  import gme_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_mode,

  input  logic                   cfg_valid,
  input  logic                   cfg_write,
  input  logic [7:0]             cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic [31:0]            cfg_rdata,
  output logic                   cfg_unknown,

  input  logic                   tp_valid,
  input  logic                   tp_write,
  input  logic [7:0]             tp_addr,
  input  logic [31:0]            tp_wdata,
  output logic                   tp_done,
  output logic [31:0]            tp_rdata,
  output logic                   tp_err,

  input  logic [4:0]             status_flags,
  input  logic                   frame_sent,
  input  logic                   frame_abandoned,
  input  logic                   stray_beat,
  output logic [31:0]            err_frame,

  output logic                   bist_start,
  input  logic [17:0]            bist_fail,
  input  logic                   bist_running,
  input  logic                   bist_done,

  input  logic                   ws_load,
  output logic [11:0]            ws_lambda,
  output logic [7:0]             ws_k_r,
  output logic [11:0]            ws_t_min,
  output logic [11:0]            ws_t_max,
  output logic [11:0]            ws_err_max,
  output logic [3:0]             ws_passes,
  output logic                   ws_seed_host,
  output logic [3:0]             ws_seed_mask,
  output logic [12:0]            ws_seed_min,
  output logic [MODELS_BITS-1:0] ws_models
);

  // --------------------------------------------------------------------------
  // Map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_STATUS     = 8'h01;
  localparam logic [7:0]  ADDR_LAMBDA     = 8'h02;
  localparam logic [7:0]  ADDR_K_R        = 8'h03;
  localparam logic [7:0]  ADDR_T_MIN      = 8'h04;
  localparam logic [7:0]  ADDR_T_MAX      = 8'h05;
  localparam logic [7:0]  ADDR_ERR_MAX    = 8'h06;
  localparam logic [7:0]  ADDR_PASSES     = 8'h07;
  localparam logic [7:0]  ADDR_SEED_CTRL  = 8'h08;
  localparam logic [7:0]  ADDR_SEED_MIN   = 8'h09;
  localparam logic [7:0]  ADDR_FRAMES     = 8'h0A;
  localparam logic [7:0]  ADDR_ERR_FRAME  = 8'h0B;
  localparam logic [7:0]  ADDR_ERR_CONFIG = 8'h0C;
  localparam logic [7:0]  ADDR_MODEL      = 8'h10;
  localparam logic [7:0]  ADDR_BIST_CTRL  = 8'h30;
  localparam logic [7:0]  ADDR_BIST_FAIL  = 8'h31;
  localparam logic [7:0]  ADDR_BIST_STATE = 8'h32;

  localparam int          MODEL_WORDS     = LAYERS * 6;
  localparam logic [31:0] BLOCK_ID        = 32'h474D_4501;

  // Known and writable addresses below 0x40, one bit an address
  localparam logic [63:0] KNOWN_MAP       = 64'h0007_00FF_FFFF_1FFF;
  localparam logic [63:0] WRITABLE_MAP    = 64'h0001_00FF_FFFF_03FC;

  // Reset values
  localparam logic [11:0] LAMBDA_RESET    = 12'd32;
  localparam logic [7:0]  K_R_RESET       = 8'h28;
  localparam logic [11:0] T_MIN_RESET     = 12'd4;
  localparam logic [11:0] T_MAX_RESET     = 12'd64;
  localparam logic [11:0] ERR_MAX_RESET   = 12'hFFF;
  localparam logic [3:0]  PASSES_RESET    = 4'd8;
  localparam logic [12:0] SEED_MIN_RESET  = 13'd32;

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [11:0]                           lambda;
  logic [7:0]                            k_r;
  logic [11:0]                           t_min;
  logic [11:0]                           t_max;
  logic [11:0]                           err_max;
  logic [3:0]                            passes;
  logic                                  seed_host;
  logic [3:0]                            seed_mask;
  logic [12:0]                           seed_min;
  logic [MODEL_WORDS-1:0][PARAM_BITS-1:0] model;
  logic [15:0]                           frames;
  logic [15:0]                           abandoned_frames;
  logic [15:0]                           stray_beats;
  logic [15:0]                           dropped_writes;

  logic [63:0][31:0]                     image;

  // ERR_FRAME as a read returns it, also carried by each parameter header
  assign err_frame = {stray_beats, abandoned_frames};

  // Read image, zero where no register is mapped
  always_comb begin
    image = '0;
    image[ADDR_ID[5:0]]         = BLOCK_ID;
    image[ADDR_STATUS[5:0]]     = {27'd0, status_flags};
    image[ADDR_LAMBDA[5:0]]     = {20'd0, lambda};
    image[ADDR_K_R[5:0]]        = {24'd0, k_r};
    image[ADDR_T_MIN[5:0]]      = {20'd0, t_min};
    image[ADDR_T_MAX[5:0]]      = {20'd0, t_max};
    image[ADDR_ERR_MAX[5:0]]    = {20'd0, err_max};
    image[ADDR_PASSES[5:0]]     = {28'd0, passes};
    image[ADDR_SEED_CTRL[5:0]]  = {24'd0, seed_mask, 3'd0, seed_host};
    image[ADDR_SEED_MIN[5:0]]   = {19'd0, seed_min};
    image[ADDR_FRAMES[5:0]]     = {16'd0, frames};
    image[ADDR_ERR_FRAME[5:0]]  = err_frame;
    image[ADDR_ERR_CONFIG[5:0]] = {16'd0, dropped_writes};
    for (int i = 0; i < MODEL_WORDS; i++) begin
      image[ADDR_MODEL[5:0] + 6'(i)] = {16'd0, model[i]};
    end
    image[ADDR_BIST_FAIL[5:0]]  = {14'd0, bist_fail};
    image[ADDR_BIST_STATE[5:0]] = {30'd0, bist_done, bist_running};
  end

  // --------------------------------------------------------------------------
  // Stream access
  // --------------------------------------------------------------------------

  logic cfg_known;
  logic cfg_writable;
  logic cfg_store;
  logic cfg_drop;

  assign cfg_known    = (cfg_addr[7:6] == 2'b00) && KNOWN_MAP[cfg_addr[5:0]];
  assign cfg_writable = (cfg_addr[7:6] == 2'b00) && WRITABLE_MAP[cfg_addr[5:0]];
  assign cfg_store    = cfg_valid && cfg_write && cfg_writable;
  assign cfg_drop     = cfg_valid && cfg_write && !cfg_writable;

  assign cfg_rdata   = cfg_known ? image[cfg_addr[5:0]] : '0;
  assign cfg_unknown = !cfg_known;

  // --------------------------------------------------------------------------
  // Test-port access
  // --------------------------------------------------------------------------

  // A test-port access writes at the first edge that sees tp_valid, after
  // any stream write of that edge, and takes its read data one edge later,
  // so it behaves as if it came one cycle after the stream access. The
  // address and data hold until tp_done, so the later edge can use them.
  logic tp_known;
  logic tp_writable;
  logic tp_act;
  logic tp_acted;
  logic tp_store;
  logic tp_fault;

  assign tp_known    = (tp_addr[7:6] == 2'b00) && KNOWN_MAP[tp_addr[5:0]];
  assign tp_writable = (tp_addr[7:6] == 2'b00) && WRITABLE_MAP[tp_addr[5:0]];
  assign tp_act      = tp_valid && !tp_acted && !tp_done;
  assign tp_store    = tp_act && tp_write && tp_writable;
  assign tp_fault    = !tp_known || (tp_write && !tp_writable);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tp_acted <= 1'b0;
      tp_done  <= 1'b0;
      tp_err   <= 1'b0;
    end else begin
      tp_acted <= tp_act;
      tp_done  <= tp_acted;
      if (tp_acted) begin
        tp_err <= tp_fault;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tp_acted) begin
      tp_rdata <= (tp_write || tp_fault) ? '0 : image[tp_addr[5:0]];
    end
  end

  // --------------------------------------------------------------------------
  // Register writes
  // --------------------------------------------------------------------------

  // A test-port write goes after a stream write of the same edge, so it wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lambda    <= LAMBDA_RESET;
      k_r       <= K_R_RESET;
      t_min     <= T_MIN_RESET;
      t_max     <= T_MAX_RESET;
      err_max   <= ERR_MAX_RESET;
      passes    <= PASSES_RESET;
      seed_host <= 1'b0;
      seed_mask <= 4'd0;
      seed_min  <= SEED_MIN_RESET;
      model     <= '0;
    end else begin
      if (tp_store && (tp_addr == ADDR_LAMBDA)) begin
        lambda <= tp_wdata[11:0];
      end else if (cfg_store && (cfg_addr == ADDR_LAMBDA)) begin
        lambda <= cfg_wdata[11:0];
      end

      if (tp_store && (tp_addr == ADDR_K_R)) begin
        k_r <= tp_wdata[7:0];
      end else if (cfg_store && (cfg_addr == ADDR_K_R)) begin
        k_r <= cfg_wdata[7:0];
      end

      if (tp_store && (tp_addr == ADDR_T_MIN)) begin
        t_min <= tp_wdata[11:0];
      end else if (cfg_store && (cfg_addr == ADDR_T_MIN)) begin
        t_min <= cfg_wdata[11:0];
      end

      if (tp_store && (tp_addr == ADDR_T_MAX)) begin
        t_max <= tp_wdata[11:0];
      end else if (cfg_store && (cfg_addr == ADDR_T_MAX)) begin
        t_max <= cfg_wdata[11:0];
      end

      if (tp_store && (tp_addr == ADDR_ERR_MAX)) begin
        err_max <= tp_wdata[11:0];
      end else if (cfg_store && (cfg_addr == ADDR_ERR_MAX)) begin
        err_max <= cfg_wdata[11:0];
      end

      if (tp_store && (tp_addr == ADDR_PASSES)) begin
        passes <= tp_wdata[3:0];
      end else if (cfg_store && (cfg_addr == ADDR_PASSES)) begin
        passes <= cfg_wdata[3:0];
      end

      if (tp_store && (tp_addr == ADDR_SEED_CTRL)) begin
        seed_host <= tp_wdata[0];
        seed_mask <= tp_wdata[7:4];
      end else if (cfg_store && (cfg_addr == ADDR_SEED_CTRL)) begin
        seed_host <= cfg_wdata[0];
        seed_mask <= cfg_wdata[7:4];
      end

      if (tp_store && (tp_addr == ADDR_SEED_MIN)) begin
        seed_min <= tp_wdata[12:0];
      end else if (cfg_store && (cfg_addr == ADDR_SEED_MIN)) begin
        seed_min <= cfg_wdata[12:0];
      end

      for (int i = 0; i < MODEL_WORDS; i++) begin
        if (tp_store && (tp_addr == ADDR_MODEL + 8'(i))) begin
          model[i] <= tp_wdata[PARAM_BITS-1:0];
        end else if (cfg_store && (cfg_addr == ADDR_MODEL + 8'(i))) begin
          model[i] <= cfg_wdata[PARAM_BITS-1:0];
        end
      end
    end
  end

  // BIST start
  logic bist_request;

  assign bist_request = bist_mode &&
                        ((cfg_store && (cfg_addr == ADDR_BIST_CTRL) && cfg_wdata[0]) ||
                         (tp_store && (tp_addr == ADDR_BIST_CTRL) && tp_wdata[0]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_start <= 1'b0;
    end else begin
      bist_start <= bist_request;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // A dropped test-port write ends with tp_err and is not counted
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames           <= '0;
      abandoned_frames <= '0;
      stray_beats      <= '0;
      dropped_writes   <= '0;
    end else begin
      if (frame_sent && (frames != 16'hFFFF)) begin
        frames <= frames + 16'd1;
      end
      if (frame_abandoned && (abandoned_frames != 16'hFFFF)) begin
        abandoned_frames <= abandoned_frames + 16'd1;
      end
      if (stray_beat && (stray_beats != 16'hFFFF)) begin
        stray_beats <= stray_beats + 16'd1;
      end
      if (cfg_drop && (dropped_writes != 16'hFFFF)) begin
        dropped_writes <= dropped_writes + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Working set
  // --------------------------------------------------------------------------

  // PASSES reads back as written, and the passes run are limited to 1 to 8
  logic [3:0] passes_limited;

  always_comb begin
    if (passes == 4'd0) begin
      passes_limited = 4'd1;
    end else if (passes > 4'd8) begin
      passes_limited = 4'd8;
    end else begin
      passes_limited = passes;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ws_lambda    <= LAMBDA_RESET;
      ws_k_r       <= K_R_RESET;
      ws_t_min     <= T_MIN_RESET;
      ws_t_max     <= T_MAX_RESET;
      ws_err_max   <= ERR_MAX_RESET;
      ws_passes    <= PASSES_RESET;
      ws_seed_host <= 1'b0;
      ws_seed_mask <= 4'd0;
      ws_seed_min  <= SEED_MIN_RESET;
    end else if (ws_load) begin
      ws_lambda    <= lambda;
      ws_k_r       <= k_r;
      ws_t_min     <= t_min;
      ws_t_max     <= t_max;
      ws_err_max   <= err_max;
      ws_passes    <= passes_limited;
      ws_seed_host <= seed_host;
      ws_seed_mask <= seed_mask;
      ws_seed_min  <= seed_min;
    end
  end

  // No reset, because the seed reads the copy only after a working-set load
  always_ff @(posedge clk) begin
    if (ws_load) begin
      ws_models <= model;
    end
  end

endmodule
