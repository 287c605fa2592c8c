# Final summary

# Count the antenna faults left after detailed route
set antennas [check_antennas]
puts "Antenna violations after routing: $antennas"

# Report on the extracted wires
set ::channel_stage final
source [file join [file dirname [info script]] stage_report.tcl]
set summary [open $::env(CHANNEL_BUILD)/final/summary.rpt a]
puts $summary "antenna_violations $antennas"
close $summary
