# Bad case: a 2 ns clock

create_clock -name clk -period 2.0 [get_ports clk]

# Ports
set_input_delay 0.2 -clock clk [get_ports {d rst_n}]
set_output_delay 0.2 -clock clk [get_ports {q0 q1}]
