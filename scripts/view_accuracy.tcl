# Liberty view against the routed level

set side $::env(ACCURACY_SIDE)
set values_file $::env(ACCURACY_VALUES)
set sdc_file $::env(ACCURACY_SDC)
set samples_per_kind 12

# Measurement points: clock and data slew in ns, output load in pF
# The load of 0.010 pF is the constraints' own on every output but the AHB
# read data, and 0.15 pF lies inside every view's load table.
set points {
  nominal {0.1 0.1 0.010}
  loaded {0.1 0.1 0.15}
  slow_edges {0.5 0.5 0.010}
}

# Read the level and its routed timing, or the view in a harness
# The view side runs first, in a harness of the level's own ports, and
# writes the samples and their values for the routed side.
if {$side eq "routed"} {
  if {[catch {source [file join [file dirname [info script]] handoff_design.tcl]} message]} {
    puts "accuracy: $message"
    exit 1
  }
} else {
  set level $::env(HANDOFF_LEVEL)
  set view $::env(ACCURACY_VIEW)
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(ACCURACY_VIEW_LEF)
  read_liberty $view
  set ports {}
  set declarations {}
  set stream [open $::env(HANDOFF_NETLIST)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range $name;"
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $stream
  set harness [file rootname $values_file]_harness.v
  set stream [open $harness w]
  puts $stream "module view_harness ([join $ports {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  $level u_view ([join [lmap port $ports {string cat . $port ( $port )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $harness
  link_design view_harness
}

# Apply the functional constraints without port budgets and uncertainty
# Both sides keep the derates and drop the uncertainty, because the top
# applies its own derates to the view's arcs and its own uncertainty to
# every check. The view side takes only the derates, read in a safe
# interpreter that ignores every other command, because the rest names
# objects inside the level. It also notes the ports of path exceptions,
# which the view leaves out and which are therefore no samples. The
# interpreter gives a bus index in brackets back as text, as the timer does.
if {$side eq "routed"} {
  foreach command {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty} {
    rename ::$command ::measured_$command
    proc ::$command {args} {}
  }
  source $sdc_file
  foreach command {set_input_delay set_output_delay set_driving_cell set_clock_uncertainty} {
    rename ::$command {}
    rename ::measured_$command ::$command
  }
} else {
  set excepted_patterns {}
  proc tag_ports {args} {
    return [list ports [lindex $args end]]
  }
  proc note_exception {args} {
    foreach word $args {
      if {[lindex $word 0] eq "ports"} {
        lappend ::excepted_patterns {*}[lindex $word 1]
      }
    }
  }
  set reader [interp create -safe]
  $reader alias set_timing_derate set_timing_derate
  $reader alias get_ports tag_ports
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command note_exception
  }
  $reader eval {
    proc unknown {args} {
      if {[llength $args] == 1 && [regexp {^(\*|\d+)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
      }
    }
  }
  $reader invokehidden source $sdc_file
  interp delete $reader
  set excepted {}
  foreach pattern $excepted_patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend excepted [get_full_name $port]
    }
  }
}

# Pick the samples from the view
# Each output with a clock-to-output arc and each input with setup and hold
# arcs is a candidate, spread evenly over the sorted names and over clocks.
proc spread {names count} {
  set names [lsort -dictionary $names]
  if {[llength $names] <= $count} {
    return $names
  }
  set picked {}
  for {set index 0} {$index < $count} {incr index} {
    lappend picked [lindex $names [expr {$index * [llength $names] / $count}]]
  }
  return $picked
}

if {$side eq "view"} {
  set cell [lindex [get_lib_cells */$level] 0]
  set related [dict create]
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set to [$arcs to]
    if {$from eq "NULL" || $to eq "NULL"} {
      continue
    }
    set role [$arcs role]
    if {[$to name] in $excepted} {
      continue
    }
    if {$role eq "setup"} {
      dict set related input [$to name] [$from name]
    } elseif {$role eq "Reg Clk to Q"} {
      dict set related output [$to name] [$from name]
    }
  }
  set samples {}
  foreach direction {output input} {
    set by_clock [dict create]
    dict for {port clock_port} [dict get $related $direction] {
      dict lappend by_clock $clock_port $port
    }
    set share [expr {max(2, $samples_per_kind / [dict size $by_clock])}]
    dict for {clock_port names} $by_clock {
      foreach port [spread $names $share] {
        lappend samples [list $direction $port $clock_port]
      }
    }
  }
} else {
  set stream [open $values_file]
  set samples {}
  set view_values [dict create]
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "sample"} {
      lappend samples [lrange $line 1 end]
    } elseif {[lindex $line 0] eq "value"} {
      dict set view_values [lrange $line 1 3] [lindex $line 4]
    }
  }
  close $stream
}

# Clock each related clock port
# The harness gets one clock on each port. The routed level keeps its own
# clocks, found by their source port.
set clock_of [dict create]
foreach sample $samples {
  set clock_port [lindex $sample 2]
  if {[dict exists $clock_of $clock_port]} {
    continue
  }
  if {$side eq "view"} {
    create_clock -name $clock_port -period 10 [get_ports $clock_port]
    dict set clock_of $clock_port $clock_port
  } else {
    foreach clock [all_clocks] {
      if {$clock_port in [lmap source [get_property $clock sources] {get_full_name $source}]} {
        dict set clock_of $clock_port [get_name $clock]
      }
    }
    if {![dict exists $clock_of $clock_port]} {
      puts "accuracy: no clock on $clock_port in $sdc_file"
      exit 1
    }
  }
}
set_propagated_clock [all_clocks]

# Constrain the samples from the clock edge itself
foreach sample $samples {
  lassign $sample direction port clock_port
  set clock [get_clocks [dict get $clock_of $clock_port]]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0 -clock $clock [get_ports $port]
  }
}

# Measure one sample at the present point, in ns
# With no port delay, the setup requirement is the period less the slack to
# the next edge and the hold requirement the negated slack to the same edge,
# as the Liberty values are defined. The path methods give seconds.
proc measure {sample kinds} {
  global clock_of
  lassign $sample direction port clock_port
  set clock [get_clocks [dict get $clock_of $clock_port]]
  set found {}
  foreach kind $kinds {
    set side [dict get {late max early min setup max hold min} $kind]
    if {$direction eq "output"} {
      set paths [find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -from [get_ports $port] -to $clock -path_delay $side -group_path_count 1]
    }
    if {![llength $paths]} {
      dict set found $kind ""
      continue
    }
    set path [lindex $paths 0]
    switch $kind {
      late - early {
        set seconds [$path data_arrival_time]
      }
      setup {
        set seconds [expr {[sta::time_ui_sta [get_property $clock period]] - [$path slack]}]
      }
      hold {
        set seconds [expr {-[$path slack]}]
      }
    }
    dict set found $kind [expr {$seconds * 1e9}]
  }
  return $found
}

set results {}
dict for {point conditions} $points {
  lassign $conditions clock_slew data_slew load
  set clock_ports [get_ports [dict keys $clock_of]]
  set_input_transition $clock_slew $clock_ports
  foreach sample $samples {
    lassign $sample direction port
    if {$direction eq "input"} {
      set_input_transition $data_slew [get_ports $port]
    } else {
      set_load $load [get_ports $port]
    }
  }
  # Read the parasitics again after the loads change, because the timer
  # keeps each net's reduced model from its first timing, and a later
  # set_load does not reach it.
  if {$side eq "routed"} {
    read_spef [dict get $parasitics [lindex $corners 0]]
  }
  foreach sample $samples {
    set direction [lindex $sample 0]
    set kinds [dict get {
      nominal {output {late early} input {setup hold}}
      loaded {output {late} input {}}
      slow_edges {output {} input {setup hold}}
    } $point $direction]
    dict for {kind value} [measure $sample $kinds] {
      lappend results [list $kind [lindex $sample 1] $point $value]
    }
  }
}

# Write the view's values, or print both sides
set names {late output_late early output_early setup setup hold hold}
if {$side eq "view"} {
  set stream [open $values_file w]
  foreach sample $samples {
    puts $stream [list sample {*}$sample]
  }
  foreach result $results {
    puts $stream [list value {*}$result]
  }
  close $stream
  puts "accuracy: [llength $samples] samples of $view in $values_file, [llength $excepted] excepted ports left out"
  exit 0
}
set corner [lindex $corners 0]
set missing 0
puts [format "%-11s %-4s %-12s %-22s %-10s %8s %8s %8s" level corner kind port point view routed "diff ps"]
foreach result $results {
  lassign $result kind port point routed
  set key [list $kind $port $point]
  set viewed [expr {[dict exists $view_values $key] ? [dict get $view_values $key] : ""}]
  if {$viewed eq "" || $routed eq ""} {
    puts [format "%-11s %-4s %-12s %-22s %-10s %8s %8s %8s" $level $corner [dict get $names $kind] $port $point \
      [expr {$viewed eq "" ? "-" : [format %.4f $viewed]}] [expr {$routed eq "" ? "-" : [format %.4f $routed]}] -]
    incr missing
    continue
  }
  puts [format "%-11s %-4s %-12s %-22s %-10s %8.4f %8.4f %8.1f" $level $corner [dict get $names $kind] $port $point \
    $viewed $routed [expr {($viewed - $routed) * 1000}]]
}
if {$missing} {
  puts "accuracy: $missing samples have no path on one side"
  exit 1
}
