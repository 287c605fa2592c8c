# Signal wire on TopMetal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm adc0_valid] getNet]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[$block getTech] findLayer TopMetal2] ROUTED
$encoder addPoint [expr {2000 * $dbu}] [expr {300 * $dbu}]
$encoder addPoint [expr {2100 * $dbu}] [expr {300 * $dbu}]
$encoder end
