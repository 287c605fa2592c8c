# Functional and shift modes at both corners

# Read the functional constraints again once the tree stands, so that the
# port budgets count from its mean arrival, and add the shift mode with
# scenes of its own, so that repairs and reports cover both. The shift
# scenes must stand before its constraints are read, because the port
# budgets look for the mean arrival in them.
set ::clock_tree_built 1
set_mode func
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

set_mode shift
define_scene shift_slow -mode shift -liberty [lmap lib [get_libs *slow*] {get_name $lib}]
define_scene shift_fast -mode shift -liberty [lmap lib [get_libs *fast*] {get_name $lib}]
source $::env(TOP_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
