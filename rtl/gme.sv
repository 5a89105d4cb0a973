// ============================================================================
// gme.sv   Global motion estimator top level
// ============================================================================

module gme
  import gme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tp_clk,
  input  logic        tp_rst_n,
  input  logic        bist_mode,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic        n_valid,
  input  logic [63:0] n_data,
  input  logic [1:0]  n_kind,
  output logic        n_ready,

  output logic        s_valid,
  output logic [63:0] s_data,
  output logic [1:0]  s_kind,
  output logic        s_last,
  input  logic        s_ready,

  input  logic        tp_req,
  input  logic        tp_we,
  input  logic [7:0]  tp_addr,
  input  logic [31:0] tp_wdata,
  output logic        tp_ack,
  output logic [31:0] tp_rdata,
  output logic        tp_err
);

  // --------------------------------------------------------------------------
  // Scan ports
  // --------------------------------------------------------------------------

  // The chains are stitched in the layout; scan_en and scan_in load nothing
  // until then.
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic tp_clock;
  logic core_rst_n;
  logic tp_domain_rst_n;

  gme_clock_mux u_tp_clock_mux (
    .clk_func  (tp_clk),
    .clk_scan  (clk),
    .scan_mode (scan_mode),
    .clk_out   (tp_clock)
  );

  gme_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  gme_reset_sync u_tp_reset_sync (
    .clk       (tp_clock),
    .rst_in_n  (tp_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (tp_domain_rst_n)
  );

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  // Register file
  logic        cfg_valid;
  logic        cfg_write;
  logic [7:0]  cfg_addr;
  logic [31:0] cfg_wdata;
  logic [31:0] cfg_rdata;
  logic        cfg_unknown;
  logic        core_req_valid;
  logic        core_req_write;
  logic [7:0]  core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_req_done;
  logic [31:0] core_req_rdata;
  logic        core_req_err;
  logic [4:0]  status_flags;
  logic        frame_sent;
  logic        frame_abandoned;
  logic        stray_beat;
  logic [31:0] err_frame;

  // Working set
  logic                   ws_load;
  logic [11:0]            ws_lambda;
  logic [7:0]             ws_k_r;
  logic [11:0]            ws_t_min;
  logic [11:0]            ws_t_max;
  logic [11:0]            ws_err_max;
  logic [3:0]             ws_passes;
  logic                   ws_seed_host;
  logic [3:0]             ws_seed_mask;
  logic [12:0]            ws_seed_min;
  logic [MODELS_BITS-1:0] ws_models;

  // Replies
  logic        rep_valid;
  logic [63:0] rep_data;
  logic        rep_ready;

  // Field writes and reads
  logic                          field_we;
  logic [2:0]                    field_bank;
  logic [8:0]                    field_addr;
  logic [63:0]                   field_wdata;
  logic [FIELD_BANKS-1:0]        field_read_en;
  logic [FIELD_BANKS*9-1:0]      field_read_addr;
  logic [FIELD_BANKS*64-1:0]     field_rdata;

  // Histogram
  logic        vote_valid;
  logic [19:0] vote_vector0;
  logic [19:0] vote_vector1;
  logic        hist_clear_start;
  logic        hist_clear_busy;
  logic        seed_read;
  logic [8:0]  seed_addr;
  logic [31:0] seed_data0;
  logic [31:0] seed_data1;
  logic [1:0]  hist_a_men;
  logic [17:0] hist_a_addr;
  logic [63:0] hist_a_rdata;
  logic [1:0]  hist_b_men;
  logic [17:0] hist_b_addr;
  logic [63:0] hist_b_din;

  // Frame control
  logic        frame_last;
  logic        frame_open;
  logic        field_busy;
  logic        seed_start;
  logic        seed_done;
  logic [MODELS_BITS-1:0] seed_models;
  logic [3:0]  seed_live;
  logic        pass_start;
  logic        pass_buffer;
  logic        pass_read_done;
  logic        pass_done;
  logic        solve_start;
  logic        solve_done;
  logic        send;
  logic [15:0] send_frame;
  logic        send_buffer;
  logic [3:0]  send_passes;
  logic        param_busy;
  logic [1:0]  label_busy;
  logic        frame_busy;

  // Models
  logic [MODELS_BITS-1:0]          models;
  logic [LAYERS-1:0]               live;
  logic [LAYERS*THRESHOLD_BITS-1:0] thresholds;
  logic [LAYERS*N_BITS-1:0]        inliers;

  // Lanes
  logic                             lane_in_valid;
  logic [LANES*32-1:0]              lane_in_vector;
  logic [LANES*7-1:0]               lane_in_xc;
  logic [LANES*7-1:0]               lane_in_yc;
  logic [LANES-1:0]                 lane_in_first_column;
  logic [LANES-1:0]                 lane_in_first_row;
  logic [LANES-1:0]                 res_valid;
  logic [LANES*LAYERS*RESIDUAL_BITS-1:0] res_residuals;
  logic [LANES-1:0]                 res_first_column;
  logic [LANES-1:0]                 res_first_row;
  logic                             label_valid;
  logic [LANES*2-1:0]               labels;
  logic [1:0]                       sum_select;
  logic [LANES*SUMS_BITS-1:0]       lane_sums;

  // Label buffers
  logic        lwr_valid;
  logic        lwr_buffer;
  logic [1:0]  lwr_macro;
  logic [7:0]  lwr_addr;
  logic [15:0] lwr_data;
  logic        lrd_en;
  logic        lrd_buffer;
  logic [7:0]  lrd_addr;
  logic [63:0] lrd_data;

  // BIST
  logic        bist_start;
  logic        bist_running;
  logic        bist_done;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect;
  logic        bist_clear;
  logic [17:0] bist_fail;

  // --------------------------------------------------------------------------
  // Test port and registers
  // --------------------------------------------------------------------------

  gme_tp u_tp (
    .tp_clk         (tp_clock),
    .tp_rst_n       (tp_domain_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .tp_req         (tp_req),
    .tp_we          (tp_we),
    .tp_addr        (tp_addr),
    .tp_wdata       (tp_wdata),
    .tp_ack         (tp_ack),
    .tp_rdata       (tp_rdata),
    .tp_err         (tp_err),
    .core_req_valid (core_req_valid),
    .core_req_write (core_req_write),
    .core_req_addr  (core_req_addr),
    .core_req_wdata (core_req_wdata),
    .core_req_done  (core_req_done),
    .core_req_rdata (core_req_rdata),
    .core_req_err   (core_req_err)
  );

  gme_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bist_mode       (bist_mode),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .cfg_unknown     (cfg_unknown),
    .tp_valid        (core_req_valid),
    .tp_write        (core_req_write),
    .tp_addr         (core_req_addr),
    .tp_wdata        (core_req_wdata),
    .tp_done         (core_req_done),
    .tp_rdata        (core_req_rdata),
    .tp_err          (core_req_err),
    .status_flags    (status_flags),
    .frame_sent      (frame_sent),
    .frame_abandoned (frame_abandoned),
    .stray_beat      (stray_beat),
    .err_frame       (err_frame),
    .bist_start      (bist_start),
    .bist_fail       (bist_fail),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .ws_load         (ws_load),
    .ws_lambda       (ws_lambda),
    .ws_k_r          (ws_k_r),
    .ws_t_min        (ws_t_min),
    .ws_t_max        (ws_t_max),
    .ws_err_max      (ws_err_max),
    .ws_passes       (ws_passes),
    .ws_seed_host    (ws_seed_host),
    .ws_seed_mask    (ws_seed_mask),
    .ws_seed_min     (ws_seed_min),
    .ws_models       (ws_models)
  );

  assign ws_load = frame_last;
  assign status_flags = {hist_clear_busy, label_busy[0] | label_busy[1], param_busy, frame_busy, frame_open};

  // --------------------------------------------------------------------------
  // Input, histogram and seed
  // --------------------------------------------------------------------------

  gme_input u_input (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .bist_mode        (bist_mode),
    .n_valid          (n_valid),
    .n_data           (n_data),
    .n_kind           (n_kind),
    .n_ready          (n_ready),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_unknown      (cfg_unknown),
    .rep_valid        (rep_valid),
    .rep_data         (rep_data),
    .rep_ready        (rep_ready),
    .field_we         (field_we),
    .field_bank       (field_bank),
    .field_addr       (field_addr),
    .field_wdata      (field_wdata),
    .vote_valid       (vote_valid),
    .vote_vector0     (vote_vector0),
    .vote_vector1     (vote_vector1),
    .hist_clear_start (hist_clear_start),
    .hist_clear_busy  (hist_clear_busy),
    .field_busy       (field_busy),
    .frame_last       (frame_last),
    .frame_open       (frame_open),
    .frame_abandoned  (frame_abandoned),
    .stray_beat       (stray_beat)
  );

  gme_hist u_hist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .vote_valid   (vote_valid),
    .vote_vector0 (vote_vector0),
    .vote_vector1 (vote_vector1),
    .clear_start  (hist_clear_start),
    .clear_busy   (hist_clear_busy),
    .seed_read    (seed_read),
    .seed_addr    (seed_addr),
    .seed_data0   (seed_data0),
    .seed_data1   (seed_data1),
    .a_men        (hist_a_men),
    .a_addr       (hist_a_addr),
    .a_rdata      (hist_a_rdata),
    .b_men        (hist_b_men),
    .b_addr       (hist_b_addr),
    .b_din        (hist_b_din)
  );

  gme_seed u_seed (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start        (seed_start),
    .ws_seed_host (ws_seed_host),
    .ws_seed_mask (ws_seed_mask),
    .ws_seed_min  (ws_seed_min),
    .ws_models    (ws_models),
    .seed_read    (seed_read),
    .seed_addr    (seed_addr),
    .seed_data0   (seed_data0),
    .seed_data1   (seed_data1),
    .done         (seed_done),
    .seed_models  (seed_models),
    .seed_live    (seed_live)
  );

  // --------------------------------------------------------------------------
  // Frame control
  // --------------------------------------------------------------------------

  gme_ctrl u_ctrl (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_last     (frame_last),
    .ws_passes      (ws_passes),
    .seed_start     (seed_start),
    .seed_done      (seed_done),
    .pass_start     (pass_start),
    .pass_buffer    (pass_buffer),
    .pass_read_done (pass_read_done),
    .pass_done      (pass_done),
    .solve_start    (solve_start),
    .solve_done     (solve_done),
    .field_busy     (field_busy),
    .param_busy     (param_busy),
    .label_busy     (label_busy),
    .send           (send),
    .send_frame     (send_frame),
    .send_buffer    (send_buffer),
    .send_passes    (send_passes),
    .frame_busy     (frame_busy)
  );

  // --------------------------------------------------------------------------
  // Pass: field reads, lanes, relabel
  // --------------------------------------------------------------------------

  gme_pass #(
    .LANES (LANES)
  ) u_pass (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .start            (pass_start),
    .read_done        (pass_read_done),
    .done             (pass_done),
    .field_read_en    (field_read_en),
    .field_read_addr  (field_read_addr),
    .field_rdata      (field_rdata),
    .lane_valid       (lane_in_valid),
    .lane_vector      (lane_in_vector),
    .lane_xc          (lane_in_xc),
    .lane_yc          (lane_in_yc),
    .lane_first_column(lane_in_first_column),
    .lane_first_row   (lane_in_first_row)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gme_lane u_lane (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_mode        (scan_mode),
      .pass_start       (pass_start),
      .models           (models),
      .thresholds       (thresholds),
      .ws_err_max       (ws_err_max),
      .in_valid         (lane_in_valid),
      .in_vector        (lane_in_vector[lane*32 +: 32]),
      .in_xc            (lane_in_xc[lane*7 +: 7]),
      .in_yc            (lane_in_yc[lane*7 +: 7]),
      .in_first_column  (lane_in_first_column[lane]),
      .in_first_row     (lane_in_first_row[lane]),
      .res_valid        (res_valid[lane]),
      .res_residuals    (res_residuals[lane*LAYERS*RESIDUAL_BITS +: LAYERS*RESIDUAL_BITS]),
      .res_first_column (res_first_column[lane]),
      .res_first_row    (res_first_row[lane]),
      .label_valid      (label_valid),
      .label            (labels[lane*2 +: 2]),
      .sum_select       (sum_select),
      .sums             (lane_sums[lane*SUMS_BITS +: SUMS_BITS])
    );
  end

  gme_relabel #(
    .LANES (LANES)
  ) u_relabel (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .pass_start       (pass_start),
    .pass_buffer      (pass_buffer),
    .ws_lambda        (ws_lambda),
    .live             (live),
    .res_valid        (res_valid[0]),
    .res_residuals    (res_residuals),
    .res_first_column (res_first_column),
    .res_first_row    (res_first_row),
    .label_valid      (label_valid),
    .labels           (labels),
    .lwr_valid        (lwr_valid),
    .lwr_buffer       (lwr_buffer),
    .lwr_macro        (lwr_macro),
    .lwr_addr         (lwr_addr),
    .lwr_data         (lwr_data)
  );

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------

  gme_solver #(
    .LANES (LANES)
  ) u_solver (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_mode   (scan_mode),
    .load        (seed_done),
    .load_models (seed_models),
    .load_live   (seed_live),
    .start       (solve_start),
    .ws_k_r      (ws_k_r),
    .ws_t_min    (ws_t_min),
    .ws_t_max    (ws_t_max),
    .sum_select  (sum_select),
    .lane_sums   (lane_sums),
    .done        (solve_done),
    .models      (models),
    .live        (live),
    .thresholds  (thresholds),
    .inliers     (inliers)
  );

  // --------------------------------------------------------------------------
  // Output
  // --------------------------------------------------------------------------

  gme_output u_output (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bist_mode   (bist_mode),
    .send        (send),
    .send_frame  (send_frame),
    .send_buffer (send_buffer),
    .send_passes (send_passes),
    .models      (models),
    .live        (live),
    .thresholds  (thresholds),
    .inliers     (inliers),
    .err_frame   (err_frame),
    .lrd_en      (lrd_en),
    .lrd_buffer  (lrd_buffer),
    .lrd_addr    (lrd_addr),
    .lrd_data    (lrd_data),
    .rep_valid   (rep_valid),
    .rep_data    (rep_data),
    .rep_ready   (rep_ready),
    .s_valid     (s_valid),
    .s_data      (s_data),
    .s_kind      (s_kind),
    .s_last      (s_last),
    .s_ready     (s_ready),
    .param_busy  (param_busy),
    .label_busy  (label_busy),
    .frame_sent  (frame_sent)
  );

  // --------------------------------------------------------------------------
  // BIST sequencer
  // --------------------------------------------------------------------------

  gme_bist u_bist (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .bist_mode (bist_mode),
    .start     (bist_start),
    .running   (bist_running),
    .done      (bist_done),
    .men       (bist_men),
    .wen       (bist_wen),
    .ren       (bist_ren),
    .addr      (bist_addr),
    .data      (bist_data),
    .check     (bist_check),
    .expect_one(bist_expect),
    .clear     (bist_clear)
  );

  // --------------------------------------------------------------------------
  // Vector field banks V0 to V7
  // --------------------------------------------------------------------------

  for (genvar bank = 0; bank < FIELD_BANKS; bank++) begin : g_field
    logic write_here;

    assign write_here = field_we && (field_bank == bank[2:0]);

    gme_sram_field u_field (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .bist_mode   (bist_mode),
      .men         (write_here | field_read_en[bank]),
      .wen         (write_here),
      .ren         (field_read_en[bank]),
      .addr        (write_here ? field_addr : field_read_addr[bank*9 +: 9]),
      .din         (field_wdata),
      .rdata       (field_rdata[bank*64 +: 64]),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[bank])
    );
  end

  // --------------------------------------------------------------------------
  // Histogram macros H0 and H1
  // --------------------------------------------------------------------------

  for (genvar half = 0; half < 2; half++) begin : g_hist
    gme_sram_hist u_hist_ram (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .bist_mode   (bist_mode),
      .a_men       (hist_a_men[half]),
      .a_addr      (hist_a_addr[half*9 +: 9]),
      .a_rdata     (hist_a_rdata[half*32 +: 32]),
      .b_men       (hist_b_men[half]),
      .b_addr      (hist_b_addr[half*9 +: 9]),
      .b_din       (hist_b_din[half*32 +: 32]),
      .bist_men    (bist_men),
      .bist_wen    (bist_wen),
      .bist_ren    (bist_ren),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_check  (bist_check),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (bist_fail[16 + half])
    );
  end

  // --------------------------------------------------------------------------
  // Label buffers A and B, four macros each
  // --------------------------------------------------------------------------

  logic [2*LABEL_MACROS*16-1:0] label_rdata;
  logic                         lrd_buffer_q;
  logic                         lrd_buffer_qq;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_label_buffer
    for (genvar macro = 0; macro < LABEL_MACROS; macro++) begin : g_label
      logic write_here;
      logic read_here;

      assign write_here = lwr_valid && (lwr_buffer == buffer[0]) && (lwr_macro == macro[1:0]);
      assign read_here  = lrd_en && (lrd_buffer == buffer[0]);

      gme_sram_label u_label (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .bist_mode   (bist_mode),
        .men         (write_here | read_here),
        .wen         (write_here),
        .ren         (read_here),
        .addr        (write_here ? lwr_addr : lrd_addr),
        .din         (lwr_data),
        .rdata       (label_rdata[(buffer*LABEL_MACROS + macro)*16 +: 16]),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_ren    (bist_ren),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bist_fail   (bist_fail[8 + buffer*LABEL_MACROS + macro])
      );
    end
  end

  // Read data arrives two edges after the request
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lrd_buffer_q  <= 1'b0;
      lrd_buffer_qq <= 1'b0;
    end else begin
      lrd_buffer_q  <= lrd_buffer;
      lrd_buffer_qq <= lrd_buffer_q;
    end
  end

  assign lrd_data = lrd_buffer_qq ? label_rdata[127:64] : label_rdata[63:0];

endmodule
