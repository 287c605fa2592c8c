# Hold across the chains' crossings between clock roots

# For every crossing line of the chain map in CHAIN_MAP, report the launch
# and capture flops' clock arrivals and the hold slack of the hop, in the
# mode and at the corner of the flat design. A crossing that the timer does
# not find, or a hold slack below zero, fails.
set label "chain crossings at [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "?"}]"
if {[catch {source [file join [file dirname [info script]] flat_design.tcl]} message]} {
  puts "$label: $message"
  puts "$label: FAIL"
  exit 1
}

proc pin_of {inst pin} {
  get_pins -quiet "[string map {[ \\[ ] \\]} $inst]/$pin"
}

set map [open $::env(CHAIN_MAP)]
set crossings 0
set faults 0
while {[gets $map line] >= 0} {
  if {[lindex $line 0] ne "crossing"} {
    continue
  }
  lassign $line - position from_root to_root from to
  incr crossings
  set launch [pin_of $from CLK]
  set capture [pin_of $to CLK]
  set data [pin_of $to SCD]
  if {[llength $launch] != 1 || [llength $capture] != 1 || [llength $data] != 1} {
    puts "$label: FAIL no flop pins for the crossing after $position, $from to $to"
    incr faults
    continue
  }
  set path [find_timing_paths -from $launch -to $data -path_delay min]
  if {[llength $path] != 1} {
    puts "$label: FAIL no timed hop from $from to $to"
    incr faults
    continue
  }
  set slack [get_property $path slack]
  set skew [expr {[get_property $capture arrival_max_rise] - [get_property $launch arrival_min_rise]}]
  set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
  if {$slack < 0} {
    incr faults
  }
  puts [format "%s: %s %s to %s after %d: capture clock later by %+.3f ns, hold slack %+.3f ns" \
    $label $verdict $from_root $to_root $position $skew $slack]
}
close $map
if {$crossings == 0} {
  puts "$label: no crossing line in $::env(CHAIN_MAP)"
  puts "$label: FAIL"
  exit 1
}
puts "$label: [expr {$faults ? "FAIL" : "PASS"}] ($crossings crossings)"
exit [expr {$faults ? 1 : 0}]
