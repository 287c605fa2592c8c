# Netlist and estimated parasitics of a placed top

proc give_up {message} {
  puts "top estimate: $message"
  puts "top estimate: FAIL"
  exit 1
}

foreach name {ESTIMATE_DEF ESTIMATE_LEFS ESTIMATE_LIBS ESTIMATE_NETLIST ESTIMATE_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
foreach path [concat $::env(ESTIMATE_LEFS) $::env(ESTIMATE_LIBS) [list $::env(ESTIMATE_DEF)]] {
  if {![file readable $path]} {
    give_up "no file at $path"
  }
}

# Read the placed top
puts "top estimate: reading $::env(ESTIMATE_DEF)"
foreach lef $::env(ESTIMATE_LEFS) {
  read_lef $lef
}
foreach library $::env(ESTIMATE_LIBS) {
  read_liberty $library
}
read_def $::env(ESTIMATE_DEF)

# Estimate the wires from the placement
# The flow's layer resistance and capacitance stand in for extraction until
# the top is routed.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
write_verilog $::env(ESTIMATE_NETLIST)
foreach path [list $::env(ESTIMATE_NETLIST) $::env(ESTIMATE_SPEF)] {
  if {![file exists $path] || [file size $path] == 0} {
    give_up "nothing written to $path"
  }
}
puts "top estimate: $::env(ESTIMATE_NETLIST) and $::env(ESTIMATE_SPEF)"
puts "top estimate: PASS"
