# New cells legalized beside held wiring

# Sourced by an ECO script once its edits are made. It reads the block and
# database ($block, $db, $dbu), the changed nets ($changed, a dict of name
# to net), the new cells ($new_cells, with their names as keys of $is_new)
# and the label of the stage's messages ($eco_label).

# Index the wiring of the held nets on Metal1 and Metal2
#
# The held nets keep their wires, so a new cell whose pin lies under one of
# them on Metal2 cannot be reached. Their Metal1 and Metal2 shapes, and the
# vias that land on Metal2, are binned by place to find such pins.
set tech [$db getTech]
set metal1 [$tech findLayer Metal1]
set metal2 [$tech findLayer Metal2]
set bin_size [expr {10 * $dbu}]
set lower [dict create]
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
proc add_shape {layer x1 y1 x2 y2} {
  global lower bin_size
  for {set bx [expr {$x1 / $bin_size}]} {$bx <= $x2 / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      dict lappend lower $bx,$by [list $layer $x1 $y1 $x2 $y2]
    }
  }
}
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[$via getBottomLayer] in [list $metal1 $metal2]} {
        add_shape 2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    } elseif {[$shape getTechLayer] eq $metal1} {
      add_shape 1 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    } elseif {[$shape getTechLayer] eq $metal2} {
      add_shape 2 [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# A pin is shut in when held Metal1 overlaps it, or when every Metal2 track
# across it lies within 0.32 um (the Metal2 spacing and half a via's pad) of
# held Metal2. A pin that no track crosses is tried at its middle.
set reach 320
set grid [[$block findTrackGrid $metal2] getGridX]
set track_origin [lindex $grid 0]
set track_step [expr {[lindex $grid 1] - [lindex $grid 0]}]
proc pin_shut_in {iterm} {
  global lower bin_size reach track_origin track_step
  set box [$iterm getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  set spans {}
  set seen [dict create]
  for {set bx [expr {($x1 - $reach) / $bin_size}]} {$bx <= ($x2 + $reach) / $bin_size} {incr bx} {
    for {set by [expr {$y1 / $bin_size}]} {$by <= $y2 / $bin_size} {incr by} {
      if {![dict exists $lower $bx,$by]} {
        continue
      }
      foreach item [dict get $lower $bx,$by] {
        if {[dict exists $seen $item]} {
          continue
        }
        dict set seen $item 1
        lassign $item layer sx1 sy1 sx2 sy2
        if {$sy2 <= $y1 || $sy1 >= $y2} {
          continue
        }
        if {$layer == 1} {
          if {$sx2 > $x1 && $sx1 < $x2} {
            return 1
          }
        } else {
          lappend spans [list [expr {$sx1 - $reach}] [expr {$sx2 + $reach}]]
        }
      }
    }
  }
  set first [expr {$track_origin + (($x1 - $track_origin + $track_step - 1) / $track_step) * $track_step}]
  set columns {}
  for {set x $first} {$x <= $x2} {incr x $track_step} {
    lappend columns $x
  }
  if {[llength $columns] == 0} {
    set columns [list [expr {($x1 + $x2) / 2}]]
  }
  foreach x $columns {
    set free 1
    foreach span $spans {
      if {[lindex $span 0] < $x && $x < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      return 0
    }
  }
  return 1
}
proc shut_in_cells {cells} {
  set found {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [pin_shut_in $iterm]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Legalize the new cells into free sites where their pins can be reached
#
# The fill comes out first and goes back in after routing. Every start cell
# is held. A new cell that lands with a pin shut in gets a placement
# blockage over that site and is legalized again, until none is left.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set wanted [dict create]
foreach inst $new_cells {
  dict set wanted [$inst getName] [$inst getLocation]
}
set blockages {}
for {set round 0} {$round < 20} {incr round} {
  detailed_placement
  set shut [shut_in_cells $new_cells]
  puts "$eco_label: placement round $round, [llength $shut] new cells with a pin shut in"
  if {[llength $shut] == 0} {
    break
  }
  foreach inst $shut {
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $shut] > 0} {
  error "[llength $shut] new cells still have a pin shut in: [lmap inst $shut {$inst getName}]"
}
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set total 0.0
set farthest 0.0
foreach inst $new_cells {
  lassign [dict get $wanted [$inst getName]] wx wy
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $wx) + abs($y - $wy)) / double($dbu)}]
  set total [expr {$total + $distance}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "$eco_label: new cells moved by legalization %.1f um on average, %.1f um at most" \
  [expr {$total / max(1, [llength $new_cells])}] $farthest]
