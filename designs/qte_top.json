{
  "top": "qte_top",
  "files": [
    "rtl/qte_pkg.sv",
    "rtl/qte_check_enable.sv",
    "rtl/ihp/qte_clock_gate.sv",
    "rtl/ihp/qte_sync.sv",
    "rtl/ihp/qte_reset_sync.sv",
    "rtl/ihp/qte_sram_2p_512x32.sv",
    "rtl/ihp/qte_sram_1p_256x32.sv",
    "rtl/ihp/qte_sram_1p_256x64.sv",
    "rtl/qte_quantizer.sv",
    "rtl/qte_vlc_length.sv",
    "rtl/qte_lane.sv",
    "rtl/qte_scale_table.sv",
    "rtl/qte_level_buffer.sv",
    "rtl/qte_trial.sv",
    "rtl/qte_reset.sv",
    "rtl/qte_input.sv",
    "rtl/qte_config.sv",
    "rtl/qte_weight.sv",
    "rtl/qte_intra_dc.sv",
    "rtl/qte_broadcast.sv",
    "rtl/qte_east_config.sv",
    "rtl/qte_rate.sv",
    "rtl/qte_complexity.sv",
    "rtl/qte_output.sv",
    "rtl/qte_link.sv",
    "rtl/qte_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "tb/qte_model_pkg.sv",
      "tb/qte_stimulus_pkg.sv",
      "tb/qte_tb.sv"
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
      "+test=rate +seed=10 +period_ns=16"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/qte_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "qte_trial"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/qte_top.func.sdc"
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
