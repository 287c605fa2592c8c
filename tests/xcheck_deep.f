rtl/acq_pkg.sv
rtl/acq_channel.sv
rtl/ahb_slave.sv
rtl/beat_assembler.sv
rtl/boxcar_sum.sv
rtl/bus_channel_port.sv
rtl/carry_save_adder.sv
rtl/channel_access.sv
rtl/channel_control.sv
rtl/channel_input.sv
rtl/channel_registers.sv
rtl/cic_decimator.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/coefficient_port.sv
rtl/fifo_write.sv
rtl/fir_accumulator.sv
rtl/fir_history.sv
rtl/fir_mac.sv
rtl/fir_operand_select.sv
rtl/fir_scheduler.sv
rtl/gray_to_binary.sv
rtl/link_sync.sv
rtl/merge_arbiter.sv
rtl/output_packer.sv
rtl/quartz_acq.sv
rtl/reset_sync.sv
rtl/sram_1p_256x64.sv
rtl/sram_2p_1024x32.sv
rtl/sram_2p_256x32.sv
rtl/sync_2ff.sv
tests/xcheck_tb.sv
