# Small case, shift mode

# scan_in has no input delay, so that no shift path ends at the first
# flop's scan input
create_clock -name scan_clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.5 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]
set_input_delay 10.0 -clock scan_clk [get_ports {din rst_n scan_en}]
set_output_delay 10.0 -clock scan_clk [get_ports {scan_out keep_out}]
