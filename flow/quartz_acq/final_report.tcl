# Final summary

# Count the antenna faults left after detailed route
set antennas [check_antennas]
puts "final_report: $antennas antenna violations"

# Time both modes on the extracted wires
set flow_dir [file dirname [info script]]
source $flow_dir/modes.tcl
set ::top_stage final
source $flow_dir/stage_report.tcl
set summary [open $::env(TOP_BUILD_DIR)/final/summary.rpt a]
puts $summary "antenna_violations $antennas"
close $summary
