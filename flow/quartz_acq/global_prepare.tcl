# Ahead of global route

source $::env(TOP_NET_LAYERS)

set flow_dir [file dirname [info script]]
source $flow_dir/modes.tcl
source $flow_dir/partition_diodes.tcl

# Take the layer adjustments from their file again, since the database keeps
# those of the floorplan
source $::env(FASTROUTE_TCL)

# Send the long wires along the strip to Metal4 and Metal5
#
# Only Metal3 and Metal5 run east to west in the strip, and the FIFOs block
# Metal3 over most of its height, where Metal5 stays free. A net that spans
# more than a FIFO's width goes on Metal4 and Metal5, so that Metal3 under
# the FIFOs is left to the wires into the FIFOs' and partitions' pins.
set block [ord::get_db_block]
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend xs [[$bpin getBBox] xMin]
    }
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 700 * [$block getDbUnitsPerMicron]} {
    keep_net_layers Metal4-Metal5 [$net getName]
    incr long_nets
  }
}
puts "global_prepare: $long_nets long nets on Metal4 and Metal5"
