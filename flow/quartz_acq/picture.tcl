# Layout picture of the placed top

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set place $::env(TOP_PLACE)
set fifo [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/$fifo.lef
read_lef $::env(TOP_CHANNEL_LEF)
read_def $place/quartz_acq.def

# Leave out the power grid, which would hide the cells
foreach name {VDD VSS} {
  set net [[ord::get_db_block] findNet $name]
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}
save_image -width 2400 $place/quartz_acq.png
puts "picture: wrote $place/quartz_acq.png"
