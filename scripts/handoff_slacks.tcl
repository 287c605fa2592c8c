# Worst slacks of one level, mode and corner

if {[catch {source [file join [file dirname [info script]] handoff_design.tcl]} message]} {
  puts "slacks: $message"
  exit 1
}
set sdc_file [input_file HANDOFF_SDC]
set form [input HANDOFF_FORM]

# Read the constraints
# The project's constraints are read as the sign-off command reads them,
# with the tree built and every clock propagated afterwards. The stand-alone
# file is read alone, as an integrator reads it.
puts "slacks: reading constraints"
switch $form {
  project {
    set ::clock_tree_built 1
    set failed [catch {source $sdc_file} message]
    if {!$failed} {
      set_propagated_clock [all_clocks]
    }
  }
  handoff {
    set failed [catch {read_sdc $sdc_file} message]
  }
  default {
    puts "slacks: HANDOFF_FORM is $form, not project or handoff"
    exit 1
  }
}
puts "slacks: constraints read"
if {$failed} {
  puts "slacks: $message"
  exit 1
}

# Report the reference pins of the port budgets and their arrivals
# The sign-off command picks each clock's reference pin at the one corner it
# times, so the stand-alone file's pin, picked for both corners, can arrive
# apart from it. The comparison charges a difference on a port's path to
# that offset.
set written [file tempfile written_file .sdc]
close $written
write_sdc -no_timestamp $written_file
set stream [open $written_file]
set references [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin
  }
}
close $stream
file delete $written_file
proc arrival {clock pin} {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    puts "slacks: no arrival of $clock at $pin"
    exit 1
  }
  return "$early $late"
}

dict for {clock pin} $references {
  puts "reference $clock [arrival $clock $pin] $pin"
  if {$form eq "project"} {
    puts "mean $clock [mean_clock_arrival $clock]"
  }
}

# Report the arrivals of the pins that the project's constraints took at
# each binding corner
if {[info exists ::env(HANDOFF_CANDIDATE_PINS)]} {
  foreach {clock pin} $::env(HANDOFF_CANDIDATE_PINS) {
    puts "candidate $clock [arrival $clock $pin] $pin"
  }
}

# Report the worst path of each group and side
proc clock_name {clock} {
  expr {$clock in {"" NULL} ? "none" : [get_name $clock]}
}

proc on_port {pin} {
  expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0}
}

foreach group [sta::path_group_names] {
  foreach side {max min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1 \
                 -endpoint_path_count 1]
    foreach path $paths {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set port [expr {[on_port $start] || [on_port $end] ? "port" : "internal"}]
      puts [format "slack %s %s %s %.6f %s %s %s %s" [string map {" " _} $group] $side \
              [string map {" " _} [$path check_role]] [get_property $path slack] $port \
              [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
              [get_full_name $end]]
    }
  }
}
puts "slacks: done"
