# Partition views

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the layout
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Write the abstract
if {$corner eq "lef"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $out/acq_channel.lef
  exit
}

# Write the timing model of one corner
# The flow platform's copy of a view comes first, as the flow and the
# sign-off command read it: the kit's later cell library gives input
# capacitance ranges whose upper end the timer takes in late analysis.
lassign [dict get $corners $corner] cells memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach macro $macros {
  set view $platform/lib/${macro}_$memories.lib
  if {![file readable $view]} {
    set view $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
  read_liberty $view
}
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $out/acq_channel_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name acq_channel_$corner $out/acq_channel_$corner.lib
