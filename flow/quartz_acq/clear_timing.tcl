# Timing of an ECO on the routed top

# The wires are extracted in OpenROAD from a DEF of the session's layout, as
# in the timing ECO of release 1.0, and the slow and fast scenes take the
# nominal capacitance 12% higher and lower, as sign-off does.
set ::clear_flow_dir [file dirname [file normalize [info script]]]

# Label of the messages, which the make rules read: CLEAR_LABEL, or clear
set ::clear_label [expr {[info exists ::env(CLEAR_LABEL)] ? $::env(CLEAR_LABEL) : "clear"}]

proc scale_spef {source target factor} {
  set input [open $source]
  set text [read $input]
  close $input
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" text]} {
    error "no capacitance unit of 1 PF in $source"
  }
  set output [open $target w]
  puts -nonewline $output $text
  close $output
}

proc extract_wires {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit [file join $::clear_flow_dir extract.tcl] >& [file rootname $spef].log
  scale_spef $spef [file rootname $spef]_slow.spef 1.12
  scale_spef $spef [file rootname $spef]_fast.spef 0.88
}

proc read_wires {spef} {
  foreach scene [sta::scenes] {
    set corner [expr {[string match *slow [$scene name]] ? "slow" : "fast"}]
    read_spef -corner [$scene name] [file rootname $spef]_$corner.spef
  }
}

proc read_modes {} {
  set_mode func
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode shift
  source $::env(TOP_SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode func
}

# Read the constraints once the wires are in, so that the port budgets count
# from the extracted clock arrivals, then the wires again for the loads that
# the constraints set
proc time_layout {spef} {
  extract_wires $spef
  read_wires $spef
  read_modes
  read_wires $spef
}

# Worst setup and hold of each scene, and the electrical limits
proc report_slacks {label} {
  set least ""
  foreach scene [sta::scenes] {
    set name [$scene name]
    set line [format "$::clear_label: %-8s %-10s" $label $name]
    foreach side {max min} {
      set paths [find_timing_paths -scenes $name -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      append line [format " %s %8.3f" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      set least [expr {$least eq "" ? $worst : min($least, $worst)}]
    }
    puts $line
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  puts [format "$::clear_label: %-8s limits slew %d capacitance %d fanout %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  return $least
}
