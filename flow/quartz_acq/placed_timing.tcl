# Placed timing of the top at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set fifo [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]
set place $::env(TOP_PLACE)
set mode $::env(TOP_MODE)

# Read the slow corner and the placed design
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/${fifo}_slow_1p08V_125C.lib
foreach lib $::env(TOP_CHANNEL_LIB) {
  read_liberty $lib
}
read_db $::env(TOP_RESULTS)/3_6_place_repair_timing.odb
read_sdc constraints/quartz_acq_$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the placed DEF for sign-off and pictures, once
if {$mode eq "func"} {
  write_def $place/quartz_acq.def
  puts "placed_timing: wrote $place/quartz_acq.def"
}

# Check the constraints
check_setup -verbose

# Worst and total negative slack per clock, then of the bounded crossings
# and resets, which form groups of their own
proc group_slack {group {delay max}} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

set summary [open $place/slack_$mode.txt w]
puts $summary [format "%-12s %9s %9s %9s %8s %9s" group period wns tns failing hold_wns]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [group_slack $name] worst total failing
  if {$worst eq ""} {
    error "clock $name times no path"
  }
  set hold [lindex [group_slack $name min] 0]
  set line [format "%-12s %9.3f %9.3f %9.3f %8d %9.3f" $name [get_property $clock period] $worst $total $failing $hold]
  puts "placed_timing: $mode $line"
  puts $summary $line
}
foreach group {{path delay} asynchronous} {
  lassign [group_slack $group] worst total failing
  if {$worst eq ""} continue
  set line [format "%-12s %9s %9.3f %9.3f %8d" [string map {" " _} $group] - $worst $total $failing]
  puts "placed_timing: $mode $line"
  puts $summary $line
}
close $summary

# Worst paths of each clock, setup and hold
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 3 -fields {slew cap fanout} \
    -digits 3 > $place/paths_${mode}_$name.rpt
  report_checks -path_delay min -path_group $name -group_path_count 3 -digits 3 >> $place/paths_${mode}_$name.rpt
}
report_checks -path_delay max -path_group {{path delay}} -group_path_count 5 -digits 3 > $place/paths_${mode}_bounded.rpt
report_checks -path_delay max -path_group asynchronous -group_path_count 5 -digits 3 >> $place/paths_${mode}_bounded.rpt
