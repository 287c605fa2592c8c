# ADC pin on the north edge

set block [ord::get_db_block]
set die [$block getDieArea]
set port [$block findBTerm {adc0_data[7]}]
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
set depth [$box getDY]
foreach pin [$port getBPins] {
  odb::dbBPin_destroy $pin
}
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer $x1 [expr {[$die yMax] - $depth}] $x2 [$die yMax]
$pin setPlacementStatus FIRM
