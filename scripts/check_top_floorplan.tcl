# Top floorplan check

set faults 0
set unchecked 0

proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}
proc pass {message} {
  puts "pass $message"
}
proc fail_each {messages} {
  foreach message [lrange $messages 0 [expr {$::listed - 1}]] {
    fail $message
  }
  if {[llength $messages] > $::listed} {
    fail "[expr {[llength $messages] - $::listed}] more like these"
  }
}
proc give_up {message} {
  fail $message
  puts "top floorplan check: stopped, $::faults failed"
  exit 1
}

# Targets
set channel_limit 40.0
set area_limit 7700000.0
set fifo_rows 42
set west_end 250.0
set west_end_slack 5.0
set centre_sites 2
set strip_top_rows 3
set wire_bottom Metal2
set wire_top TopMetal1
set supply_layer TopMetal2
set partition_master acq_channel
set channels {0 1 2 3}
set listed 10

# Inputs
foreach name {CHECK_DEF CHECK_CONFIG CHECK_PARTITION_LEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
set def_file $::env(CHECK_DEF)
set wiring [expr {[info exists ::env(CHECK_WIRING)] ? $::env(CHECK_WIRING) : "routed"}]
if {$wiring ni {routed none}} {
  give_up "CHECK_WIRING is $wiring, not routed or none"
}

# Read the settings
# The files are read in the order given and a later assignment replaces an
# earlier one, as in the flow, where the derivative's file comes last.
# Assignments inside make conditionals are not taken, so that a setting
# found only there counts as missing.
set settings [dict create]
foreach path $::env(CHECK_CONFIG) {
  puts "reading $path"
  if {[catch {open $path} stream]} {
    give_up "cannot read the settings $path"
  }
  set depth 0
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(ifeq|ifneq|ifdef|ifndef)\s} $line]} {
      incr depth
      continue
    }
    if {[regexp {^\s*endif\M} $line]} {
      incr depth -1
      continue
    }
    if {$depth > 0 || ![regexp {^\s*(?:export\s+|override\s+)*(\w+)\s*([:?+]?)=\s*(.*?)\s*$} $line -> name kind value]} {
      continue
    }
    regsub {\s*#.*$} $value {} value
    switch -- $kind {
      ? {
        if {![dict exists $settings $name]} {
          dict set settings $name $value
        }
      }
      + {
        dict set settings $name [string trim "[expr {[dict exists $settings $name] ? [dict get $settings $name] : ""}] $value"]
      }
      default {
        dict set settings $name $value
      }
    }
  }
  close $stream
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    return ""
  }
  set value [dict get $::settings $name]
  for {set step 0} {$step < 10 && [regexp {\$[({](\w+)[)}]} $value whole inner]} {incr step} {
    if {[dict exists $::settings $inner]} {
      set value [string map [list $whole [dict get $::settings $inner]] $value]
    } elseif {[info exists ::env($inner)]} {
      set value [string map [list $whole $::env($inner)] $value]
    } else {
      fail "setting $name refers to $inner, which is not set"
      return ""
    }
  }
  return $value
}

set fifo_master [setting TOP_FIFO_MACRO]
if {$fifo_master eq ""} {
  give_up "no FIFO master, so the layout cannot be read"
}
set die_setting [setting DIE_AREA]
set bottom_setting [setting MIN_ROUTING_LAYER]
set top_setting [setting MAX_ROUTING_LAYER]

# Read the layout
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$fifo_master.lef $::env(CHECK_PARTITION_LEF)]
foreach path [concat $lefs [list $def_file]] {
  if {![file readable $path]} {
    give_up "cannot read $path"
  }
}
foreach lef $lefs {
  puts "reading $lef"
  if {[catch {read_lef $lef} message]} {
    give_up "cannot read $lef: $message"
  }
}
puts "reading $def_file"
if {[catch {read_def $def_file} message]} {
  give_up "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$def_file holds no design"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::dbu}
}
proc level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    give_up "the technology has no layer $name"
  }
  return [$layer getRoutingLevel]
}

# Die against the setting and the limit
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_figure [format "die %.2f x %.2f um from %.2f %.2f" $die_width $die_height [um [$die xMin]] [um [$die yMin]]]
if {[llength $die_setting] != 4 || ![string is list $die_setting]} {
  fail "$die_figure, DIE_AREA is not four numbers: $die_setting"
} else {
  set differs 0
  foreach value $die_setting measured [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    if {![string is double -strict $value] || abs($value - [um $measured]) > 0.0015} {
      set differs 1
    }
  }
  if {$differs} {
    fail "$die_figure differs from DIE_AREA $die_setting"
  } else {
    pass "$die_figure, as DIE_AREA"
  }
}
set die_area [expr {$die_width * $die_height}]
if {$die_area > $area_limit} {
  fail [format "die area %.1f um2 over %.0f um2" $die_area $area_limit]
} else {
  pass [format "die area %.1f um2 within %.0f um2" $die_area $area_limit]
}

# Core and row grid
set rows [$block getRows]
if {[llength $rows] == 0} {
  give_up "the layout has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_top -1e30
foreach row $rows {
  set core_top [expr {max($core_top, [um [[$row getBBox] yMax]])}]
}

# Find the partitions and FIFOs by master, numbered by channel
proc name_of {inst} {
  string map {\\ {}} [$inst getName]
}
array set partition {}
array set fifo {}
set partition_count 0
set fifo_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set kind partition
    incr partition_count
  } elseif {$master eq $fifo_master} {
    set kind fifo
    incr fifo_count
  } else {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index] || $index ni $channels} {
    fail "$kind [name_of $inst] has no channel number 0 to 3"
  } elseif {[info exists ${kind}($index)]} {
    fail "channel $index has two of $master: [name_of [set ${kind}($index)]] and [name_of $inst]"
  } else {
    set ${kind}($index) $inst
  }
}
foreach index $channels {
  if {![info exists partition($index)]} {
    fail "channel $index has no partition ($partition_master)"
  }
  if {![info exists fifo($index)]} {
    fail "channel $index has no FIFO ($fifo_master)"
  }
}
if {$partition_count != [llength $channels] || $fifo_count != [llength $channels]} {
  fail "found $partition_count partitions and $fifo_count FIFOs, not 4 and 4"
}
proc box_um {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Partitions in a row west to east
set placed_partitions {}
foreach index $channels {
  if {[info exists partition($index)]} {
    lappend placed_partitions $index
  }
}
set row_faults 0
foreach index $placed_partitions {
  set inst $partition($index)
  lassign [box_um $inst] x1 y1 x2 y2
  if {[$inst getOrient] ne "R0"} {
    fail "[$inst getName] is [$inst getOrient], not R0"
    incr row_faults
  }
  if {![info exists first_bottom]} {
    set first_bottom $y1
  } elseif {abs($y1 - $first_bottom) > 0.0015} {
    fail [format "%s stands at y %.2f um, out of the row at %.2f um" [$inst getName] $y1 $first_bottom]
    incr row_faults
  }
  if {[info exists last_east] && $x1 <= $last_east} {
    fail [format "%s at x %.2f um is not east of the partition before it" [$inst getName] $x1]
    incr row_faults
  }
  set last_east $x2
}
if {[llength $placed_partitions] == 4 && $row_faults == 0} {
  pass [format "partitions %s in a row west to east at y %.2f um, R0" \
    [join [lmap index $channels {$partition($index) getName}] ", "] $first_bottom]
}

# West end and channels
if {[info exists partition(0)]} {
  set west_figure [expr {[lindex [box_um $partition(0)] 0] - [um [$die xMin]] - $channel_limit}]
  set figure [format "west end %.2f um wide, %s %.0f um beyond it" $west_figure [$partition(0) getName] $channel_limit]
  if {abs($west_figure - $west_end) > $west_end_slack} {
    fail "$figure, not about $west_end um"
  } else {
    pass $figure
  }
}
foreach index [lrange $channels 1 end] {
  set west [expr {$index - 1}]
  if {![info exists partition($west)] || ![info exists partition($index)]} {
    fail "channel between partitions $west and $index cannot be measured"
    continue
  }
  set width [expr {[lindex [box_um $partition($index)] 0] - [lindex [box_um $partition($west)] 2]}]
  set figure [format "channel between %s and %s %.2f um wide" [$partition($west) getName] [$partition($index) getName] $width]
  if {$width <= 0} {
    fail "$figure: the partitions overlap"
  } elseif {$width > $channel_limit + 0.0015} {
    fail "$figure, over $channel_limit um"
  } else {
    pass "$figure, at most $channel_limit um"
  }
}

# FIFOs over their partitions at the top of the strip
foreach index $channels {
  if {![info exists fifo($index)] || ![info exists partition($index)]} {
    continue
  }
  set inst $fifo($index)
  set name [name_of $inst]
  lassign [box_um $inst] x1 y1 x2 y2
  lassign [box_um $partition($index)] px1 py1 px2 py2
  set faults_before $faults
  if {[$inst getOrient] ne "R0"} {
    fail "$name is [$inst getOrient], not R0"
  }
  set offset [expr {($x1 + $x2) / 2 - ($px1 + $px2) / 2}]
  if {abs($offset) > $centre_sites * $site_width + 0.0015} {
    fail [format "%s centre %.2f um from the centre of %s, over %d sites" $name $offset [$partition($index) getName] $centre_sites]
  }
  set gap [expr {$y1 - $py2}]
  set rows_between [expr {$gap / $row_height}]
  if {$gap < $fifo_rows * $row_height - 0.0015 || $gap > ($fifo_rows + 1) * $row_height - 0.0015} {
    fail [format "%s %.2f um (%.2f rows) over %s, not %d rows" $name $gap $rows_between [$partition($index) getName] $fifo_rows]
  }
  set headroom [expr {$core_top - $y2}]
  if {$headroom < -0.0015 || $headroom >= $strip_top_rows * $row_height} {
    fail [format "%s top at %.2f um, %.2f um under the core's top at %.2f um, not within %d rows" \
      $name $y2 $headroom $core_top $strip_top_rows]
  }
  if {$faults == $faults_before} {
    pass [format "%s R0, centre %+.2f um from that of %s, %.2f um (%d rows) over it, top %.2f um under the core's top" \
      $name $offset [$partition($index) getName] $gap [expr {round($rows_between)}] $headroom]
  }
}

# Pin boxes of each signal port
set supply_ports {}
set port_boxes [dict create]
set unplaced {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    lappend supply_ports $port
    continue
  }
  set boxes {}
  foreach pin [$port getBPins] {
    if {[$pin getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    foreach box [$pin getBoxes] {
      lappend boxes $box
    }
  }
  if {[llength $boxes] == 0} {
    lappend unplaced [$port getName]
  } else {
    dict set port_boxes [$port getName] $boxes
  }
}
if {[llength $unplaced]} {
  fail "[llength $unplaced] signal ports not placed: [join [lrange $unplaced 0 [expr {$listed - 1}]] {, }]"
} else {
  pass "all [dict size $port_boxes] signal ports placed"
}
proc port_span {name} {
  set x1 1e30
  set x2 -1e30
  foreach box [dict get $::port_boxes $name] {
    set x1 [expr {min($x1, [um [$box xMin]])}]
    set x2 [expr {max($x2, [um [$box xMax]])}]
  }
  list $x1 $x2
}

# Ports that the plan names
set required {mem_clk hclk rst_n scan_clk scan_en scan_mode scan_rst_n}
foreach index $channels {
  lappend required ch_clk$index adc${index}_link_up
  if {[info exists partition($index)]} {
    foreach mterm [[$partition($index) getMaster] getMTerms] {
      if {[regsub {^adc_} [$mterm getName] "adc${index}_" port]} {
        lappend required $port
      }
    }
  }
}
set absent {}
foreach name $required {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend absent $name
  }
}
if {[llength $absent]} {
  fail "[llength $absent] ports of the plan missing: [join [lrange $absent 0 [expr {$listed - 1}]] {, }]"
} else {
  pass "all [llength $required] named ports present, the ADC ports after the partition's pins"
}

# ADC ports under their own partition, the clock and link-up in the channel west of it
foreach index $channels {
  if {![info exists partition($index)]} {
    continue
  }
  set inst $partition($index)
  lassign [box_um $inst] px1 py1 px2 py2
  set count 0
  set worst 0.0
  set strays {}
  foreach name [lsort -dictionary [dict keys $port_boxes adc${index}_*]] {
    if {$name eq "adc${index}_link_up"} {
      continue
    }
    incr count
    lassign [port_span $name] x1 x2
    if {$x1 < $px1 || $x2 > $px2} {
      lappend strays [format "%s at x %.2f" $name [expr {($x1 + $x2) / 2}]]
      continue
    }
    set iterm [$inst findITerm [regsub "^adc${index}_" $name adc_]]
    if {$iterm ne "NULL"} {
      set box [$iterm getBBox]
      set worst [expr {max($worst, abs(($x1 + $x2) / 2 - [um [expr {[$box xMin] + [$box xMax]}]] / 2))}]
    }
  }
  if {$count == 0} {
    fail "no placed ADC port of channel $index"
  } elseif {[llength $strays]} {
    fail "[llength $strays] of $count ADC ports of channel $index are not under [$inst getName] ([format %.2f $px1] to [format %.2f $px2] um): [join [lrange $strays 0 [expr {$listed - 1}]] {, }]"
  } else {
    pass [format "%d ADC ports of channel %d under %s, at most %.2f um from its own pins" $count $index [$inst getName] $worst]
  }

  if {$index == 0} {
    set west [expr {$px1 - $channel_limit}]
  } elseif {[info exists partition([expr {$index - 1}])]} {
    set west [lindex [box_um $partition([expr {$index - 1}])] 2]
  } else {
    continue
  }
  set strays {}
  set found {}
  foreach name [list ch_clk$index adc${index}_link_up] {
    if {![dict exists $port_boxes $name]} {
      continue
    }
    lassign [port_span $name] x1 x2
    lappend found [format "%s at x %.2f" $name [expr {($x1 + $x2) / 2}]]
    if {$x1 < $west || $x2 > $px1} {
      lappend strays [lindex $found end]
    }
  }
  set room [format "%.2f to %.2f um" $west $px1]
  if {[llength $strays]} {
    fail "[join $strays {, }] outside the channel west of [$inst getName] ($room)"
  } elseif {[llength $found] == 2} {
    pass "[join $found {, }] in the channel west of [$inst getName] ($room)"
  }
}

# Pin sides and layers
set side_names {south north west}
set side_ports [dict create south {} north {} west {}]
set misplaced {}
set sideless {}
set off_layer {}
set lowest [level $wire_bottom]
set highest [level $wire_top]
dict for {name boxes} $port_boxes {
  if {[regexp {^(adc\d+_|ch_clk\d+$)} $name]} {
    set side south
  } elseif {[regexp {^(mem_w|mem_clk$)} $name]} {
    set side north
  } elseif {[regexp {^(ahb_|hclk$|rst_n$|scan_)} $name]} {
    set side west
  } else {
    lappend sideless $name
    continue
  }
  dict lappend side_ports $side $name
  foreach box $boxes {
    set on_edge [switch $side {
      south {expr {[$box yMin] == [$die yMin]}}
      north {expr {[$box yMax] == [$die yMax]}}
      west {expr {[$box xMin] == [$die xMin]}}
    }]
    set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax]
                      && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
    if {!$on_edge || !$inside} {
      lappend misplaced [format "%s at %.2f %.2f not on the %s edge" $name \
        [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $side]
      break
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < $lowest || $level > $highest} {
      lappend off_layer "$name on [[$box getTechLayer] getName]"
      break
    }
  }
}
fail_each $misplaced
if {[llength $sideless]} {
  fail "[llength $sideless] signal ports have no side in the plan: [join [lrange $sideless 0 [expr {$listed - 1}]] {, }]"
}
if {[llength $off_layer]} {
  fail "[llength $off_layer] signal pins outside $wire_bottom to $wire_top: [join [lrange $off_layer 0 [expr {$listed - 1}]] {, }]"
}
if {[llength $misplaced] + [llength $sideless] + [llength $off_layer] == 0} {
  pass "signal pins on their edges on $wire_bottom to $wire_top: [join [lmap side $side_names {
    format "%d %s" [llength [dict get $side_ports $side]] $side}] {, }]"
}

# Signal layers of the flow
if {$bottom_setting ne "" && $top_setting ne ""} {
  if {$bottom_setting ne $wire_bottom || $top_setting ne $wire_top} {
    fail "signal layers set to $bottom_setting to $top_setting, not $wire_bottom to $wire_top"
  } else {
    pass "signal layers set to $bottom_setting to $top_setting"
  }
}

# Signal wiring
# Via1 stands only where a wire leaves a cell's Metal1 pin, so it is
# allowed, while a Metal1 segment or anything that touches TopMetal2 fails.
set pin_level [level Metal1]
set wired_nets 0
set pin_vias 0
set layer_counts [dict create]
set strays {}
set stray_count 0
set iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired_nets
  set bad ""
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set low [[$via getBottomLayer] getRoutingLevel]
        set high [[$via getTopLayer] getRoutingLevel]
        if {$high > $highest || $low < $pin_level} {
          set bad [format "via %s at %.2f %.2f" [$via getName] \
            [um [expr {([$shape xMin] + [$shape xMax]) / 2}]] [um [expr {([$shape yMin] + [$shape yMax]) / 2}]]]
        } elseif {$low < $lowest} {
          incr pin_vias
        }
        continue
      }
      set layer [$shape getTechLayer]
      dict incr layer_counts [$layer getName]
      set level [$layer getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        set bad [format "%s wire at %.2f %.2f to %.2f %.2f" [$layer getName] \
          [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      }
    }
  }
  if {$bad ne ""} {
    incr stray_count
    if {[llength $strays] < $listed} {
      lappend strays "[$net getName]: $bad"
    }
  }
}
if {$wiring eq "none"} {
  if {$wired_nets > 0} {
    fail "$wired_nets nets are wired, but the layout was given as placed"
  } else {
    puts "unchecked signal wiring: the layout is placed and has none"
    incr unchecked
  }
} elseif {$wired_nets == 0} {
  fail "no signal wiring in a layout given as routed"
} elseif {$stray_count > 0} {
  fail "$stray_count nets wired outside $wire_bottom to $wire_top: [join $strays {; }]"
} else {
  pass "signal wiring of $wired_nets nets on $wire_bottom to $wire_top ([join [lmap {name count} [lsort -stride 2 -index 0 $layer_counts] {
    format "%s %d" $name $count}] {, }] segments), Metal1 only under $pin_vias pin vias"
}

# Supply straps and pins
set supply_nets {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
    fail "no supply net $name"
    continue
  }
  lappend supply_nets $net
}
set strap_figures {}
set strap_boxes [dict create]
set strap_faults {}
foreach net $supply_nets {
  set name [$net getName]
  set straps {}
  set across 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $supply_layer} {
        continue
      }
      if {[$sbox getDX] <= [$sbox getDY]} {
        lappend strap_faults [format "%s strap on %s at %.2f %.2f to %.2f %.2f is not horizontal" $name $supply_layer \
          [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]
        continue
      }
      lappend straps $sbox
      if {[$sbox xMin] <= [$die xMin] && [$sbox xMax] >= [$die xMax]} {
        incr across
      }
    }
  }
  dict set strap_boxes $name $straps
  if {[llength $straps] == 0} {
    lappend strap_faults "$name has no horizontal strap on $supply_layer"
  }
  lappend strap_figures "$name [llength $straps] ($across across the die)"
}
fail_each $strap_faults
if {[llength $strap_faults] == 0 && [llength $supply_nets] == 2} {
  pass "supply straps on $supply_layer all horizontal: [join $strap_figures {, }]"
}

set pin_figures {}
set pin_faults {}
foreach net $supply_nets {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    lappend pin_faults "no supply port $name"
    continue
  }
  set west 0
  set east 0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set where [format "%s pin at %.2f %.2f" $name [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend pin_faults "$where on [[$box getTechLayer] getName], not $supply_layer"
        continue
      }
      if {[$box xMin] == [$die xMin]} {
        incr west
      } elseif {[$box xMax] == [$die xMax]} {
        incr east
      } else {
        lappend pin_faults "$where is not on the west or east edge"
        continue
      }
      set on_strap 0
      foreach strap [dict get $strap_boxes $name] {
        if {[$strap xMin] <= [$box xMin] && [$strap xMax] >= [$box xMax]
            && [$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
          set on_strap 1
          break
        }
      }
      if {!$on_strap} {
        lappend pin_faults "$where lies on no $supply_layer strap of $name"
      }
    }
  }
  if {$west == 0 || $east == 0} {
    lappend pin_faults "$name has $west pins on the west edge and $east on the east edge"
  }
  lappend pin_figures "$name $west west and $east east"
}
foreach port $supply_ports {
  if {[$port getName] ni {VDD VSS}} {
    lappend pin_faults "supply port [$port getName] is neither VDD nor VSS"
  }
}
fail_each $pin_faults
if {[llength $pin_faults] == 0 && [llength $supply_nets] == 2} {
  pass "supply pins on $supply_layer strap ends at the west and east edges only: [join $pin_figures {, }]"
}

if {$faults > 0} {
  puts "top floorplan check: $faults failed"
  exit 1
}
if {$unchecked > 0} {
  puts "top floorplan check: all passed, $unchecked unchecked"
} else {
  puts "top floorplan check: all passed"
}
