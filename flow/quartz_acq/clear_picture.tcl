# Layout picture of the release 1.1 ECO

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(PICTURE_CHANNEL_LEF)
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Leave out the power grid
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    odb::dbSWire_destroy $wire
  }
}

# Keep the wires of the rerouted nets alone
set rerouted [dict create]
set list [open $::env(PICTURE_NETS)]
foreach name [split [read $list] "\n"] {
  if {$name ne ""} {
    dict set rerouted $name 1
  }
}
close $list
foreach net [$block getNets] {
  if {![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Keep the cells that the ECO added, with the partitions and SRAMs
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match eco_cell_* [$inst getName]] || [string match eco_fanout_buffer_* [$inst getName]]} {
    incr added
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "picture: $added ECO cells and [dict size $rerouted] rerouted nets"
save_image -width 2400 $::env(PICTURE_FILE)
puts "picture: wrote $::env(PICTURE_FILE)"
