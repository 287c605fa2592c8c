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

# Report the spread of each channel's configuration shadow
#
# The 21 shadow registers of a channel load on one enable from channel
# control, so they must stay together above their partition. The floorplan
# keeps their load multiplexers in their fence; this reports the farthest
# register from the group's median place, for the run record.
set dbu [$block getDbUnitsPerMicron]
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
  set farthest 0.0
  foreach inst $group {
    lassign [$inst getLocation] x y
    set farthest [expr {max($farthest, hypot($x - $middle_x, $y - $middle_y) / $dbu)}]
  }
  puts [format "global_placed: channel %d shadow of %d registers at %.0f %.0f um, farthest %.0f um from it" \
    $index [llength $group] [expr {$middle_x / $dbu}] [expr {$middle_y / $dbu}] $farthest]
}

set flow_dir [file dirname [info script]]
source $flow_dir/edge_buffers.tcl
source $flow_dir/scan_stitch.tcl
