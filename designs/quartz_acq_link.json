{
  "top": "quartz_acq",
  "files": [
    "build/eco/link/rtl/acq_pkg.sv",
    "build/eco/link/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk0",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ch_clk1",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ch_clk2",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ch_clk3",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "mem_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quartz_acq_tb",
    "files": [
      "build/eco/link/tb/acq_model_pkg.sv",
      "build/eco/link/tb/acq_scoreboard_pkg.sv",
      "build/eco/link/tb/quartz_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1 +period_ns=6.666",
      "+test=resets +seed=3 +period_ns=6.666",
      "+test=coef +seed=4 +period_ns=6.666",
      "+test=illegal +seed=5 +period_ns=6.666",
      "+test=backpressure +seed=6 +then=saturate +period_ns=6.666",
      "+test=link_drain +seed=7 +period_ns=6.666",
      "+test=clock_cut +seed=8 +period_ns=6.666",
      "+test=timeout +seed=9 +period_ns=6.666",
      "+test=full_sets +seed=10 +period_ns=6.666",
      "+test=cfg_race +seed=11 +period_ns=6.666",
      "+test=coef_race +seed=12 +period_ns=6.666",
      "+test=random +seed=2 +period_ns=6.666"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/link/tb/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "acq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/quartz_acq/config.mk",
    "sdc": [
      "constraints/quartz_acq_900_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_input_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
