# Layout picture

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro [lsort -unique [list RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]]] {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)
save_image -resolution 0.5 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"
