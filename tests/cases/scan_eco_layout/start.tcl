# Routed and filled start layout of the small case

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF)] {
  read_lef $lef
}
read_def $::env(CASE_PLACED)

# Join the supplies and lay rails along the rows
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name rails
add_pdn_stripe -grid rails -layer Metal1 -width 0.44 -followpins
pdngen

# Route every signal net, then fill the rows
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 0
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_def $::env(CASE_START).def
write_db $::env(CASE_START).odb
puts "start: wrote $::env(CASE_START).odb"
