# Signal via up to TopMetal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach via [$block getVias] {
  if {[[$via getTopLayer] getName] eq "TopMetal2"} {
    set up $via
    break
  }
}
set net [[$block findBTerm adc2_valid] getNet]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[$block getTech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {2300 * $dbu}] [expr {300 * $dbu}]
$encoder addVia $up
$encoder end
