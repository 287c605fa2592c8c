# Memory port without a pin

set block [ord::get_db_block]
foreach pin [[$block findBTerm {mem_wdata[3]}] getBPins] {
  odb::dbBPin_destroy $pin
}
