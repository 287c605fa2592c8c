# Long wire buffering

# Buffer every wire longer than the set length before the stock repair.
# Register outputs at the SRAM pins reach the MACs across the partition on
# wires that stay inside the slew and capacitance limits, so the stock
# repair alone leaves them unbuffered.
estimate_parasitics -placement
repair_design -max_wire_length $::env(LONG_WIRE_LENGTH)
