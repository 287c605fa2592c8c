# Upright VSS strap on TopMetal2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set swire [odb::dbSWire_create [$block findNet VSS] ROUTED]
odb::dbSBox_create $swire [[$block getTech] findLayer TopMetal2] [expr {3000 * $dbu}] [$die yMin] \
  [expr {3012 * $dbu}] [$die yMax] STRIPE
