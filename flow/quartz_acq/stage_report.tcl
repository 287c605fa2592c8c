# Stage summary of the top

set folder $::env(TOP_BUILD_DIR)/$::top_stage
file mkdir $folder
set summary [open $folder/summary.rpt w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "stage_report: writing $folder/summary.rpt"

# Count cells and area without fill and macros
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
puts $summary [format "stage %s cells %d cell_area_um2 %.0f utilization_pct %.1f" $::top_stage $cells \
  $cell_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Worst and total slack of each path group at each corner
foreach scene [sta::scenes] {
  set corner [$scene name]
  if {[string match shift_* $corner]} {
    set groups {scan_clk {path delay} asynchronous}
  } else {
    set groups {ch_clk0 ch_clk1 ch_clk2 ch_clk3 mem_clk hclk {path delay} asynchronous}
  }
  foreach group $groups {
    foreach {side check} {max setup min hold} {
      set worst ""
      set total 0.0
      set failing 0
      foreach path [find_timing_paths -scenes $corner -path_delay $side -path_group [list $group] \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr failing
        }
      }
      if {$worst eq ""} {
        continue
      }
      puts $summary [format "corner %s group %s %s wns %.3f tns %.3f failing %d" $corner \
        [string map {" " _} $group] $check $worst $total $failing]
    }
  }
}

# Limits of slew, capacitance and fanout
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set violations [llength [regexp -all -inline -line {\(VIOLATED\)} $limits]]
puts $summary "limit_violations $violations"

# Clock arrival at the registers, with the partitions' own trees from their views
foreach scene [sta::scenes] {
  set corner [$scene name]
  with_output_to_variable latency {report_clock_latency -scenes $corner -include_internal_latency -digits 3}
  puts $summary "clock latency at $corner:"
  puts $summary [string trim $latency]
}
foreach index {0 1 2 3} {
  set pin [get_pins u_chan$index/clk]
  puts $summary [format "partition pin u_chan%d/clk rise arrival %.3f to %.3f" $index \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}
close $summary
