# Small case, functional mode

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_input_delay 2.0 -clock clk [get_ports {din rst_n scan_en}]
set_output_delay 2.0 -clock clk [get_ports {scan_out keep_out}]
