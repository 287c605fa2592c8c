# Partition 3 taken out

set block [ord::get_db_block]
set inst [$block findInst u_chan3]
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq $inst} {
    odb::dbBlockage_destroy $blockage
  }
}
odb::dbInst_destroy $inst
