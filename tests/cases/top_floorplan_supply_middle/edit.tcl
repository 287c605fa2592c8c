# VDD pin at the middle of a strap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[$block getTech] findLayer TopMetal2]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach sbox [$swire getWires] {
    if {![$sbox isVia] && [$sbox getTechLayer] eq $layer && ![info exists strap]} {
      set strap $sbox
    }
  }
}
set pin [odb::dbBPin_create [$block findBTerm VDD]]
odb::dbBox_create $pin $layer [expr {$middle - 5 * $dbu}] [$strap yMin] [expr {$middle + 5 * $dbu}] [$strap yMax]
$pin setPlacementStatus FIRM
