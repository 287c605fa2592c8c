# Pin regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo 10.0

# Measure the SRAM edges
set history_edges {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match RM_IHPSG13_2P_256x32* $master]} {
    lappend history_edges [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
    set coefficient_left [expr {double([$box xMin]) / $dbu}]
  }
}
lassign [lsort -real -index 0 $history_edges] west east
set gap_left [expr {[lindex $west 1] + $halo}]
set gap_right [expr {[lindex $east 0] - $halo}]
set adc_left [expr {double([$core xMin]) / $dbu}]
set adc_right [expr {$coefficient_left - $halo}]

# ADC pins on the south edge west of the coefficient SRAM, all others in the
# gap between the history SRAMs on the north edge
set adc_pins {}
set north_pins {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match adc_* [$port getName]]} {
    lappend adc_pins [$port getName]
  } else {
    lappend north_pins [$port getName]
  }
}
set_io_pin_constraint -pin_names $adc_pins -region bottom:$adc_left-$adc_right
set_io_pin_constraint -pin_names $north_pins -region top:$gap_left-$gap_right
puts "Pins: [llength $adc_pins] south in $adc_left to $adc_right um, [llength $north_pins] north in $gap_left to $gap_right um"
