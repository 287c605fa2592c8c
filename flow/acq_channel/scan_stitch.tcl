# Scan chains and scan enable tree

set block [ord::get_db_block]
set chain_count 4
set columns_per_chain 6

# Collect the scan flops where the first placement put them
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbp_1"} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count * $columns_per_chain} {
  error "only $flop_count scan flops"
}

# Find or make the net on an instance pin
proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Share the flops into bands of equal count from west to east. Each band is
# walked in an even number of columns, down and up in turn, so that its
# chain starts and ends at the pins on the north edge.
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $flops $first $last]
  set band_count [llength $band]
  set order {}
  for {set column 0} {$column < $columns_per_chain} {incr column} {
    set start [expr {$column * $band_count / $columns_per_chain}]
    set end [expr {($column + 1) * $band_count / $columns_per_chain - 1}]
    set cells [lsort -integer -index 2 [lrange $band $start $end]]
    if {$column % 2 == 0} {
      set cells [lreverse $cells]
    }
    lappend order {*}[lmap cell $cells {lindex $cell 0}]
  }

  # End no chain on the first stage of a synchronizer
  set tail [lindex $order end]
  if {[string match *stage1* [$tail getName]]} {
    set order [lreplace $order end-1 end $tail [lindex $order end-1]]
  }

  # Thread the chain from scan_in to scan_out through Q and SCD
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [pin_net $block $inst Q]
  }

  # Drive scan_out from the last flop in place of the RTL's constant
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set readers 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "Chain $chain: [llength $order] flops from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Split sinks into count groups of nearly equal size by median cuts,
# alternating the axis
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

# Drive the sinks from the net through the fewest levels of buffers, eight
# loads to a driver at most because of the library's fanout limit. Each
# buffer sits at the centre of its group.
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
  set groups [expr {($count + $reach - 1) / $reach}]
  set master [[ord::get_db] findMaster [expr {$reach == 8 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
  foreach group [split_sinks $sinks $groups 0] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
    # Name the buffer and its output net apart, because a SPEF reader takes a
    # net that shares an instance's name for that instance and loses its wires.
    set number [incr ::tree_buffers]
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_$number"]
    set output [odb::dbNet_create $block "scan_en_tree_$number"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    build_tree $block $output $group
  }
}

# Move every load of scan_en onto a buffer tree
set enable [[$block findBTerm scan_en] getNet]
set sinks {}
foreach iterm [$enable getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm $x $y]
    $iterm disconnect
  }
}
set ::tree_buffers 0
build_tree $block $enable $sinks
puts "scan_en drives [llength $sinks] pins through $::tree_buffers buffers"

# Put the new buffers on the supply nets
global_connect
