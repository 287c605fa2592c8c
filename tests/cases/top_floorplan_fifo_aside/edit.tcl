# FIFO 0 three sites east

set block [ord::get_db_block]
set inst [$block findInst {g_channel\[0\].u_fifo.u_macro}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * $site_width}] $y
$inst setPlacementStatus FIRM
