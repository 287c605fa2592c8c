# Supply pins at the strap ends

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set length [expr {round($::env(TOP_SUPPLY_PIN_LENGTH) * $dbu)}]
set layer [[$block getTech] findLayer TopMetal2]

# Replace each supply net's pins by one at each end of its straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$net eq "NULL" || $bterm eq "NULL"} {
    error "no supply net or pin $name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }

  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox getTechLayer] ne $layer || [$sbox isVia]} {
        continue
      }
      if {[$sbox xMin] != [$die xMin] || [$sbox xMax] != [$die xMax]} {
        continue
      }
      foreach {x1 x2} [list [$die xMin] [expr {[$die xMin] + $length}] [expr {[$die xMax] - $length}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 [$sbox yMin] $x2 [$sbox yMax]
        $bpin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  if {$straps == 0} {
    error "no TopMetal2 strap of $name spans the die"
  }
  puts [format "Supply pins: %s at both ends of %d straps" $name $straps]
}
