# Port buffers beside the south edge

# Take away the placement blockages of the floorplan, and put each input
# port buffer of the south edge right above its port, in the rows under the
# partitions, where its wire goes straight up to the partition pin.
set block [ord::get_db_block]
set core [$block getCoreArea]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}

set moved 0
foreach port [$block getBTerms] {
  set pins [$port getBPins]
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [llength $pins] == 0 || $net eq "NULL"} {
    continue
  }
  set box [[lindex $pins 0] getBBox]
  if {[$box yMin] > [$core yMin]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  $buffer setLocation [$box xMin] [$core yMin]
  incr moved
}
puts "edge_buffers: $removed placement blockages taken away, $moved port buffers moved to the south edge"
