{
  "top": "gme",
  "files": [
    "build/eco/src/rtl/gme_pkg.sv",
    "build/eco/src/rtl/gme_sync.sv",
    "build/eco/src/rtl/gme_reset_sync.sv",
    "build/eco/src/rtl/gme_clock_gate.sv",
    "build/eco/src/rtl/gme_clock_mux.sv",
    "build/eco/src/rtl/gme_sram_field.sv",
    "build/eco/src/rtl/gme_sram_hist.sv",
    "build/eco/src/rtl/gme_sram_label.sv",
    "build/eco/src/rtl/gme_tp.sv",
    "build/eco/src/rtl/gme_regs.sv",
    "build/eco/src/rtl/gme_input.sv",
    "build/eco/src/rtl/gme_hist.sv",
    "build/eco/src/rtl/gme_seed_list.sv",
    "build/eco/src/rtl/gme_seed.sv",
    "build/eco/src/rtl/gme_ctrl.sv",
    "build/eco/src/rtl/gme_pass.sv",
    "build/eco/src/rtl/gme_lane.sv",
    "build/eco/src/rtl/gme_relabel.sv",
    "build/eco/src/rtl/gme_float_lzc.sv",
    "build/eco/src/rtl/gme_float_convert.sv",
    "build/eco/src/rtl/gme_float_mul.sv",
    "build/eco/src/rtl/gme_float_add.sv",
    "build/eco/src/rtl/gme_float_recip.sv",
    "build/eco/src/rtl/gme_float_fix.sv",
    "build/eco/src/rtl/gme_solver.sv",
    "build/eco/src/rtl/gme_output.sv",
    "build/eco/src/rtl/gme_bist.sv",
    "build/eco/src/rtl/gme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.692,
      "target_ns": 7.692
    },
    {
      "port": "tp_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tp_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gme_tb",
    "files": [
      "build/eco/src/tb/gme_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 4,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=reads_behind +cases=build/eco/src/tests/cases",
      "+test=virus +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/eco/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/eco/src/tests/cases",
      "+test=hist_word +cases=build/eco/src/tests/cases",
      "+test=resets +cases=build/eco/src/tests/cases",
      "+test=frame_errors +cases=build/eco/src/tests/cases",
      "+test=err_header +cases=build/eco/src/tests/cases",
      "+test=bist +cases=build/eco/src/tests/cases",
      "+test=bist_fault +stuck_macro=g_label_buffer[1].g_label[2].u_label.u_sram +stuck_bit=5 +cases=build/eco/src/tests/cases"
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
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_frame_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
