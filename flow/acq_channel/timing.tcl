# Placed timing at the slow corner

set mode $::env(TIMING_MODE)
set reports $::env(TIMING_REPORTS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the slow corner alone
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(TIMING_DEF)
read_sdc $::env(TIMING_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Write the summary and the worst paths
set summary [open $reports/timing_$mode.rpt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_group $name -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
  set worst 1e30
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  puts $summary [format "clock %s mode %s corner slow wns %.3f tns %.3f endpoints %d" $name $mode $worst $total [llength $paths]]
  foreach path [lrange [lsort -real -command {apply {{a b} {
      expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}}}} $paths] 0 4] {
    puts $summary [format "  path %.3f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $summary
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3 \
  >> $reports/timing_$mode.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 > $reports/paths_$mode.rpt
