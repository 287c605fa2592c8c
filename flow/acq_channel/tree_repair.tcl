# Repair behind the clock tree

# Read the constraints again, so that the port budgets count from the
# tree's mean arrival
set ::clock_tree_built 1
source $::env(CHANNEL_SDC)
set_propagated_clock [all_clocks]

# The functional constraints hold scan_en low, which leaves the scan chains
# and the scan enable tree without hold checks. Free it here and give it the
# early arrival of the other inputs, so that hold repair also covers the
# paths that the shift mode times.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0.1 [get_ports scan_en]

# Repair setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired tree
set ::channel_stage cts
source [file join [file dirname [info script]] stage_report.tcl]
