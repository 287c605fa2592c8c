# Antenna diodes at the input pins

# The partition's abstract carries no antenna figures, so the top's wire to
# an input pin could charge the gate behind it past the rule unseen. Put a
# diode beside each input pin, on the row next to the edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_height [$diode_master getHeight]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$port getNet]
  set pins [$port getBPins]
  if {$net eq "NULL" || [llength $pins] == 0} {
    error "input [$port getName] has no net or no pin"
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode_master getWidth]))}]
  if {[$box yMin] > [$core yMax]} {
    set y [expr {[$core yMax] - $diode_height}]
  } else {
    set y [$core yMin]
  }
  set diode [odb::dbInst_create $block $diode_master "port_diode_[incr diodes]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  $diode setDoNotTouch 1
}
puts "Placed $diodes antenna diodes at the input pins"

# Legalize them among the placed cells
global_connect
detailed_placement
check_placement -verbose
