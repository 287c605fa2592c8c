# Quartz-ACQ functional mode, release 1.2 scan chains

source [file join [file dirname [file normalize [info script]]] quartz_acq_func.sdc]

# Scan hops between clock roots
#
# Chains 18 to 21 each leave their channel control on ch_clkN for a part of
# the channel's beat assembler on mem_clk and return, so each has two hops
# between the roots, from the last flop of one part to the scan input of the
# first flop of the next. The chip holds scan_en low in this mode, so these
# scan inputs are never selected and the two clocks never meet there.
# Bound each hop to one ch_clk period, as the test ports are, with no hold
# check. The hops are timed on scan_clk at both corners in shift.
set scan_hops [get_pins -quiet {
  g_channel\[0\].u_assembler.u_write_pointer_sync.stage1\[6\]$_DFF_PP0_/SCD
  g_channel\[0\].u_fifo_write.sram_wdata\[27\]$_DFF_PP0_/SCD
  g_channel\[1\].u_assembler.u_write_pointer_sync.stage1\[4\]$_DFF_PP0_/SCD
  g_channel\[1\].u_fifo_write.sram_wdata\[12\]$_DFF_PP0_/SCD
  g_channel\[2\].u_assembler.read_word\[10\]$_DFF_PP0_/SCD
  g_channel\[2\].u_fifo_write.sram_wdata\[16\]$_DFF_PP0_/SCD
  g_channel\[3\].u_assembler.beat_data\[34\]$_DFFE_PP0P_/SCD
  g_channel\[3\].u_fifo_write.sram_wdata\[19\]$_DFF_PP0_/SCD
}]

# A netlist from synthesis has no scan flops yet, and so no hops. Once the
# flops are swapped, all eight hops must be found.
set scan_flops [get_cells -quiet -filter "ref_name == sg13g2_sdfrbp_1" *]
if {[llength $scan_flops] > 0 && [llength $scan_hops] != 8} {
  error "expected the scan inputs of 8 hops between clock roots, found [llength $scan_hops]"
}
if {[llength $scan_hops] > 0} {
  set_max_delay 7.5 -ignore_clock_latency -to $scan_hops
  set_false_path -hold -to $scan_hops
}
