{
  "top": "acq_channel",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_256x64.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/channel_input.sv",
    "rtl/boxcar_sum.sv",
    "rtl/cic_decimator.sv",
    "rtl/fir_history.sv",
    "rtl/fir_scheduler.sv",
    "rtl/fir_operand_select.sv",
    "rtl/carry_save_adder.sv",
    "rtl/fir_mac.sv",
    "rtl/fir_accumulator.sv",
    "rtl/output_packer.sv",
    "rtl/coefficient_port.sv",
    "rtl/acq_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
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
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/sync_2ff.sv",
      "rtl/gray_to_binary.sv",
      "rtl/channel_access.sv",
      "rtl/channel_control.sv",
      "rtl/fifo_write.sv",
      "rtl/beat_assembler.sv",
      "rtl/merge_arbiter.sv",
      "rtl/channel_registers.sv",
      "rtl/bus_channel_port.sv",
      "rtl/ahb_slave.sv",
      "rtl/quartz_acq.sv",
      "tb/acq_model_pkg.sv",
      "tb/acq_scoreboard_pkg.sv",
      "tb/quartz_acq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=3",
      "+test=coef +seed=4",
      "+test=illegal +seed=5",
      "+test=backpressure +seed=6",
      "+test=link_drain +seed=7",
      "+test=clock_cut +seed=8",
      "+test=timeout +seed=9",
      "+test=full_sets +seed=10",
      "+test=cfg_race +seed=11",
      "+test=coef_race +seed=12",
      "+test=random +seed=2"
    ],
    "instance": "dut.u_chan0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/acq_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_channel/config.mk",
    "sdc": [
      "constraints/acq_channel_func.sdc"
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