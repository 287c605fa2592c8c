# Bad case: one channel clock

create_clock -name ch_clk0 -period 7.5 [get_ports ch_clk0]

# Ports
set_input_delay 0.2 -clock ch_clk0 [get_ports {d rst_n}]
set_output_delay 0.2 -clock ch_clk0 [get_ports q]
