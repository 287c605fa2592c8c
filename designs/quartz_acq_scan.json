{
  "top": "quartz_acq",
  "files": [
    "build/eco/scan/rtl/acq_pkg.sv",
    "build/eco/scan/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ch_clk0",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ch_clk1",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ch_clk2",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ch_clk3",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "build/eco/scan/tb/acq_model_pkg.sv",
      "build/eco/scan/tb/acq_scoreboard_pkg.sv",
      "build/eco/scan/tb/quartz_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=3",
      "+test=coef +seed=4",
      "+test=illegal +seed=5",
      "+test=backpressure +seed=6 +then=saturate",
      "+test=link_drain +seed=7",
      "+test=clock_cut +seed=8",
      "+test=timeout +seed=9",
      "+test=full_sets +seed=10",
      "+test=cfg_race +seed=11",
      "+test=coef_race +seed=12",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/scan/tb/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "acq_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/quartz_acq/config.mk",
    "sdc": [
      "constraints/quartz_acq_scan_func.sdc"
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
