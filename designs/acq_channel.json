{
  "top": "acq_channel",
  "files": ["rtl/acq_pkg.sv", "rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "quartz_acq_tb", "files": ["tb/acq_model_pkg.sv", "tb/quartz_acq_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "instance": "dut.u_chan0", "plusargs": ["+test=workload +seed=1"]},
  "spec": "doc/interface.rst",
  "model": "tb/acq_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/acq_channel/config.mk", "sdc": ["constraints/acq_channel_func.sdc"]},
  "goal": {"figure": "bench_input_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
