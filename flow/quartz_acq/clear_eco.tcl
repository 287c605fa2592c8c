# ECO on the routed top from an edit list

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_steps.tcl
set work $::env(CLEAR_WORK)
set start_time [clock seconds]

# Label of the messages, which the make rules read: CLEAR_LABEL, or clear
set ::clear_label [expr {[info exists ::env(CLEAR_LABEL)] ? $::env(CLEAR_LABEL) : "clear"}]

# Read a copy of the released database, taken after fill
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLEAR_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/modes.tcl
source $flow_dir/clear_timing.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the released layout
time_layout $work/before.spef
report_slacks before

# Note every start cell
write_start_cells $block $work/start_cells.txt

# Read the edit list
#
# Names in the list are as the Verilog netlist writes them. The database may
# hold the same name with its brackets escaped, so both are looked up.
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no $kind $name in the database"
}
set edits {remove {} add {} net {} connect {} rewire {} register {}}
set input [open $::env(CLEAR_EDITS)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set arities {remove 2 add 3 net 2 connect 4 rewire 4 register 2}
  if {![dict exists $arities $kind] || [llength $words] != [dict get $arities $kind]} {
    error "edit list: cannot read '$line'"
  }
  dict lappend edits $kind [lrange $words 1 end]
}
close $input
dict for {kind entries} $edits {
  puts "$::clear_label: edit list $kind [llength $entries]"
}

# Create the new nets and cells
set changed [dict create]
set new_nets [dict create]
set new_cells {}
foreach entry [dict get $edits net] {
  set name [lindex $entry 0]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  dict set changed $name $net
  dict set new_nets $name 1
}
set db [ord::get_db]
foreach entry [dict get $edits add] {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "cell $name exists already"
  }
  lappend new_cells [odb::dbInst_create $block $master $name]
}

# Join the pins
proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  return $iterm
}
foreach entry [dict get $edits connect] {
  lassign $entry cell pin net_name
  set iterm [find_iterm [find_object Inst $cell] $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "$cell/$pin is joined to [[$iterm getNet] getName] already"
  }
  set net [find_object Net $net_name]
  $iterm connect $net
  dict set changed [$net getName] $net
}

# Move each changed register's D pin to its new net
foreach entry [dict get $edits rewire] {
  lassign $entry cell pin net_name
  set iterm [find_iterm [find_object Inst $cell] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  set net [find_object Net $net_name]
  $iterm connect $net
  dict set changed [$net getName] $net
}

# Remove the cells that nothing reads any more, then the nets left without pins
set removed 0
foreach entry [dict get $edits remove] {
  set inst [find_object Inst [lindex $entry 0]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set changed [$net getName] $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
}
set emptied [drop_empty_nets changed $work/removed_nets.txt]
puts "$::clear_label: [llength $new_cells] cells added, $removed removed, $emptied nets left without pins removed"

# Every register of the list must now read a new net
foreach entry [dict get $edits rewire] {
  lassign $entry cell pin net_name
  set net [[find_iterm [find_object Inst $cell] $pin] getNet]
  if {$net eq "NULL" || [$net getName] ne $net_name} {
    error "$cell/$pin is not joined to $net_name"
  }
}

# Estimate a place for each new cell
#
# A new cell goes to the mean of the pins it connects to. On a new net these
# are the other pins, new cells at their current estimate. On a routed net,
# which may fan out across the die, only the pin of a start cell nearest to
# the estimate counts. A few rounds settle the chains of new cells.
set is_new [dict create]
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc start_pins {net} {
  global is_new
  set points {}
  foreach iterm [$net getITerms] {
    if {![dict exists $is_new [[$iterm getInst] getName]]} {
      lappend points [pin_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
proc nearest_point {points target} {
  lassign $target tx ty
  set best ""
  foreach point $points {
    set distance [expr {abs([lindex $point 0] - $tx) + abs([lindex $point 1] - $ty)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $point
    }
  }
  return $nearest
}

set estimate [dict create]
set anchors [dict create]
foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pins [start_pins $net]
    if {[llength $pins] > 8} {
      set pins [list [mean_point $pins]]
    }
    lappend points {*}$pins
  }
  dict set anchors [$inst getName] [llength $points]
  if {[llength $points] > 0} {
    dict set estimate [$inst getName] [mean_point $points]
  }
}
set core [$block getCoreArea]
set middle [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
for {set round 0} {$round < 12} {incr round} {
  set next [dict create]
  foreach inst $new_cells {
    set name [$inst getName]
    set here [expr {[dict exists $estimate $name] ? [dict get $estimate $name] : $middle}]
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name ne $name && [dict exists $is_new $other_name] && [dict exists $estimate $other_name]} {
          lappend others [dict get $estimate $other_name]
        }
      }
      set pins [start_pins $net]
      if {[dict exists $new_nets [$net getName]]} {
        lappend others {*}$pins
      } elseif {[llength $pins] > 0} {
        lappend others [nearest_point $pins $here]
      }
      if {[llength $others] > 0} {
        lappend points [mean_point $others]
      }
    }
    if {[llength $points] > 0} {
      dict set next $name [mean_point $points]
    }
  }
  set estimate $next
}
foreach inst $new_cells {
  set name [$inst getName]
  if {![dict exists $estimate $name]} {
    error "new cell $name connects to no placed pin"
  }
  lassign [dict get $estimate $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# Buffer the new loads of nets over the fanout limit
#
# The patch's cones come from synthesis without its buffers, and the routed
# nets that they reuse may be near the limit already, so a changed net can
# end above the cell library's default fanout limit of 8. The new loads
# nearest the driver stay on the net, the others are split by place behind
# buffers, each at the middle of its loads. Start cells' loads stay.
set fanout_limit 8
set fanout_buffer [$db findMaster sg13g2_buf_2]
set fanout_buffers 0
proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set loads {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [cell_center [$iterm getInst]]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  if {$driver eq ""} {
    error "net $name has [llength $loads] loads and no driving cell"
  }
  set movable {}
  foreach load $loads {
    if {[string match *dbITerm* $load] && [dict exists $is_new [[$load getInst] getName]]} {
      lappend movable [list [expr {abs([lindex [cell_center [$load getInst]] 0] - [lindex $driver 0]) \
        + abs([lindex [cell_center [$load getInst]] 1] - [lindex $driver 1])}] $load]
    }
  }
  set fixed [expr {[llength $loads] - [llength $movable]}]
  for {set count 1} {1} {incr count} {
    set direct [expr {$fanout_limit - $fixed - $count}]
    if {$direct < 0} {
      error "net $name has $fixed loads of start cells and cannot be buffered within the fanout limit"
    }
    if {[llength $movable] - $direct <= $count * $fanout_limit} {
      break
    }
  }
  set movable [lmap entry [lsort -real -index 0 $movable] {lindex $entry 1}]
  set buffered [lsort -command {apply {{a b} {
    expr {[lindex [cell_center [$a getInst]] 0] - [lindex [cell_center [$b getInst]] 0]}
  }}} [lrange $movable $direct end]]
  set size [expr {([llength $buffered] + $count - 1) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    set members [lrange $buffered [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    if {[llength $members] == 0} {
      continue
    }
    set buffer_name eco_fanout_buffer_$fanout_buffers
    set buffer [odb::dbInst_create $block $fanout_buffer $buffer_name]
    set output [odb::dbNet_create $block eco_fanout_net_$fanout_buffers]
    $output setSigType SIGNAL
    incr fanout_buffers
    [find_iterm $buffer A] connect $net
    [find_iterm $buffer X] connect $output
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $output
    }
    lassign [mean_point [lmap iterm $members {cell_center [$iterm getInst]}]] x y
    $buffer setLocation [expr {round($x - [$fanout_buffer getWidth] / 2.0)}] \
      [expr {round($y - [$fanout_buffer getHeight] / 2.0)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new $buffer_name 1
    dict set changed [$output getName] $output
    dict set new_nets [$output getName] 1
  }
}
puts "$::clear_label: $fanout_buffers buffers added on nets over the fanout limit"

# Legalize the new cells beside the held wiring
#
# An edit list that only moves pins adds no cell, so the rows and their fill
# stay exactly as they are and nothing is legalized.
if {[llength $new_cells] > 0} {
  set eco_label $::clear_label
  source $flow_dir/eco_place.tcl

  # Start cells whose pins join a changed net for the first time cannot
  # move, so a shut-in pin there is only reported
  set joined {}
  foreach entry [dict get $edits connect] {
    set inst [find_object Inst [lindex $entry 0]]
    if {![dict exists $is_new [$inst getName]] && [pin_shut_in [find_iterm $inst [lindex $entry 1]]]} {
      lappend joined [join [lrange $entry 0 1] /]
    }
  }
  puts "$::clear_label: [llength $joined] start cell pins newly joined and shut in: $joined"
} else {
  puts "$::clear_label: no new cells, rows and fill left as they are"
}

# Take the wires off the changed nets and write the patched layout
write_patched_layout $changed $work $::clear_label $start_time
