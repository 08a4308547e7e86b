{
  "top": "qte_top",
  "files": [
    "build/sp/src/rtl/qte_pkg.sv",
    "build/sp/src/rtl/qte_check_enable.sv",
    "build/sp/src/rtl/ihp/qte_clock_gate.sv",
    "build/sp/src/rtl/ihp/qte_sync.sv",
    "build/sp/src/rtl/ihp/qte_reset_sync.sv",
    "build/sp/src/rtl/ihp/qte_sram_1p_256x48.sv",
    "build/sp/src/rtl/ihp/qte_sram_1p_256x32.sv",
    "build/sp/src/rtl/ihp/qte_sram_1p_256x64.sv",
    "build/sp/src/rtl/qte_quantizer.sv",
    "build/sp/src/rtl/qte_vlc_length.sv",
    "build/sp/src/rtl/qte_lane.sv",
    "build/sp/src/rtl/qte_scale_table.sv",
    "build/sp/src/rtl/qte_level_buffer.sv",
    "build/sp/src/rtl/qte_trial.sv",
    "build/sp/src/rtl/qte_reset.sv",
    "build/sp/src/rtl/qte_input.sv",
    "build/sp/src/rtl/qte_config.sv",
    "build/sp/src/rtl/qte_weight.sv",
    "build/sp/src/rtl/qte_intra_dc.sv",
    "build/sp/src/rtl/qte_broadcast.sv",
    "build/sp/src/rtl/qte_east_config.sv",
    "build/sp/src/rtl/qte_rate.sv",
    "build/sp/src/rtl/qte_complexity.sv",
    "build/sp/src/rtl/qte_output.sv",
    "build/sp/src/rtl/qte_link.sv",
    "build/sp/src/rtl/qte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "clk_mux",
      "period_ns": 37.037,
      "target_ns": 37.037
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_mux_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qte_tb",
    "files": [
      "build/sp/src/tb/qte_model_pkg.sv",
      "build/sp/src/tb/qte_stimulus_pkg.sv",
      "build/sp/src/tb/qte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hd +seed=2",
      "+test=tables +seed=3",
      "+test=extremes +seed=4",
      "+test=rate +seed=5",
      "+test=core_reset +seed=6",
      "+test=link_reset +seed=7",
      "+test=north_hold +seed=8",
      "+test=protocol +seed=9",
      "+test=rate +seed=10 +period_ns=16",
      "+test=scale_order +seed=11",
      "+test=misaddressed_all +seed=12 +period_ns=7.407"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/sp/src/tb/qte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "qte_trial"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/qte_top_135.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": 13000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
