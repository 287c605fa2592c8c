# Final summary

# Count the antenna faults left after detailed route
set antennas [check_antennas]
puts "final_report: $antennas antenna violations"

# Time both modes on the extracted wires
set flow_dir [file dirname [info script]]
source $flow_dir/modes.tcl

# Read the extracted wires into every scene, since the shift scenes are new
# here and the loads of the constraints just read need them again
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final.spef
}
set ::top_stage [expr {[info exists ::env(TOP_STAGE)] ? $::env(TOP_STAGE) : "final"}]
source $flow_dir/stage_report.tcl
set summary [open $::env(TOP_BUILD_DIR)/$::top_stage/summary.rpt a]
puts $summary "antenna_violations $antennas"
close $summary
