# Antenna diodes at the partitions' pins

# The planning abstract of the partition carries no antenna figures, so a
# top wire into a partition input, or from a partition output into a top
# gate, can charge a gate past the rule while the router's check passes.
# Put a diode beside each such partition input pin and beside each gate that
# such an output drives, then legalize them among the placed cells. A pin
# whose view states its gate or diffusion area needs none, since the
# router's check and repair then see it. On the routed partition's view
# every pin does, and 147 diodes a partition would otherwise crowd the rows
# over its pin gap, where every pin wire leaves the partition.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc place_diode {net x y} {
  upvar block block diode_master diode_master
  set diode [odb::dbInst_create $block $diode_master "partition_diode_[incr ::partition_diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
}

set ::partition_diodes 0
set input_diodes 0
set gate_diodes 0
set stated 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "acq_channel"} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set mterm [$iterm getMTerm]
    if {[$mterm hasDefaultAntennaModel] || [llength [$mterm getDiffArea]] > 0} {
      incr stated
      continue
    }

    # Beside an input pin, just outside the partition's edge
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      if {[$pin yMin] <= [$box yMin]} {
        set y [expr {[$box yMin] - [$diode_master getHeight]}]
      } else {
        set y [$box yMax]
      }
      place_diode $net $x $y
      incr input_diodes
      continue
    }

    # Beside each top gate that an output drives
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {![$load isInputSignal] || [[$gate getMaster] isBlock]} {
          continue
        }
        lassign [$gate getLocation] x y
        place_diode $net $x $y
        incr gate_diodes
      }
    }
  }
}
puts "partition_diodes: $stated partition pins state their antenna figures"
puts "partition_diodes: $input_diodes at partition inputs, $gate_diodes at gates that partition outputs drive"

global_connect
detailed_placement
check_placement -verbose
