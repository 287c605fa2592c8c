# Partition 2 10 um east

set block [ord::get_db_block]
set inst [$block findInst u_chan2]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 10 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM
