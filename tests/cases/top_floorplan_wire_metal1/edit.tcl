# Signal wire on Metal1

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [[$block findBTerm adc1_valid] getNet]
set encoder [odb::dbWireEncoder]
if {[$net getWire] eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append [$net getWire]
}
$encoder newPath [[$block getTech] findLayer Metal1] ROUTED
$encoder addPoint [expr {2200 * $dbu}] [expr {300 * $dbu}]
$encoder addPoint [expr {2220 * $dbu}] [expr {300 * $dbu}]
$encoder end
