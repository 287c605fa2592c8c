# Partition, FIFO and pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set row [lindex [$block getRows] 0]
set site_width [$row getSpacing]
set row_height [[$row getSite] getHeight]

proc um {value} {
  upvar dbu dbu
  expr {round($value * $dbu)}
}

# Snap down to the site and row grid of the core
proc snap_x {value} {
  upvar core core site_width site_width
  expr {[$core xMin] + (($value - [$core xMin]) / $site_width) * $site_width}
}
proc snap_y {value} {
  upvar core core row_height row_height
  expr {[$core yMin] + (($value - [$core yMin]) / $row_height) * $row_height}
}

# Find the partitions and FIFO SRAMs by master, numbered by channel
set fifo_master [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
proc channel_index {name} {
  if {![regexp {(\d+)} $name -> index]} {
    error "no channel number in instance $name"
  }
  return $index
}
array set partition {}
array set fifo {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "acq_channel"} {
    set partition([channel_index [$inst getName]]) $inst
  } elseif {$master eq $fifo_master} {
    set fifo([channel_index [$inst getName]]) $inst
  }
}
foreach index {0 1 2 3} {
  if {![info exists partition($index)] || ![info exists fifo($index)]} {
    error "channel $index lacks its partition or FIFO SRAM"
  }
}
if {[array size partition] != 4 || [array size fifo] != 4} {
  error "expected four partitions and four FIFO SRAMs"
}

# Partitions in a row west to east, each over its own ADC pins
set channel_width [um $::env(TOP_CHANNEL)]
set partition_y [snap_y [um $::env(TOP_PARTITION_Y)]]
set x [expr {[um $::env(TOP_WEST_END)] + $channel_width}]
foreach index {0 1 2 3} {
  set inst $partition($index)
  set x [snap_x $x]
  $inst setOrient R0
  $inst setLocation $x $partition_y
  $inst setPlacementStatus FIRM
  set x [expr {[[$inst getBBox] xMax] + $channel_width}]
}
if {$x - $channel_width > [$core xMax]} {
  error "partitions end at [expr {($x - $channel_width) / double($dbu)}] um, beyond the core"
}

# FIFO N over the middle of partition N, pins facing south to the partition's
# pin gap, with TOP_FIFO_ROWS rows between the partition and the FIFO
#
# Under a FIFO only Metal3 and Metal5 run east to west, in these rows, and
# Metal5 over the FIFO serves only nets without a pin under it. Counted on
# the placed database of the first layout, which had 20 rows (75.6 um), the
# worst vertical cut under a FIFO crossed 437 nets with a pin under the FIFO
# (partition pins in the gap, FIFO pins, cells in the rows), and 671 nets in
# all. At the pitch of 0.42 um the rows gave 360 tracks on the two layers,
# and Metal5 over the FIFO, less 18 um of straps, 283 more, with 31 in the
# rows above it: 121% of the tracks for the pin nets and 100% for the whole
# cut, which global route could not close. Beside the FIFOs, cuts of up to
# 90% routed, but under them every pin net turns at a pin. 40 rows
# (151.2 um) give 720 tracks under the FIFO, 61% for the pin nets and 65%
# of the 1,034 tracks across the whole cut. They still left global route
# one track short in three places, all at the west edge of partition 2's
# pin gap, where the worst cut lies. Two rows more (36 tracks, 5% of that
# cut) cleared it, so the rows are 42 (158.76 um).
set fifo_rows $::env(TOP_FIFO_ROWS)
foreach index {0 1 2 3} {
  set inst $fifo($index)
  set box [$partition($index) getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [snap_x [expr {([$box xMin] + [$box xMax] - $width) / 2}]]
  set y [snap_y [expr {[$box yMax] + $fifo_rows * $row_height}]]
  if {$y + $height > [$core yMax]} {
    error "FIFO $index ends at [expr {($y + $height) / double($dbu)}] um, above the core"
  }
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

foreach inst [concat [lmap index {0 1 2 3} {set partition($index)}] [lmap index {0 1 2 3} {set fifo($index)}]] {
  set box [$inst getBBox]
  puts [format "Placed %-40s %-32s at %9.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}

# Pins, sized to the least metal area
set pin_width 0.26
set pin_depth 0.6

proc port_names {pattern} {
  upvar block block
  set names {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

proc put_pin {name layer x y} {
  upvar pin_width pin_width pin_depth pin_depth
  if {$x == 0} {
    set size [list $pin_depth $pin_width]
  } else {
    set size [list $pin_width $pin_depth]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Place names along an edge from a start coordinate, alternating two layers
proc pin_row {names edge start pitch layers} {
  upvar die die dbu dbu pin_width pin_width pin_depth pin_depth
  set index 0
  foreach name $names {
    set offset [expr {$start + $index * $pitch}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south { put_pin $name $layer $offset 0 }
      north { put_pin $name $layer $offset [expr {[$die yMax] / double($dbu)}] }
      west { put_pin $name $layer 0 $offset }
    }
    incr index
  }
}

# ADC pins straight below the partition's own ADC pins
foreach index {0 1 2 3} {
  set inst $partition($index)
  set count 0
  foreach port [port_names "adc${index}_*"] {
    if {$port eq "adc${index}_link_up"} continue
    regsub "^adc${index}_" $port "adc_" pin
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "partition $index has no pin $pin for port $port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    put_pin $port $layer $x 0
    incr count
  }
  if {$count != 74} {
    error "partition $index has $count ADC pins, expected 74"
  }

  # Clock and link-up in the channel west of the partition
  set channel_middle [expr {([[$inst getBBox] xMin] - $channel_width / 2) / double($dbu)}]
  put_pin ch_clk$index Metal2 [expr {$channel_middle - 2.4}] 0
  put_pin adc${index}_link_up Metal2 [expr {$channel_middle + 2.4}] 0
}

# Memory port and mem_clk on the north edge over the merge, between FIFO 1
# and FIFO 2, with the clock in the middle
set merge_x [expr {([[$fifo(1) getBBox] xMax] + [[$fifo(2) getBBox] xMin]) / 2.0 / $dbu}]
set memory [concat [port_names mem_wdata*] [port_names mem_wtag*] [port_names mem_wvalid] [port_names mem_wready]]
set half [expr {[llength $memory] / 2}]
set pitch 1.44
put_pin mem_clk Metal2 $merge_x [expr {[$die yMax] / double($dbu)}]
pin_row [lrange $memory 0 $half-1] north [expr {$merge_x - 4.8 - $half * $pitch}] $pitch {Metal2 Metal4}
pin_row [lrange $memory $half end] north [expr {$merge_x + 4.8}] $pitch {Metal2 Metal4}

# Bus, clocks, reset and test on the west edge, the bus in the middle. A
# taller derivative keeps the released places by naming the released
# height in TOP_WEST_PIN_HEIGHT.
set height [expr {[info exists ::env(TOP_WEST_PIN_HEIGHT)] ? $::env(TOP_WEST_PIN_HEIGHT) : [$die yMax] / double($dbu)}]
set bus [concat [port_names ahb_h*] ]
set test [concat [port_names scan_in*] [port_names scan_out*]]
set control {scan_mode scan_en scan_rst_n scan_clk rst_n hclk}
set pitch 2.52
set middle [expr {$height / 2}]
pin_row $bus west [expr {$middle - [llength $bus] * $pitch / 2}] $pitch {Metal3 Metal5}
pin_row $control west [expr {$middle + [llength $bus] * $pitch / 2 + 10.08}] 5.04 {Metal3}
pin_row $test west [expr {$middle - [llength $bus] * $pitch / 2 - 10.08 - [llength $test] * $pitch}] $pitch {Metal3 Metal5}

# Fences
#
# Keep each block's cells where the plan puts them: the bus slave at the west
# end, channel control N with the FIFO write side in the strip west of FIFO
# N's middle, the FIFO read side east of it, and the merge at the centre
# between FIFO 1 and partition 2.
# The fences steer global placement only and are taken away after it.
proc fence {name box prefixes} {
  upvar block block dbu dbu
  lassign $box x1 y1 x2 y2
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1)}] [expr {round($y1)}] [expr {round($x2)}] [expr {round($y2)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string equal -length [string length $prefix] $prefix $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "fence $name holds no cell"
  }
  puts [format "Fence %-10s %6d cells in %.1f %.1f %.1f %.1f" $name $count \
    [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
}

set strip_bottom [expr {[[$partition(0) getBBox] yMax] + $channel_width / 2}]
set read_side_reach [um 100]
set core_top [$core yMax]
set merge_left [expr {[[$fifo(1) getBBox] xMax] + $read_side_reach}]
set merge_right [expr {[[$partition(2) getBBox] xMin] - $channel_width}]

# The bus slave takes the upper two thirds of the west end, so that its
# wires to channel control enter the strip directly rather than climbing
# the channel west of partition 0. A band of 20 um along the west edge
# stays outside the fence. The legalizer keeps cells that joined no fence
# out of it, and with the fence against the edge the port buffers, repair
# and hold cells and loose gates of the bus slave (715 cells) piled up in
# the 50 um of rows below it, where their 719 nets overflowed the upright
# layers.
fence bus [list [expr {[$core xMin] + [um 20]}] [um 350] [um $::env(TOP_WEST_END)] $core_top] \
  {u_ahb_slave. u_bus_reset. u_hclk_mux.}

# Channel control N and the write side take the strip under the west half
# of FIFO N and 250 um beside it, and the read side the east half and 250 um
# beside it, up to the merge. Each stays close to the partition's pin gap
# below the FIFO's middle, so that the wires between them do not run along
# the strip, where only Metal3 and Metal5 go across and the FIFOs block
# Metal3.
set beside [um 250]
foreach index {0 1 2 3} {
  set box [$partition($index) getBBox]
  set fifo_box [$fifo($index) getBBox]
  set fifo_middle [expr {([$fifo_box xMin] + [$fifo_box xMax]) / 2}]
  set write_side_start [expr {max([$box xMin] - $channel_width, [$fifo_box xMin] - $beside)}]
  set read_side_end [expr {[$fifo_box xMax] + $beside}]
  if {$index == 1} {
    set read_side_end [expr {min($read_side_end, $merge_left)}]
  }
  set read_side_end [expr {min($read_side_end, [$core xMax])}]
  set prefix "g_channel\[$index\]"
  fence control$index [list $write_side_start $strip_bottom $fifo_middle $core_top] \
    [lmap unit {u_control u_fifo_write u_control_reset u_link u_ch_clk_mux u_gate u_channel_reset} {
      string cat $prefix . $unit .
    }]
  fence memory$index [list $fifo_middle $strip_bottom $read_side_end $core_top] [list $prefix.u_assembler.]
}

fence merge [list $merge_left $strip_bottom $merge_right $core_top] \
  {u_merge. u_memory_reset. u_mem_clk_mux.}

# Gates of each fence
#
# Synthesis flattens the modules and numbers their gates, so the prefixes
# above catch registers and wrappers only. A logic gate joins the fence of
# the cells on its nets when three in four of them, and at least two, lie in
# one fence. Two rounds reach gates two levels from a register. Buffers and
# inverters often carry a signal from one block to another, so they join
# only when all the cells on their nets lie in one fence. Nets with over 16
# pins, such as enables, mode and reset nets, give no vote.
#
# Placement keeps every cell that joined no fence out of all of them. Before
# these rules, 844 loose gates and 591 tie cells of the FIFO pins ended in
# the 20 um of rows between the partitions and the fences, and their wires
# filled the rows under the FIFOs.
array set owner {}
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    set owner([$inst getName]) $group
  }
}

proc fence_at {x y} {
  upvar block block
  foreach group [$block getGroups] {
    foreach box [[$group getRegion] getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

# Put each tie cell of a FIFO pin into the fence under that pin
set ties 0
foreach inst [$block getInsts] {
  if {[info exists owner([$inst getName])] || ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set group NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        set box [$other getBBox]
        set group [fence_at [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - [um 1]}]]
      }
    }
  }
  if {$group ne "NULL"} {
    $group addInst $inst
    set owner([$inst getName]) $group
    incr ties
  }
}
puts "Fence ties: $ties tie cells joined the fence under their pin"

# Put the gate ahead of a register's data pin into the register's fence
#
# A gate whose output reaches only data pins of registers in one fence joins
# that fence ahead of the vote. The load multiplexers of each channel's
# configuration shadow take the shadow's load enable and its own output
# from channel control, but their data from the bus registers at the west
# end, and by vote they joined the bus fence. Placed there, 3.5 mm from
# their registers, they took the load enable, a one-cycle path on ch_clkN,
# twice across the block through 25 buffers, where only the bus data, a
# crossing bounded at 7.5 ns, needs to cross.
proc is_register {master} {
  regexp {^sg13g2_(s?df|dl[hl])} [$master getName]
}
set ahead 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists owner([$inst getName])] || [$master isBlock] || [is_register $master]
      || [regexp {^sg13g2_(dlygate|tie)} [$master getName]]} {
    continue
  }
  set fence ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set register [$load getInst]
      if {![is_register [$register getMaster]] || [[$load getMTerm] getName] ne "D"
          || ![info exists owner([$register getName])]} {
        set fence NULL
        break
      }
      if {$fence eq ""} {
        set fence $owner([$register getName])
      } elseif {$fence ne $owner([$register getName])} {
        set fence NULL
        break
      }
    }
  }
  if {$fence ni {"" NULL}} {
    $fence addInst $inst
    set owner([$inst getName]) $fence
    incr ahead
  }
}
puts "Fence data gates: $ahead gates joined the fence of the registers that they feed"

for {set round 1} {$round <= 2} {incr round} {
  set joins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[info exists owner([$inst getName])] || [$master isBlock]
        || [regexp {^sg13g2_(dlygate|tie)} [$master getName]]} {
      continue
    }
    set unanimous [regexp {^sg13g2_(buf|inv)} [$master getName]]
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [info exists owner($name)]} {
          dict incr votes $owner($name)
        }
      }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $votes]]
    dict for {group count} $votes {
      if {$total >= 2 && ($unanimous ? $count == $total : 4 * $count >= 3 * $total)} {
        lappend joins $inst $group
      }
    }
  }
  foreach {inst group} $joins {
    $group addInst $inst
    set owner([$inst getName]) $group
  }
  puts "Fence round $round: [expr {[llength $joins] / 2}] gates joined"
}
foreach group [$block getGroups] {
  puts [format "Fence %-10s %6d cells in all" [$group getName] [llength [$group getInsts]]]
}

# Placement blockages
#
# Keep logic out of the channels between the partitions and out of the rows
# under them during global placement. Cells there pull their wires up the
# 40 um channels or along the six rows under the partitions, which then
# overflow. The blockages are taken away after global placement, once the
# port buffers have been put beside their ports.
set blocked_top [[$partition(0) getBBox] yMax]
set blocked 0
set x [um $::env(TOP_WEST_END)]
foreach index {0 1 2 3} {
  set box [$partition($index) getBBox]
  odb::dbBlockage_create $block $x [$core yMin] [$box xMin] $blocked_top
  odb::dbBlockage_create $block [$box xMin] [$core yMin] [$box xMax] [$box yMin]
  set x [$box xMax]
  incr blocked 2
}
if {$x < [$core xMax]} {
  odb::dbBlockage_create $block $x [$core yMin] [$core xMax] $blocked_top
  incr blocked
}

# Keep logic out of the rows under the middle of each FIFO, 120 um each
# side, where the FIFO's address pins sit right over the partition's pin gap
# and their wires alone fill the tracks.
foreach index {0 1 2 3} {
  set fifo_box [$fifo($index) getBBox]
  set fifo_middle [expr {([$fifo_box xMin] + [$fifo_box xMax]) / 2}]
  odb::dbBlockage_create $block [expr {$fifo_middle - [um 120]}] $blocked_top \
    [expr {$fifo_middle + [um 120]}] [$fifo_box yMin]
  incr blocked
}

puts "Placement blockages: $blocked in the channels, under the partitions and under the FIFOs"

# Keep the first three rows over each partition's pin gap free of cells,
# for good. About 146 pin wires leave the gap upward there and turn along
# the strip within a routing cell or two, and the pins of cells placed in
# those rows took the last upright tracks: the global route of the frozen
# top ended 2 tracks over the adjusted capacity right above partition 0's
# output pins. The blockage belongs to the partition, so that it outlives
# global placement.
set gap_rows [expr {3 * $row_height}]
foreach index {0 1 2 3} {
  set inst $partition($index)
  set box [$inst getBBox]
  set xs {}
  foreach iterm [$inst getITerms] {
    set pin_box [$iterm getBBox]
    if {[$pin_box yMax] >= [$box yMax]} {
      lappend xs [$pin_box xMin] [$pin_box xMax]
    }
  }
  if {[llength $xs] == 0} {
    error "partition $index has no pins on its north edge"
  }
  odb::dbBlockage_create $block [expr {[tcl::mathfunc::min {*}$xs] - [um 10]}] [$box yMax] \
    [expr {[tcl::mathfunc::max {*}$xs] + [um 10]}] [expr {[$box yMax] + $gap_rows}] $inst
}

# Every port must have its place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
puts "Placed [llength [$block getBTerms]] pins"
