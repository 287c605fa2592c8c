# Arrivals along the scan clock trunk

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "mode"}]
set label "trunk arrivals $mode at [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]"

proc give_up {message} {
  puts "$::label: $message"
  puts "$::label: FAIL"
  exit 1
}

if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  give_up $message
}

# Read the trunk's settings
#
# TRUNK_REPEATERS holds the repeaters' planned distances from the west edge.
# TRUNK_BUDGET bounds the far root's tap and is left unset at a corner that
# does not bind it.
if {[catch {
  set planned [input TRUNK_REPEATERS]
  set repeater_cell [input TRUNK_REPEATER_CELL]
  set planned_taps [input TRUNK_TAPS]
  set def_file [input_file TRUNK_DEF]
} message]} {
  give_up $message
}
set budget [expr {[info exists ::env(TRUNK_BUDGET)] ? $::env(TRUNK_BUDGET) : ""}]
if {$budget ne "" && ![string is double -strict $budget]} {
  give_up "TRUNK_BUDGET is '$budget', not a time in ns"
}
set faults 0
proc fault {message} {
  puts "$::label: $message"
  incr ::faults
}

# Find the clock's port
set clock [get_clocks -quiet scan_clk]
if {[llength $clock] == 0} {
  give_up "the constraints define no scan_clk"
}
set ports [get_property $clock sources]
if {[llength $ports] != 1} {
  give_up "scan_clk has [llength $ports] sources, not one port"
}
set port_name [get_full_name $ports]

# Walk the trunk from the port
#
# Each trunk net feeds at most one repeater, which drives the next net, and
# taps. The parity counts the inverters ahead of a net.
proc output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {![$pin is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}
set net [get_nets -of_objects $ports]
set segment 0
set parity 0
set points {}
set walked [dict create]
while {1} {
  dict set walked [get_full_name $net] 1
  set next {}
  foreach pin [net_loads $net] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $repeater_cell} {
      lappend next $pin
      continue
    }
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      fault "[get_full_name $pin] hangs on the trunk net [get_full_name $net] and is neither repeater nor tap"
      continue
    }
    lappend points [list $pin tap $segment $parity]
  }
  if {[llength $next] == 0} {
    break
  }
  if {[llength $next] > 1} {
    fault "the trunk net [get_full_name $net] feeds [llength $next] repeaters: [lmap pin $next {get_full_name $pin}]"
    break
  }
  set pin [lindex $next 0]
  set cell [get_cells -of_objects $pin]
  lappend points [list $pin repeater $segment $parity]
  set net [get_nets -quiet -of_objects [output_pin $cell]]
  if {[llength $net] == 0 || [dict exists $walked [get_full_name $net]]} {
    fault "the repeater [get_full_name $cell] drives no further trunk net"
    break
  }
  incr segment
  set parity [expr {$parity ^ [get_property [get_lib_cells -of_objects $cell] is_inverter]}]
}

# The root mux behind each tap, through the cells that balance the roots
proc root_of {pin} {
  set cell [get_cells -of_objects $pin]
  for {set depth 0} {$depth < 20} {incr depth} {
    set loads [net_loads [get_nets -quiet -of_objects [output_pin $cell]]]
    if {[llength $loads] != 1} {
      return "[llength $loads] loads"
    }
    set cell [get_cells -of_objects [lindex $loads 0]]
    set library_cell [get_lib_cells -of_objects $cell]
    if {![get_property $library_cell is_buffer] && ![get_property $library_cell is_inverter]} {
      return [get_full_name $cell]
    }
  }
  return "no root"
}

# Places from the layout
#
# Only the COMPONENTS section is read, and only for the trunk's cells.
set wanted [dict create]
foreach point $points {
  dict set wanted [get_full_name [get_cells -of_objects [lindex $point 0]]] 1
}
set places [dict create]
set input [open $def_file]
set scale 1000.0
set inside 0
while {[gets $input line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    set scale [expr {double($units)}]
  } elseif {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name x y]} {
    set name [string map {\\ {}} $name]
    if {[dict exists $wanted $name]} {
      dict set places $name [expr {$x / $scale / 1000.0}]
    }
  }
}
close $input

# Arrival of each edge of scan_clk at a pin, in ns after that edge at the
# port. Behind an odd number of inverters the pin's falling transition
# carries the rising edge.
set waveform [$clock waveform]
if {[llength $waveform] != 2} {
  give_up "scan_clk has the waveform '$waveform', not one rise and one fall"
}
set fall_time [sta::time_sta_ui [lindex $waveform 1]]
proc edge_arrival {pin parity edge} {
  set transition [expr {($edge eq "rise") == ($parity == 0) ? "rise" : "fall"}]
  set time [get_property $pin arrival_max_$transition]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  if {$edge eq "fall"} {
    set time [expr {$time - $::fall_time}]
  }
  return $time
}

# Print the trunk in order along it
#
# Points stand in the order of their segment, and within a segment by
# place, so that each repeater follows the taps that its segment passes.
set rows {}
foreach point $points {
  lassign $point pin kind segment parity
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[dict exists $places $name]} {
    set x [dict get $places $name]
  } else {
    fault "$name is not placed in $def_file"
    set x 0.0
  }
  set rise [edge_arrival $pin $parity rise]
  set fall [edge_arrival $pin $parity fall]
  if {$rise eq "" || $fall eq ""} {
    fault "scan_clk has no arrival at [get_full_name $pin]"
    continue
  }
  set root [expr {$kind eq "tap" ? [root_of $pin] : ""}]
  lappend rows [list $segment $x $kind [get_full_name $pin] [get_property $cell ref_name] $rise $fall $root]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]
puts [format "%s: %-8s %-24s %-14s %6s %8s %8s  %s" $label point "input pin" cell "x mm" "rise ns" "fall ns" root]
foreach row $rows {
  lassign $row segment x kind pin cell rise fall root
  puts [format "%s: %-8s %-24s %-14s %6.3f %8.3f %8.3f  %s" $label $kind $pin $cell $x $rise $fall $root]
}

# Check every repeater of the plan
set found [llength [lsearch -all -index 2 $rows repeater]]
puts "$label: $found repeaters of $repeater_cell found from $port_name, [llength $planned] planned"
if {$found != [llength $planned]} {
  fault "the trunk holds $found repeaters, the plan places [llength $planned]"
}
set tap_count [llength [lsearch -all -index 2 $rows tap]]
puts "$label: $tap_count taps found"
if {$tap_count != $planned_taps} {
  fault "the trunk feeds $tap_count taps, not $planned_taps"
}

# Check that arrivals and places grow along the trunk
#
# Each point is later than the input of the repeater that drives its
# segment, and each repeater stands east of that one.
set drivers [dict create]
foreach row $rows {
  lassign $row segment x kind pin cell rise fall
  if {$kind eq "repeater"} {
    dict set drivers [expr {$segment + 1}] [list $x $pin $rise $fall]
  }
}
foreach row $rows {
  lassign $row segment x kind pin cell rise fall
  if {![dict exists $drivers $segment]} {
    continue
  }
  lassign [dict get $drivers $segment] driver_x driver_pin driver_rise driver_fall
  if {$rise <= $driver_rise || $fall <= $driver_fall} {
    fault [format "%s at %.3f / %.3f ns is no later than %s at %.3f / %.3f ns" $pin $rise $fall \
      $driver_pin $driver_rise $driver_fall]
  }
  if {$kind eq "repeater" && $x <= $driver_x} {
    fault [format "%s at %.3f mm is not east of %s at %.3f mm" $pin $x $driver_pin $driver_x]
  }
}

# Hold the far root's tap to the budget
set far ""
foreach row $rows {
  if {[lindex $row 2] eq "tap"} {
    set far $row
  }
}
if {$far ne ""} {
  lassign $far segment x kind pin cell rise fall root
  set latest [expr {max($rise, $fall)}]
  if {$budget eq ""} {
    puts [format "%s: far root %s takes scan_clk at %s at %.3f ns (no budget at this corner)" $label $root $pin $latest]
  } else {
    puts [format "%s: far root %s takes scan_clk at %s at %.3f ns (budget %.2f ns)" $label $root $pin $latest $budget]
    if {$latest > $budget} {
      fault [format "the far root's tap %s at %.3f ns is over the budget of %.2f ns" $pin $latest $budget]
    }
  }
} else {
  fault "the trunk feeds no tap"
}

if {$faults} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
