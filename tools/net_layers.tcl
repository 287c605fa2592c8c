# Net layer ranges in laypnr

# Keep a net on a range of routing layers through repair and routing
proc keep_net_layers {layers net_name} {
  set_net_routing -layers $layers $net_name
}
