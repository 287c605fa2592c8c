# Floorplan and scan check

set def_file $::env(CHECK_DEF)
set config_file $::env(CHECK_CONFIG)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set faults 0

proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}
proc pass {message} {
  puts "pass $message"
}

# Targets
set planned_utilization 0.52
set utilization_floor 0.30
set utilization_ceiling 0.60
set side_halo 10.0
set pin_halo 20.0
set chain_count 4
set history_master RM_IHPSG13_2P_256x32_c2_bm_bist
set coefficient_master RM_IHPSG13_1P_256x64_c2_bm_bist
set scan_masters sg13g2_sdfrbp_*

# Read the flow's settings
puts "reading $config_file"
set settings {}
set stream [open $config_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_AREA DIE_AREA} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $config_file"
    dict set settings $name ""
  }
}

# Read the layout
puts "reading $def_file"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [list $history_master $coefficient_master] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}

# Core against the setting
set rows [$block getRows]
if {[llength $rows] == 0} {
  fail "the layout has no rows"
  exit 1
}
set core_left 1e30
set core_bottom 1e30
set core_right -1e30
set core_top -1e30
foreach row $rows {
  set box [$row getBBox]
  set core_left [expr {min($core_left, [um [$box xMin]])}]
  set core_bottom [expr {min($core_bottom, [um [$box yMin]])}]
  set core_right [expr {max($core_right, [um [$box xMax]])}]
  set core_top [expr {max($core_top, [um [$box yMax]])}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set wanted [dict get $settings CORE_AREA]
if {[llength $wanted] != 4} {
  fail "CORE_AREA is not four numbers"
} elseif {abs([lindex $wanted 2] - [lindex $wanted 0] - ($core_right - $core_left)) > 1.0
          || abs([lindex $wanted 3] - [lindex $wanted 1] - ($core_top - $core_bottom)) > 4.0} {
  fail [format "core %.2f x %.2f um differs from CORE_AREA %s" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $wanted]
} else {
  pass [format "core %.2f x %.2f um as set" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
}

# Sort the instances
set history {}
set coefficient {}
set flops {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
  switch -glob [$master getName] \
    $history_master {lappend history $inst} \
    $coefficient_master {lappend coefficient $inst} \
    $scan_masters {lappend flops $inst}
}

# Utilization
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set figure [format "utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, plan %.0f%%)" [expr {100 * $utilization}] $cell_area $macro_area [expr {100 * $planned_utilization}]]
if {$utilization < $utilization_floor || $utilization > $utilization_ceiling} {
  fail "$figure outside [expr {100 * $utilization_floor}] to [expr {100 * $utilization_ceiling}]%"
} else {
  pass $figure
}

# SRAM corners and orientation
proc check_macro {inst corner orientation} {
  upvar #0 core_left left core_right right core_bottom bottom core_top top
  set box [$inst getBBox]
  set x1 [um [$box xMin]]
  set y1 [um [$box yMin]]
  set x2 [um [$box xMax]]
  set y2 [um [$box yMax]]
  set reach 1.0
  set near [dict create \
    north-west [expr {abs($x1 - $left) < $reach && abs($y2 - $top) < $reach}] \
    north-east [expr {abs($x2 - $right) < $reach && abs($y2 - $top) < $reach}] \
    south-east [expr {abs($x2 - $right) < $reach && abs($y1 - $bottom) < $reach}]]
  set name [$inst getName]
  if {![dict get $near $corner]} {
    fail [format "%s at %.2f %.2f is not in the %s corner" $name $x1 $y1 $corner]
  } elseif {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  } elseif {$x1 < $left - 0.001 || $x2 > $right + 0.001 || $y1 < $bottom - 0.001 || $y2 > $top + 0.001} {
    fail "$name leaves the core"
  } else {
    pass "$name in the $corner corner, $orientation"
  }
}
if {[llength $history] != 2 || [llength $coefficient] != 1} {
  fail "expected 2 history and 1 coefficient SRAM, found [llength $history] and [llength $coefficient]"
} else {
  set history [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $history]
  check_macro [lindex $history 0] north-west R0
  check_macro [lindex $history 1] north-east R0
  check_macro [lindex $coefficient 0] south-east MX
}

# Tell a legalized placement by its cells standing on the rows
set row_bottoms [dict create]
foreach row $rows {
  dict set row_bottoms [[$row getBBox] yMin] 1
}
set legal 1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![dict exists $row_bottoms [[$inst getBBox] yMin]]} {
    set legal 0
    break
  }
}

# Keep-outs round each SRAM, wider on the pin side. Before legalization the
# global placement still lets cells spill over them, so they are counted
# but fail only a legal placement.
proc covered {block x1 y1 x2 y2} {
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[um [$box xMin]] <= $x1 + 0.01 && [um [$box yMin]] <= $y1 + 0.01
        && [um [$box xMax]] >= $x2 - 0.01 && [um [$box yMax]] >= $y2 - 0.01} {
      return 1
    }
  }
  return 0
}
foreach inst [concat $history $coefficient] {
  set box [$inst getBBox]
  set pins_north [expr {[$inst getOrient] in {MX R180}}]
  set x1 [expr {max([um [$box xMin]] - $side_halo, $core_left)}]
  set x2 [expr {min([um [$box xMax]] + $side_halo, $core_right)}]
  set y1 [expr {max([um [$box yMin]] - ($pins_north ? 0 : $pin_halo), $core_bottom)}]
  set y2 [expr {min([um [$box yMax]] + ($pins_north ? $pin_halo : 0), $core_top)}]
  if {![covered $block $x1 $y1 $x2 $y2]} {
    fail "[$inst getName] has no keep-out of $side_halo um, $pin_halo um on its pin side"
    continue
  }
  set inside 0
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    set x [um [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]]
    set y [um [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]]
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      incr inside
    }
  }
  if {$inside > 0 && $legal} {
    fail "$inside cells stand in the keep-out of [$inst getName]"
  } elseif {$inside > 0} {
    pass "keep-out of [$inst getName] is set; $inside cells of the global placement still stand in it"
  } else {
    pass "keep-out of [$inst getName] is clear"
  }
}

# Pin sides
set die [$block getDieArea]
set south_limit $core_right
if {[llength $coefficient]} {
  set south_limit [um [[[lindex $coefficient 0] getBBox] xMin]]
}
if {[llength $history] == 2} {
  set gap_left [um [[[lindex $history 0] getBBox] xMax]]
  set gap_right [um [[[lindex $history 1] getBBox] xMin]]
} else {
  set gap_left $core_left
  set gap_right $core_right
}
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set tech [ord::get_db_tech]
set top_level [expr {[$tech findLayer $top_layer] eq "NULL" ? 0 : [[$tech findLayer $top_layer] getRoutingLevel]}]
set misplaced 0
set signal_pins 0
set supply_pins 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set pins [$port getBPins]
  if {[llength $pins] == 0} {
    fail "$name is not placed"
    incr misplaced
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$shape getTechLayer]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2}]]
  if {[$port getSigType] in {POWER GROUND}} {
    incr supply_pins [llength $pins]
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          fail "supply pin $name on [[$box getTechLayer] getName], not TopMetal1"
          incr misplaced
        }
      }
    }
    continue
  }
  incr signal_pins
  if {[$layer getRoutingLevel] > $top_level} {
    fail "$name on [$layer getName], above $top_layer"
    incr misplaced
  }
  if {[string match adc_* $name]} {
    if {[$shape yMin] != [$die yMin] || $x >= $south_limit} {
      fail [format "%s at x %.2f is not on the south edge west of the coefficient SRAM" $name $x]
      incr misplaced
    }
  } elseif {[$shape yMax] != [$die yMax] || $x <= $gap_left || $x >= $gap_right} {
    fail [format "%s at x %.2f is not on the north edge between the history SRAMs" $name $x]
    incr misplaced
  }
}
if {$supply_pins == 0} {
  fail "no supply pins"
} elseif {$misplaced == 0} {
  pass "$signal_pins signal pins on their sides, $supply_pins supply pins on TopMetal1"
}

# Routing layers
set bottom_layer [dict get $settings MIN_ROUTING_LAYER]
if {$top_layer ne "Metal5" || $bottom_layer ni {Metal1 Metal2}} {
  fail "signal layers $bottom_layer to $top_layer, not within Metal1 to Metal5 up to Metal5"
} else {
  pass "signal layers $bottom_layer to $top_layer"
}

# Scan chains, traced back from each scan output
proc driver_of {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      return $port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
set visited [dict create]
set chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_out\[$chain\]"
    continue
  }
  set length 0
  set driver [driver_of [$port getNet]]
  set last ""
  set broken ""
  while 1 {
    if {$driver eq "NULL"} {
      set broken "undriven net"
      break
    }
    if {[string match *dbBTerm* $driver]} {
      if {[$driver getName] ne "scan_in\[$chain\]"} {
        set broken "starts at [$driver getName]"
      }
      break
    }
    set inst [$driver getInst]
    # Step over the buffers, inverters and hold delay cells that repair put in
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} [[$inst getMaster] getName]]} {
      set driver [driver_of [[$inst findITerm A] getNet]]
      continue
    }
    if {![string match $scan_masters [[$inst getMaster] getName]]} {
      set broken "passes [$inst getName] ([[$inst getMaster] getName])"
      break
    }
    if {[dict exists $visited [$inst getName]]} {
      set broken "meets [$inst getName] twice"
      break
    }
    dict set visited [$inst getName] $chain
    if {$last eq ""} {
      set last [$inst getName]
    }
    incr length
    set driver [driver_of [[$inst findITerm SCD] getNet]]
  }
  if {$broken ne ""} {
    fail "chain $chain is broken: $broken after $length flops"
  } elseif {[string match *stage1* $last]} {
    fail "chain $chain ends on the synchronizer stage $last"
  } else {
    pass "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    incr chains
  }
}
set missing [expr {[llength $flops] - [dict size $visited]}]
if {$missing > 0} {
  fail "$missing of [llength $flops] scan flops are on no chain"
} elseif {[llength $flops] == 0} {
  fail "no scan flops"
} else {
  pass "all [llength $flops] scan flops are on the $chains chains"
}

if {$faults > 0} {
  puts "floorplan check: $faults failed"
  exit 1
}
puts "floorplan check: all passed"
