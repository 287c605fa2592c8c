# ADC pin of channel 1 under partition 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port [$block findBTerm {adc1_data[0]}]
set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer [expr {1000 * $dbu}] $y1 [expr {1000 * $dbu + $width}] $y2
$pin setPlacementStatus FIRM
