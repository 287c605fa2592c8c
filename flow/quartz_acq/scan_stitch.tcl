# Top scan chains and scan enable tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains of the top by clock root mux, after the partitions' chains 0 to 15
set chain_of_root {
  u_hclk_mux.u_cell 16
  u_mem_clk_mux.u_cell 17
  g_channel[0].u_ch_clk_mux.u_cell 18
  g_channel[1].u_ch_clk_mux.u_cell 19
  g_channel[2].u_ch_clk_mux.u_cell 20
  g_channel[3].u_ch_clk_mux.u_cell 21
}
set column_width [expr {30 * $dbu}]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk from a clock pin back through buffers and clock gates to the root mux
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *clk_mux.u_cell [plain_name $inst]]} {
      return [plain_name $inst]
    }
    switch -glob $master {
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set iterm [$inst findITerm A] }
      sg13g2_slgcp_* { set iterm [$inst findITerm CLK] }
      default {
        puts "scan_stitch: clock path stops at [plain_name $inst] ($master)"
        return ""
      }
    }
  }
  return ""
}

# Sort the flops into chains by their clock root
array set members {}
set orphans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbp_1"} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_of_root $root]} {
    lappend orphans [plain_name $inst]
    continue
  }
  lassign [$inst getLocation] x y
  lappend members([dict get $chain_of_root $root]) [list $inst $x $y]
}
if {[llength $orphans]} {
  error "[llength $orphans] flops reach no clock root mux, first [lindex $orphans 0]"
}

# Share each assembler's westmost flops with its channel's chain
#
# With SCAN_SHARED_FLOPS set, that many flops of beat assembler N, the
# westmost, leave the mem_clk chain 17 for chain 18 + N, and go in at the
# turn of that chain, so that no chain is as long as the whole mem_clk root.
set shared_parts {}
if {[info exists ::env(SCAN_SHARED_FLOPS)]} {
  set count $::env(SCAN_SHARED_FLOPS)
  foreach index {0 1 2 3} {
    set own {}
    set rest {}
    foreach flop $members(17) {
      if {[string match "g_channel\\\[$index\\\].u_assembler.*" [plain_name [lindex $flop 0]]]} {
        lappend own $flop
      } else {
        lappend rest $flop
      }
    }
    if {[llength $own] < $count} {
      error "assembler $index has [llength $own] flops on the mem_clk root, fewer than $count"
    }
    set own [lsort -integer -index 1 $own]
    dict set shared_parts [expr {18 + $index}] [lrange $own 0 $count-1]
    set members(17) [concat $rest [lrange $own $count end]]
  }
}

# Walk a band of flops column by column, down and up in turn
proc walk_columns {flops axis reverse width} {
  if {[llength $flops] == 0} {
    return {}
  }
  set along [expr {$axis == 0 ? 1 : 2}]
  set across [expr {$axis == 0 ? 2 : 1}]
  set flops [lsort -integer -index $along $flops]
  set start [lindex $flops 0 $along]
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {([lindex $flop $along] - $start) / $width}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$reverse} {
    set keys [lreverse $keys]
  }
  set order {}
  set down 0
  foreach key $keys {
    set column [lsort -integer -index $across [dict get $columns $key]]
    if {$down} {
      set column [lreverse $column]
    }
    lappend order {*}$column
    set down [expr {!$down}]
  }
  return $order
}

# Order a chain out along its long side in one half and back in the other,
# so that it starts and ends near the test ports at the west end
proc chain_order {flops width} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set across [expr {$axis == 0 ? 2 : 1}]
  set sorted [lsort -integer -index $across $flops]
  set half [expr {[llength $sorted] / 2}]
  concat [walk_columns [lrange $sorted 0 $half-1] $axis 0 $width] \
    [walk_columns [lrange $sorted $half end] $axis 1 $width]
}

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Take away the constant that the RTL drives onto a scan output, with the
# buffers and tie cell behind it once nothing else reads them
proc drop_constant {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers > 0} {
      return
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
      return
    }
    set source NULL
    if {[string match sg13g2_buf_* $master]} {
      set source [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $source
  }
}

# Thread each chain from scan_in to scan_out through SCD and Q
foreach chain [lsort -integer [array names members]] {
  set order [lmap flop [chain_order $members($chain) $column_width] {lindex $flop 0}]
  if {[dict exists $shared_parts $chain]} {
    set part [lmap flop [chain_order [dict get $shared_parts $chain] $column_width] {lindex $flop 0}]
    set turn [expr {[llength $order] / 2}]
    set order [concat [lrange $order 0 $turn-1] $part [lrange $order $turn end]]
    puts "scan_stitch: chain $chain takes [llength $part] flops of the mem_clk root after position $turn"
  }

  # End no chain on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  set swap $last
  while {$swap > 0 && [string match *stage1* [plain_name [lindex $order $swap]]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set tail [lindex $order $swap]
    set order [linsert [lreplace $order $swap $swap] end $tail]
  }

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [pin_net $block $inst Q]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set constant [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  drop_constant $constant

  puts [format "scan_stitch: chain %d, %d flops, %s to %s" $chain [llength $order] \
    [plain_name [lindex $order 0]] [plain_name [lindex $order end]]]
}
if {[array size members] != 6} {
  error "expected six top chains, found [array size members]"
}

# Split sinks into groups of nearly equal size by median cuts on alternate axes
proc split_sinks {sinks count axis} {
  if {$count == 1} {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$axis + 1}] $sinks]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  concat [split_sinks [lrange $sorted 0 $cut-1] $first [expr {1 - $axis}]] \
    [split_sinks [lrange $sorted $cut end] [expr {$count - $first}] [expr {1 - $axis}]]
}

# Drive the sinks through a tree of buffers at most eight loads wide, the
# library's fanout limit, each buffer at the centre of its group
proc build_tree {block net sinks} {
  set count [llength $sinks]
  if {$count <= 8} {
    foreach sink $sinks {
      [lindex $sink 0] connect $net
    }
    return
  }
  set reach 8
  while {$reach * 8 < $count} {
    set reach [expr {$reach * 8}]
  }
  set master [[ord::get_db] findMaster [expr {$reach == 8 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  foreach group [split_sinks $sinks [expr {($count + $reach - 1) / $reach}] 0] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    # Name buffer and net apart, since a SPEF reader takes a net that shares
    # an instance's name for that instance.
    set number [incr ::scan_enable_buffers]
    set buffer [odb::dbInst_create $block $master "scan_enable_buffer_$number"]
    set output [odb::dbNet_create $block "scan_enable_tree_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    build_tree $block $output $group
  }
}

# Gather the loads of scan_en behind the buffers and inverter pairs that
# placement put on it, and take those cells out
proc gather_sinks {net parity sinks_name cells_name} {
  upvar $sinks_name sinks $cells_name cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* {
        lappend cells $inst
        gather_sinks [[$inst findITerm X] getNet] $parity sinks cells
      }
      sg13g2_inv_* {
        lappend cells $inst
        gather_sinks [[$inst findITerm Y] getNet] [expr {1 - $parity}] sinks cells
      }
      default {
        if {$parity} {
          error "[plain_name $inst] reads scan_en inverted"
        }
        lappend sinks $iterm
      }
    }
  }
}

set enable [[$block findBTerm scan_en] getNet]
set pins {}
set placed_buffers {}
gather_sinks $enable 0 pins placed_buffers
foreach inst $placed_buffers {
  set net [[lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# Move every load of scan_en onto the tree
set sinks {}
foreach iterm $pins {
  set box [$iterm getBBox]
  lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  $iterm disconnect
}
set ::scan_enable_buffers 0
build_tree $block $enable $sinks
puts "scan_stitch: scan_en drives [llength $sinks] pins through $::scan_enable_buffers buffers, [llength $placed_buffers] placement buffers taken out"

global_connect
