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

set flow_dir [file dirname [info script]]
source $flow_dir/edge_buffers.tcl
source $flow_dir/scan_stitch.tcl
