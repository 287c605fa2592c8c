# Moved pins of the link-up register ECO, before or after it

# LINK_STAGE names the layout: before (the start database, on the wires
# that the ECO extracted from it) or after (the filled database, on the
# wires of the ECO's final timing). For each rewire of the edit list it
# gives recovery and removal of the moved pin in every scene.
source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
set work $::env(CLEAR_WORK)
set stage $::env(LINK_STAGE)

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [dict get [list before $::env(CLEAR_START) after $::env(RESULTS_DIR)/6_1_fill.odb] $stage]
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/../quartz_acq/modes.tcl
source $flow_dir/../quartz_acq/clear_timing.tcl
set block [ord::get_db_block]

# Read the wires that the ECO extracted, then the constraints on them
set spef $work/$stage.spef
foreach corner {slow fast} {
  if {![file exists [file rootname $spef]_$corner.spef]} {
    error "link check: no wires at [file rootname $spef]_$corner.spef"
  }
}
read_wires $spef
read_modes
read_wires $spef

# Read the moved pins from the edit list
set pins {}
set input [open $::env(CLEAR_EDITS)]
while {[gets $input line] >= 0} {
  if {[regexp {^rewire (\S+) (\S+) (\S+)$} $line -> cell pin net]} {
    lappend pins [list $cell $pin $net]
  }
}
close $input
if {[llength $pins] == 0} {
  error "link check: no rewire in $::env(CLEAR_EDITS)"
}

# Recovery and removal of each moved pin in every scene
foreach entry $pins {
  lassign $entry cell pin
  set name [string map {[ \\[ ] \\]} $cell]/$pin
  set sta_pin [get_pins -quiet $name]
  if {[llength $sta_pin] != 1} {
    error "link check: no pin $cell/$pin in the timing graph"
  }
  set net [[[$block findInst [string map {[ \\[ ] \\]} $cell]] findITerm $pin] getNet]
  foreach scene [sta::scenes] {
    set line [format "link: pin %-6s %s/%s %-10s" $stage $cell $pin [$scene name]]
    set start none
    foreach {side check} {max recovery min removal} {
      set paths [find_timing_paths -scenes [$scene name] -to $sta_pin -path_delay $side]
      if {[llength $paths] == 0} {
        # The link's clear has no removal check before the ECO, since the
        # constraints take no hold from an asynchronous input
        if {$stage eq "after"} {
          error "link check: no $check path to $cell/$pin in [$scene name]"
        }
        append line [format " %s %8s" $check none]
        continue
      }
      set path [lindex $paths 0]
      append line [format " %s %8.3f" $check [get_property $path slack]]
      set start [get_full_name [get_property $path startpoint]]
    }
    puts "$line from $start net [string map {\\[ [ \\] ]} [$net getName]]"
  }
}
puts "link check: $stage done"
