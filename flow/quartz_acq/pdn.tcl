# Top level power grid

# Supply connections of cells, SRAMs and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Place the TopMetal1 strap pairs so that one falls in every channel
# between partitions, 10 um in from its west side. Rows that no strap
# reaches are removed, and the channels carry the channel clocks' trunks.
# Twenty-one pitches to a partition keep the straps about 75 um apart.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_channel"} {
    lappend partition_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  }
}
if {[llength $partition_x] != 4} {
  error "expected four placed partitions, found [llength $partition_x]"
}
set partition_x [lsort -real $partition_x]
set partition_pitch [expr {[lindex $partition_x 1] - [lindex $partition_x 0]}]
set strap_pitch [expr {round($partition_pitch / 21 / 0.01) * 0.01}]
set channel_strap [expr {[lindex $partition_x 0] - $::env(TOP_CHANNEL) + 10.0}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_offset [expr {fmod($channel_strap - $core_left, $strap_pitch)}]
puts [format "TopMetal1 straps every %.2f um from %.2f um" $strap_pitch [expr {$core_left + $strap_offset}]]

# Cell rows, TopMetal1 straps in the west end, the channels and the north
# strip, and TopMetal2 straps the full length of the block. The TopMetal2
# straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 10.0 -pitch $strap_pitch \
  -offset $strap_offset -extend_to_boundary
set strap_width [expr {[info exists ::env(TOP_STRAP_WIDTH)] ? $::env(TOP_STRAP_WIDTH) : 4.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch 50.4 -offset 10.0 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions bring their own grid up to TopMetal1 straps, so the top only
# drops vias onto them from its TopMetal2 straps.
define_pdn_grid -name partition -macro -cells acq_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# FIFO SRAMs have their supply pins upright on Metal4: cross them with Metal5
# stripes and join those to the TopMetal1 straps above. The stripes stand
# 30 um apart, because the signals along the strip cross the FIFOs on
# Metal5, the only free layer over them that runs east to west.
set fifo [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
define_pdn_grid -name fifo -macro -cells $fifo \
  -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid fifo -layer Metal5 -width 2.0 -pitch 30.0 -offset 5.0
add_pdn_connect -grid fifo -layers {Metal4 Metal5}
add_pdn_connect -grid fifo -layers {Metal5 TopMetal1}
