# Long wire buffering, 900 MSa/s grade

source $::env(TOP_NET_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [get_lib_cells sg13g2_buf_8]
set pitch [expr {round($::env(REPEATER_PITCH) * $dbu)}]
set span_limit [expr {round($::env(REPEATER_SPAN) * $dbu)}]

proc pin_x {object} {
  set box [$object getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc pin_y {object} {
  set box [$object getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Find the nets that run more than the span along the strip
#
# Clock nets, the block reset (repeated by the trunk script), and nets with
# a kept cell on them (the scan enable tree, the trunks' cells) are left
# alone. Each net left has one driver, a cell or an input port.
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {$name in {rst_n scan_en scan_mode scan_rst_n}} {
    continue
  }
  set driver ""
  set loads {}
  set kept 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      set kept 1
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [lindex $pins 0]
    } else {
      lappend loads [lindex $pins 0]
    }
  }
  if {$kept || $driver eq "" || [llength $loads] == 0} {
    continue
  }
  set xs [lmap object [concat [list $driver] $loads] {pin_x $object}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span_limit} {
    lappend long_nets [list $net $driver $loads]
  }
}

# Repeat each long net from its far end back towards its driver
#
# A repeater stands every pitch along the way from the driver to the
# farthest load, at the height that the line from the driver to that load
# has there. Each load goes behind the last repeater that the signal has
# passed on its way to it, so that loads between repeaters keep short stubs.
set added 0
foreach entry $long_nets {
  lassign $entry net driver loads
  set name [$net getName]
  keep_net_layers Metal4-Metal5 $name
  set start_x [pin_x $driver]
  set start_y [pin_y $driver]
  set far_x $start_x
  set far_y $start_y
  foreach load $loads {
    if {abs([pin_x $load] - $start_x) >= abs($far_x - $start_x)} {
      set far_x [pin_x $load]
      set far_y [pin_y $load]
    }
  }
  set direction [expr {$far_x >= $start_x ? 1 : -1}]
  set length [expr {abs($far_x - $start_x)}]
  set count [expr {int(($length - 1) / $pitch)}]
  set behind {}
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$start_x + $direction * $step * $pitch}]
    set y [expr {round($start_y + ($far_y - $start_y) * double($step * $pitch) / $length)}]
    set pins $behind
    foreach load $loads {
      if {$direction * ([pin_x $load] - $x) < 0} {
        continue
      }
      if {[$load getObjectType] eq "dbBPin"} {
        lappend pins [get_ports [[$load getBTerm] getName]]
      } else {
        lappend pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
      }
    }
    set loads [lmap load $loads {
      if {$direction * ([pin_x $load] - $x) >= 0} continue
      set load
    }]
    if {[llength $pins] == 0} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $repeater -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name long_wire_repeater -net_name long_wire]
    set behind [list [get_pins [get_full_name $buffer]/A]]
    incr added
  }
}
puts "long_wires: [llength $long_nets] nets over $::env(REPEATER_SPAN) um, $added repeaters of sg13g2_buf_8 every $::env(REPEATER_PITCH) um on Metal4 and Metal5"

# Repair the rest as the released flow does, scan_mode freed for it
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -max_wire_length $::env(LONG_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
