{
  "top": "gme",
  "files": [
    "rtl/gme_pkg.sv",
    "rtl/gme_sync.sv",
    "rtl/gme_reset_sync.sv",
    "rtl/gme_clock_gate.sv",
    "rtl/gme_clock_mux.sv",
    "rtl/gme_sram_field.sv",
    "rtl/gme_sram_hist.sv",
    "rtl/gme_sram_label.sv",
    "rtl/gme_tp.sv",
    "rtl/gme_regs.sv",
    "rtl/gme_input.sv",
    "rtl/gme_hist.sv",
    "rtl/gme_seed_list.sv",
    "rtl/gme_seed.sv",
    "rtl/gme_ctrl.sv",
    "rtl/gme_pass.sv",
    "rtl/gme_lane.sv",
    "rtl/gme_relabel.sv",
    "rtl/gme_float_lzc.sv",
    "rtl/gme_float_convert.sv",
    "rtl/gme_float_mul.sv",
    "rtl/gme_float_add.sv",
    "rtl/gme_float_recip.sv",
    "rtl/gme_float_fix.sv",
    "rtl/gme_solver.sv",
    "rtl/gme_output.sv",
    "rtl/gme_bist.sv",
    "rtl/gme.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",    "period_ns": 7.692, "target_ns": 7.692},
    {"port": "tp_clk", "period_ns": 40.0,  "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tp_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "gme_tb",
    "files": ["tb/gme_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=virus",
      "+test=config",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=hist_word",
      "+test=resets",
      "+test=frame_errors",
      "+test=err_header",
      "+test=bist",
      "+test=bist_fault +stuck_macro=g_label_buffer[1].g_label[2].u_label.u_sram +stuck_bit=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gme_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_max_frame_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
