# ECO from the spliced layout to the filled database

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set work $::env(CLEAR_WORK)
set start_time [clock seconds]

# Label of the messages, which the make rules read: CLEAR_LABEL, or clear
set ::clear_label [expr {[info exists ::env(CLEAR_LABEL)] ? $::env(CLEAR_LABEL) : "clear"}]

# Read the spliced layout
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_def $work/spliced.def
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Join the supplies of the new cells, then fill the rows again
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Compare every start cell with its place before the ECO
set removed [dict create]
set input [open $::env(CLEAR_EDITS)]
while {[gets $input line] >= 0} {
  if {[regexp {^remove (\S+)$} $line -> name]} {
    dict set removed $name 1
  }
}
close $input
set moved {}
set kept 0
set input [open $work/start_cells.txt]
while {[gets $input line] >= 0} {
  lassign $line name master x y orient status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set plain [string map {\\[ [ \\] ]} $name]
    if {![dict exists $removed $plain] && ![dict exists $removed $name]} {
      error "start cell $name is missing and not on the edit list"
    }
    continue
  }
  incr kept
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
close $input
puts "$::clear_label: $kept start cells kept, [llength $moved] moved or resized: [lrange $moved 0 9]"

# Check the wiring of the whole layout
#
# The make include names the router's own check for open wiring, which
# must return its fault count.
drt::check_drc -output_file $work/final_drc.rpt
set report [open $work/final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
set faults [eval $::env(CLEAR_WIRING_CHECK)]
if {![string is integer -strict $faults]} {
  error "the wiring check gave '$faults', not a fault count"
}
set antennas [check_antennas -report_file $work/antennas.rpt]
puts "$::clear_label: router violations $violations, wiring faults $faults, antenna violations $antennas"
if {$violations > 0 || $faults > 0 || $antennas > 0} {
  error "the spliced layout has $violations router violations, $faults wiring faults and $antennas antenna violations"
}

# Time the result
source $flow_dir/modes.tcl
source $flow_dir/clear_timing.tcl
time_layout $work/after.spef
report_slacks after

write_db $results/6_1_fill.odb
set_mode func
write_sdc -no_timestamp $results/6_1_fill.sdc
puts "$::clear_label: wrote $results/6_1_fill.odb in [expr {[clock seconds] - $start_time}] s"
