# FIFO 1 mirrored, pins facing north

set block [ord::get_db_block]
set inst [$block findInst {g_channel\[1\].u_fifo.u_macro}]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setPlacementStatus FIRM
