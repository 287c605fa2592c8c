# After global placement

# Take the fences away once global placement has put each block in its
# place. Legalization keeps cells outside every fence unless they belong to
# it, and the repair, hold and clock buffers that later steps add join none,
# so with the fences kept they would crowd the rows between the partitions
# and the strip.
set block [ord::get_db_block]
set fences 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  incr fences
}
puts "global_placed: $fences fences taken away"

# Pull stray configuration registers back to their channel's group
#
# The configuration shadow of each channel loads on one enable from channel
# control. The placer drew two of channel 2's 30 registers 450 um west,
# towards the bus wires that feed them, and after the tree and two rounds
# of the ECO's repair the enable still reached them 0.046 ns late at
# sign-off. A register more than 150 um from the median place of its
# channel's shadow moves to that place here, ahead of the legalizer, the
# scan stitch and the tree, so that it takes its chain neighbours and its
# clock leaf from there.
set dbu [$block getDbUnitsPerMicron]
set pulled 0
foreach index {0 1 2 3} {
  set group {}
  foreach inst [$block getInsts] {
    if {[string match "g_channel\\\[$index\\\].u_control.cfg_*" [string map {\\ {}} [$inst getName]]]} {
      lappend group $inst
    }
  }
  if {[llength $group] < 3} {
    error "channel $index has [llength $group] configuration registers"
  }
  set xs [lsort -integer [lmap inst $group {lindex [$inst getLocation] 0}]]
  set ys [lsort -integer [lmap inst $group {lindex [$inst getLocation] 1}]]
  set middle_x [lindex $xs [expr {[llength $xs] / 2}]]
  set middle_y [lindex $ys [expr {[llength $ys] / 2}]]
  foreach inst $group {
    lassign [$inst getLocation] x y
    if {hypot($x - $middle_x, $y - $middle_y) > 150 * $dbu} {
      $inst setLocation $middle_x $middle_y
      incr pulled
    }
  }
}
puts "global_placed: $pulled configuration registers pulled back to their group"

set flow_dir [file dirname [info script]]
source $flow_dir/edge_buffers.tcl
source $flow_dir/scan_stitch.tcl
