# Stage summary

set folder $::env(CHANNEL_BUILD)/$::channel_stage
file mkdir $folder
set summary [open $folder/summary.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Writing the $::channel_stage summary to $folder/summary.rpt"

# Count cells and area without fill
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_fill_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $summary [format "stage %s cells %d cell_area_um2 %.0f utilization_pct %.1f" $::channel_stage $cells \
  $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Worst and total slack of each corner
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach {side check} {max setup min hold} {
    set worst 1e30
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    puts $summary [format "corner %s %s wns %.3f tns %.3f failing %d" $corner $check $worst $total $failing]
  }
}

# Limits of slew, capacitance and fanout
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
puts $summary "limit_violations $violations"

# Clock arrival at the registers
foreach scene [sta::scenes] {
  with_output_to_variable latency {report_clock_latency -scenes [$scene name] -digits 3}
  puts $summary "clock latency at [$scene name]:"
  puts $summary [string trim $latency]
}
with_output_to_variable skew {report_clock_skew -digits 3}
puts $summary [string trim $skew]
close $summary
