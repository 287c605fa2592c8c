# FIFO 3 one row lower

set block [ord::get_db_block]
set inst [$block findInst {g_channel\[3\].u_fifo.u_macro}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - $row_height}]
$inst setPlacementStatus FIRM
