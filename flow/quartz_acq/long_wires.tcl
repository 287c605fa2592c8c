# Long wire buffering

# Buffer every wire longer than the set length before the stock repair,
# scan_mode's nets included. The crossings from the bus slave run up to
# 5.5 mm to channel 3, and without this the later repairs left them on a few
# inverters of size 2 with edges of 1.4 ns, which missed their 7.5 ns bound
# once extracted. The functional mode holds scan_mode low, so it is freed
# for this repair.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -max_wire_length $::env(LONG_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
