# Clock insertion and skew across the levels

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "mode"}]
set label "clock check $mode at [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]"

if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "$label: $message"
  puts "$label: FAIL"
  exit 1
}

# Limits in ns: port to every sink, inside the partition, skew
set limits {
  ch_clk0  {4.6 2.7 0.6}
  ch_clk1  {4.6 2.7 0.6}
  ch_clk2  {4.6 2.7 0.6}
  ch_clk3  {4.6 2.7 0.6}
  mem_clk  {2.7 {} 0.6}
  hclk     {2.7 {} 0.6}
  scan_clk {4.6 {} 0.8}
}

# A figure over its limit fails only at the corner that binds the limits.
# The others are reported for information.
set binding [expr {![info exists ::env(CLOCK_BINDING)] || $::env(CLOCK_BINDING) ne "information"}]
set faults 0

# Parasitics on every loaded net
set missing [unannotated_loaded_nets]
if {[llength $missing]} {
  puts "$label: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  incr faults
} else {
  puts "$label: every loaded net has parasitics"
}

# Report a figure over its limit
proc over {figure limit what} {
  if {$limit eq "" || $figure <= $limit} {
    return 0
  }
  if {$::binding} {
    puts [format "%s: %s %.3f ns is over %.1f ns" $::label $what $figure $limit]
    return 1
  }
  puts [format "%s: %s %.3f ns is over %.1f ns (for information)" $::label $what $figure $limit]
  return 0
}

# Arrival of the active edge at a pin, late, with the constraints' derate
proc arrival {pin edge} {
  set time [get_property $pin arrival_max_$edge]
  if {![string is double -strict $time] || abs($time) > 1e6} {
    return ""
  }
  return $time
}

# Arrival at a partition's clock pin
# A hierarchical pin has no timing point of its own, so the pin's driver at
# the top stands in. The part inside then holds the top's last wire too.
proc entry_arrival {pin} {
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  set driver ""
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver] && ![$other is_hierarchical]} {
      set driver $other
    }
  }
  $pins finish
  if {$driver eq ""} {
    return ""
  }
  return [arrival $driver rise]
}

# Measure each clock of the mode
# A sink is a register's or an SRAM's clock pin that the clock reaches. A
# FIFO SRAM's other port is on another clock. Clock gates and any register
# that drives a clock are stages of the tree, not sinks.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
if {[llength $clocks] == 0} {
  puts "$label: the constraints define no clock"
  incr faults
}
foreach name $clocks {
  if {![dict exists $limits $name]} {
    puts "$label: $name has no limits here"
    incr faults
    continue
  }
  lassign [dict get $limits $name] insertion_limit inside_limit skew_limit
  set clock [get_clocks $name]

  # Arrivals at every sink
  set times [dict create]
  set unreached 0
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock $clock] {
      if {$name ni [lmap other [get_property $pin clocks] {get_name $other}]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set drives_clock 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} {
          set drives_clock 1
        }
      }
      if {$drives_clock} {
        continue
      }
      set time [arrival $pin $edge]
      if {$time eq ""} {
        incr unreached
        continue
      }
      if {$edge eq "fall"} {
        set time [expr {$time - [lindex [[lindex $clock 0] waveform] 1]}]
      }
      dict set times [get_full_name $pin] $time
    }
  }
  if {$unreached} {
    puts "$label: $name has no arrival at $unreached sinks"
    incr faults
  }
  if {[dict size $times] == 0} {
    puts "$label: $name reaches no sink"
    incr faults
    continue
  }

  # Port to every sink and the spread
  set latest ""
  set earliest ""
  dict for {pin time} $times {
    if {$latest eq "" || $time > [dict get $times $latest]} {
      set latest $pin
    }
    if {$earliest eq "" || $time < [dict get $times $earliest]} {
      set earliest $pin
    }
  }
  set insertion [dict get $times $latest]
  set skew [expr {$insertion - [dict get $times $earliest]}]
  puts [format "%s: %-8s %5d sinks  insertion %.3f ns (limit %.1f) at %s" $label $name [dict size $times] \
    $insertion $insertion_limit $latest]
  puts [format "%s: %-8s %5s        skew %.3f ns (limit %.1f) from %s" $label $name "" $skew $skew_limit $earliest]
  incr faults [over $insertion $insertion_limit "$name insertion"]
  incr faults [over $skew $skew_limit "$name skew"]

  # Inside each partition, from its clock pin
  if {$inside_limit eq ""} {
    continue
  }
  set reached 0
  foreach instance $partition_instances {
    set clock_pin [get_pins -quiet $instance/clk]
    if {[llength $clock_pin] == 0} {
      puts "$label: $instance has no pin clk"
      incr faults
      continue
    }
    set entry [entry_arrival [lindex $clock_pin 0]]
    set inside {}
    dict for {pin time} $times {
      if {[string first $instance/ $pin] == 0} {
        lappend inside $time
      }
    }
    if {[llength $inside] == 0} {
      continue
    }
    incr reached
    if {$entry eq ""} {
      puts "$label: $name has no arrival at $instance/clk"
      incr faults
      continue
    }
    set deepest [expr {[tcl::mathfunc::max {*}$inside] - $entry}]
    puts [format "%s: %-8s %5d sinks  inside %s %.3f ns (limit %.1f) after %.3f ns to its pin" $label $name \
      [llength $inside] $instance $deepest $inside_limit $entry]
    incr faults [over $deepest $inside_limit "$name inside $instance"]
  }
  if {$reached == 0} {
    puts "$label: $name reaches no partition"
    incr faults
  }
}

if {$faults} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
