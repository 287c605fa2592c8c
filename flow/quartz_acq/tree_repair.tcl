# Repair behind the clock tree

set flow_dir [file dirname [info script]]
source $flow_dir/modes.tcl
estimate_parasitics -placement

# Balance scan_clk ahead of the repair, which then sees the shift mode's
# real skew
source $flow_dir/scan_clock_balance.tcl
detailed_placement

# Repair setup and hold in both modes at both corners
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the repaired tree
estimate_parasitics -placement
set ::top_stage cts
source $flow_dir/stage_report.tcl
