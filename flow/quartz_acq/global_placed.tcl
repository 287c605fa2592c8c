# After global placement

set flow_dir [file dirname [info script]]
source $flow_dir/edge_buffers.tcl
source $flow_dir/scan_stitch.tcl
