# acq_channel scan shift mode

# Clock
# The partition's clock port carries scan_clk in this mode, selected at the
# root of the top level.
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Mode
# Hold scan_mode high because the tester keeps it static for the whole test.
# It disables the SRAMs and selects scan_clk at every root. scan_en and rst_n
# stay free, so both shift and capture paths and the reset's recovery and
# removal are timed.
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets
#
# In this mode every register of both levels runs on scan_clk, so all ports
# of the partition are live. The test ports have 10 ns each way at the top
# level's west edge, and reaching the far partition adds up to 6.5 mm of
# buffered wire along the north strip, about 3 ns at the slow corner. With
# room for the top level's own registers, every port gets 15 ns each way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set shift_inputs [get_ports {scan_en scan_in[*] rst_n run adc_* cfg_* coef_req coef_write coef_addr[*] coef_wdata[*]}]
set shift_outputs [get_ports {scan_out[*] idle coef_ack coef_rdata[*] out_*}]

# Test and functional ports
set_input_delay {*}$outside -max 15.0 $shift_inputs
set_input_delay {*}$outside -min 0.1 $shift_inputs
set_output_delay {*}$outside -max 15.0 $shift_outputs
set_output_delay {*}$outside -min 0.0 $shift_outputs
