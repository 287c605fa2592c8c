# Long wire buffering, 900 MSa/s grade

source $::env(TOP_NET_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater [get_lib_cells sg13g2_buf_8]
set pitch [expr {round($::env(REPEATER_PITCH) * $dbu)}]
set span_limit [expr {round($::env(REPEATER_SPAN) * $dbu)}]
set west_end [expr {round(($::env(TOP_WEST_END) + 50) * $dbu)}]
set stub_limit [expr {round(300 * $dbu)}]

# Repeaters stand in the rows of the strip between the partitions and the
# FIFOs, two rows clear of each
set partition_top 0
set fifo_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match acq_channel* [$master getName]]} {
    set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  } elseif {[$master isBlock]} {
    set fifo_bottom [expr {min($fifo_bottom, [[$inst getBBox] yMin])}]
  }
}
set strip_bottom [expr {$partition_top + round(2 * 3.78 * $dbu)}]
set strip_top [expr {$fifo_bottom - round(2 * 3.78 * $dbu)}]

proc pin_x {object} {
  set box [$object getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc pin_y {object} {
  set box [$object getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

# Find the nets that run from the west end more than the span along the
# strip: the crossings between the bus and channel control, and the test
# ports' wires, which one ch_clk period bounds. The memory domain's long
# nets, on a 10 ns clock, keep the released repair.
#
# Clock nets (left to the trunk script and the tree builder), the block
# reset and the clears that gates make from it (repeated by the trunk
# script), the static test inputs and nets with
# a kept cell on them (the scan enable tree) are left alone. Each net left
# has one driver, a cell or an input port. A pin is kept as a pair of its
# kind, cell pin or port, and the object.
set clock_ports {ch_clk0 ch_clk1 ch_clk2 ch_clk3 mem_clk hclk scan_clk}
set trunk_owned [dict create]
foreach name [concat $clock_ports {rst_n scan_en scan_mode scan_rst_n}] {
  dict set trunk_owned $name 1
}

# Gather the nets behind those ports through the port buffers and the
# buffers that placement put on them, and from rst_n also through the gates
# that read it, which the trunk script takes apart and repeats anew
proc owned_nets {net gates} {
  upvar trunk_owned trunk_owned
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set left $gates
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      if {$gates == 0} {
        continue
      }
      set left [expr {$gates - 1}]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
          && ![dict exists $trunk_owned [[$output getNet] getName]]} {
        dict set trunk_owned [[$output getNet] getName] 1
        owned_nets [$output getNet] $left
      }
    }
  }
}
foreach name [dict keys $trunk_owned] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    owned_nets $net [expr {$name eq "rst_n"}]
  }
}

# Whether a signal reaches the west end, from this net back through the
# buffers ahead of it or on through those behind it. The port buffers and
# the stock repair's buffers can stand far along the strip, so a net of a
# crossing need not itself reach the west end.
proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

proc reaches_west {net direction depth} {
  upvar west_end west_end
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      if {[pin_x $bpin] < $west_end} {
        return 1
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[pin_x $iterm] < $west_end} {
      return 1
    }
    if {$depth == 0 || ![is_buffer $inst]} {
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || $next eq $net} {
        continue
      }
      if {($direction eq "back" && [$iterm isOutputSignal] && [$other isInputSignal]) \
          || ($direction eq "on" && [$iterm isInputSignal] && [$other isOutputSignal])} {
        if {[reaches_west $next $direction [expr {$depth - 1}]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $trunk_owned $name]} {
    continue
  }
  set driver ""
  set loads {}
  set skip 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      set skip 1
    }
    if {[$iterm isOutputSignal]} {
      set driver [list pin $iterm]
      if {[string match *clk_mux* [$inst getName]] || [string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
        set skip 1
      }

    } elseif {[$iterm isInputSignal]} {
      lappend loads [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list port [lindex $pins 0]]
    } else {
      lappend loads [list port [lindex $pins 0]]
    }
  }
  if {$skip || $driver eq "" || [llength $loads] == 0} {
    continue
  }
  set xs [lmap object [concat [list $driver] $loads] {pin_x [lindex $object 1]}]
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span_limit \
      && ([reaches_west $net back 8] || [reaches_west $net on 8])} {
    lappend long_nets [list $net $driver $loads]
  }
}

# Repeat each long net from its far end back towards its driver
#
# A repeater stands every pitch along the way from the driver to the
# farthest load, in the strip's rows at the height of the end that lies in
# the strip, so that the repeaters of different nets spread over the rows.
# Each load goes behind the last repeater that the signal has passed on its
# way to it, so that loads between repeaters keep short stubs.
set added 0
foreach entry $long_nets {
  lassign $entry net driver loads
  set name [$net getName]
  keep_net_layers Metal3-Metal5 $name
  set start_x [pin_x [lindex $driver 1]]
  set start_y [pin_y [lindex $driver 1]]
  set far_x $start_x
  set far_y $start_y
  foreach load $loads {
    set x [pin_x [lindex $load 1]]
    if {abs($x - $start_x) >= abs($far_x - $start_x)} {
      set far_x $x
      set far_y [pin_y [lindex $load 1]]
    }
  }
  set y [expr {min($strip_top, max($strip_bottom, $start_y, $far_y))}]
  set direction [expr {$far_x >= $start_x ? 1 : -1}]
  set length [expr {abs($far_x - $start_x)}]
  set count [expr {int(($length - 1) / $pitch)}]
  set behind {}
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {$start_x + $direction * $step * $pitch}]
    set pins $behind
    set nearer {}
    foreach load $loads {
      lassign $load kind object
      if {$direction * ([pin_x $object] - $x) < 0} {
        lappend nearer $load
      } elseif {$kind eq "port"} {
        lappend pins [get_ports [[$object getBTerm] getName]]
      } else {
        lappend pins [get_pins [[$object getInst] getName]/[[$object getMTerm] getName]]
      }
    }
    set loads $nearer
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
puts "long_wires: [llength $long_nets] nets from the west end over $::env(REPEATER_SPAN) um, $added repeaters of sg13g2_buf_8 every $::env(REPEATER_PITCH) um"

# Keep the repeaters at their size. The repairs, which time these nets on
# the flow's estimated wires and the partitions' views, sized nearly all of
# them down to sg13g2_buf_1 and _2 in run grade-6, whose extracted wires
# then took up to 1.0 ns a segment.
set_dont_touch [get_cells long_wire_repeater*]

# Keep the segments between repeaters on Metal3 to Metal5, the two layers
# that run along the strip and Metal4 for the turns, and leave the short
# stubs to the loads between them free. On Metal4 and Metal5 alone, the
# segments took more tracks than the rows beside FIFO 0 hold, and the
# detailed route began with 23,800 violations there.
set kept 0
set freed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match long_wire* $name]} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [pin_x $iterm]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [pin_x $bpin]
    }
  }
  if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $stub_limit} {
    keep_net_layers Metal3-Metal5 $name
    incr kept
  } else {
    free_net_layers $name
    incr freed
  }
}
puts "long_wires: $kept segments kept on Metal3 to Metal5, $freed short ones left free"

# Repair the rest as the released flow does, scan_mode freed for it
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -max_wire_length $::env(LONG_WIRE_LENGTH) -slew_margin $::env(SLEW_MARGIN) \
  -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
