# Net layer ranges in laypnr

# Keep a net on a range of routing layers through repair and routing
proc keep_net_layers {layers net_name} {
  set_net_routing -layers $layers $net_name
}

# Drop a net's layer range, so that the routers choose its layers again
proc free_net_layers {net_name} {
  set_net_routing -reset $net_name
}

# Route a net ahead of the others, and no longer than the given length in
# um, so that other wires give way to it
proc keep_net_short {net_name length} {
  set_net_routing -max_length $length $net_name
}
