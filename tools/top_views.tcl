# Top level views

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set fifo [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
set partition_views $::env(VIEW_PARTITION_DIR)
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}

# Read the layout, with the partition as its own abstract
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$fifo.lef
read_lef $partition_views/acq_channel.lef

# Write the abstract
if {$corner eq "lef"} {
  read_def $::env(VIEW_DEF)
  write_abstract_lef -bloat_occupied_layers $out/quartz_acq.lef
  exit
}

# Write the functional timing model of one corner, the partition by its own
# model of that corner
# The cells come from the flow platform's library, as the flow and the
# sign-off command read them
lassign [dict get $corners $corner] cells memories
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_sram/lib/${fifo}_$memories.lib
read_liberty $partition_views/acq_channel_$corner.lib
read_def $::env(VIEW_DEF)
read_spef $::env(VIEW_SPEF)

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $out/quartz_acq_views.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name quartz_acq_$corner $out/quartz_acq_$corner.lib
