{
  "top": "lmh_top",
  "files": [
    "rtl/lmh_pkg.sv",
    "rtl/lmh_apb_slave.sv",
    "rtl/lmh_bank.sv",
    "rtl/lmh_bank_sram.sv",
    "rtl/lmh_bin_map.sv",
    "rtl/lmh_clock_gate.sv",
    "rtl/lmh_control.sv",
    "rtl/lmh_cordic.sv",
    "rtl/lmh_cordic_stage.sv",
    "rtl/lmh_core_cdc.sv",
    "rtl/lmh_crossbar.sv",
    "rtl/lmh_ingest.sv",
    "rtl/lmh_lookup.sv",
    "rtl/lmh_lor.sv",
    "rtl/lmh_readout.sv",
    "rtl/lmh_regs.sv",
    "rtl/lmh_reset_sync.sv",
    "rtl/lmh_sync.sv",
    "rtl/lmh_table_sram.sv",
    "rtl/lmh_top.sv",
    "rtl/lmh_transform_lane.sv",
    "rtl/lmh_weights.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 25,
      "target_ns": 25
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lmh_tb",
    "files": [
      "rtl/lmh_pkg.sv",
      "model/lmh_model.sv",
      "tb/lmh_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bank_order",
      "+test=geometry",
      "+test=readout",
      "+test=apb_errors",
      "+test=swap",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lmh_model.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/lmh_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}