{
  "top": "acq_channel",
  "files": [
    "build/eco/grade/rtl/acq_pkg.sv",
    "build/eco/grade/rtl/clock_gate.sv",
    "build/eco/grade/rtl/sram_1p_256x64.sv",
    "build/eco/grade/rtl/sram_2p_256x32.sv",
    "build/eco/grade/rtl/channel_input.sv",
    "build/eco/grade/rtl/boxcar_sum.sv",
    "build/eco/grade/rtl/cic_decimator.sv",
    "build/eco/grade/rtl/fir_history.sv",
    "build/eco/grade/rtl/fir_scheduler.sv",
    "build/eco/grade/rtl/fir_operand_select.sv",
    "build/eco/grade/rtl/carry_save_adder.sv",
    "build/eco/grade/rtl/fir_mac.sv",
    "build/eco/grade/rtl/fir_accumulator.sv",
    "build/eco/grade/rtl/output_packer.sv",
    "build/eco/grade/rtl/coefficient_port.sv",
    "build/eco/grade/rtl/acq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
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
      "build/eco/grade/rtl/clock_mux.sv",
      "build/eco/grade/rtl/reset_sync.sv",
      "build/eco/grade/rtl/sync_2ff.sv",
      "build/eco/grade/rtl/gray_to_binary.sv",
      "build/eco/grade/rtl/channel_access.sv",
      "build/eco/grade/rtl/channel_control.sv",
      "build/eco/grade/rtl/fifo_write.sv",
      "build/eco/grade/rtl/beat_assembler.sv",
      "build/eco/grade/rtl/merge_arbiter.sv",
      "build/eco/grade/rtl/channel_registers.sv",
      "build/eco/grade/rtl/bus_channel_port.sv",
      "build/eco/grade/rtl/ahb_slave.sv",
      "build/eco/grade/rtl/quartz_acq.sv",
      "build/eco/grade/tb/acq_model_pkg.sv",
      "build/eco/grade/tb/acq_scoreboard_pkg.sv",
      "build/eco/grade/tb/quartz_acq_tb.sv"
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
    ],
    "instance": "dut.u_chan0"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/grade/tb/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_channel/config.mk",
    "sdc": [
      "constraints/acq_channel_900_func.sdc"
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
