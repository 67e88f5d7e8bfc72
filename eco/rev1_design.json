{
  "top": "lisbon_nse",
  "files": [
    "build/lisbon_nse_rev1/src/rtl/nse_pkg.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_clock_gate.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_sync.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_reset_sync.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_coef_ram.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_hist_ram.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_lane.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_tile_ctrl.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_tile.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_apb_slave.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_reg_bank.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_apb_regs.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_sequencer.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_assembler.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_bcast_stage.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_feeder.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_collector.sv",
    "build/lisbon_nse_rev1/src/rtl/nse_wave_xbar.sv",
    "build/lisbon_nse_rev1/src/rtl/lisbon_nse.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.14,
      "target_ns": 7.14
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "lisbon_nse_tb",
    "files": [
      "build/lisbon_nse_rev1/src/tb/lisbon_nse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=one_column +seed=3",
      "+test=reset_clk +seed=4",
      "+test=reset_apb +seed=5",
      "+test=reset_both +seed=6",
      "+test=apb +seed=7",
      "+test=apb_stall +seed=8 +collide",
      "+test=steps +seed=9",
      "+test=lines +seed=10",
      "+test=extremes +seed=11",
      "+test=framing +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nse_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "nse_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lisbon_nse/config.mk",
    "sdc": [
      "constraints/lisbon_nse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}