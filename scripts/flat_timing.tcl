# Flat timing of one mode at one corner

set mode [expr {[info exists ::env(FLAT_MODE)] ? $::env(FLAT_MODE) : "mode"}]
set label "flat timing $mode at [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]"

if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "$label: $message"
  puts "$label: FAIL"
  exit 1
}
set faults 0

# Parasitics on every loaded net
set missing [unannotated_loaded_nets]
if {[llength $missing]} {
  puts "$label: [llength $missing] loaded nets have no parasitics, first [lindex $missing 0]"
  incr faults
} else {
  puts "$label: every loaded net has parasitics"
}

# Gather the worst path to each endpoint
puts "$label: timing every endpoint"
set paths [find_timing_paths -path_delay min_max -group_path_count 100000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "$label: no timed path"
  puts "$label: FAIL"
  exit 1
}

# Sort them by capture clock and check
# Paths bounded by set_max_delay (crossings, asynchronous and static inputs)
# keep a row of their own, because they carry no clock relation.
set slacks [dict create]
foreach path $paths {
  set role [$path check_role]
  set side [$path min_max]
  if {[string match *recovery* $role]} {
    set check recovery
  } elseif {[string match *removal* $role]} {
    set check removal
  } elseif {[$path is_path_delay]} {
    set check [expr {$side eq "max" ? "bounded" : "bounded_min"}]
  } else {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
  }
  set clock [get_property $path endpoint_clock]
  set group [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]
  dict lappend slacks $group $check [get_property $path slack]
}

# Report each group
set report_dir [expr {[info exists ::env(FLAT_REPORT)] ? $::env(FLAT_REPORT) : ""}]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach group [lsort [dict keys $slacks]] {
  foreach check {setup hold recovery removal bounded bounded_min} {
    set values {}
    foreach {name slack} [dict get $slacks $group] {
      if {$name eq $check} {
        lappend values $slack
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    set worst [tcl::mathfunc::min {*}$values]
    set total 0.0
    set failing 0
    foreach slack $values {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set verdict [expr {$failing ? "FAIL" : "pass"}]
    puts [format "%s: %-4s %-9s %-11s wns %8.3f tns %9.3f endpoints %6d failing %5d" $label $verdict $group $check \
      $worst $total [llength $values] $failing]
    if {$failing} {
      incr faults
    }
  }
}

# Require every check on every clock of the mode
foreach clock $clocks {
  foreach check {setup hold recovery removal} {
    set found 0
    if {[dict exists $slacks $clock]} {
      foreach {name slack} [dict get $slacks $clock] {
        if {$name eq $check} {
          set found 1
          break
        }
      }
    }
    if {!$found} {
      puts "$label: $clock has no $check path"
      incr faults
    }
  }
}

# Keep the worst paths of each clock
if {$report_dir ne ""} {
  file mkdir $report_dir
  set stream [open $report_dir/paths_${mode}_$corner.rpt w]
  foreach clock $clocks {
    foreach side {max min} {
      with_output_to_variable text {report_checks -path_delay $side -to [get_clocks $clock] -group_path_count 3 -sort_by_slack \
                                      -fields {slew cap fanout} -digits 3}
      puts $stream $text
    }
  }
  with_output_to_variable text {report_checks -path_delay max -group_path_count 3 -path_group asynchronous -digits 3}
  puts $stream $text
  close $stream
  puts "$label: worst paths in $report_dir/paths_${mode}_$corner.rpt"
}

if {$faults} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
