# Balance scan_clk across the clock roots

# In shift every root mux passes scan_clk into its functional tree. Delay is
# added on the scan_clk branch ahead of each nearer root's mux, and of every
# copy that the tree builder made of it, until the middle of its sinks' span
# meets that of the latest root. The functional clocks keep their insertion.
# Spans count the partitions' own trees from their views.
source [file join [file dirname [info script]] clock_roots.tcl]
set roots $::clock_roots

# Span of a functional clock's sinks behind its mux, at the slow corner
proc tree_span {clock mux} {
  with_output_to_variable report {
    report_clock_latency -clocks [get_clocks $clock] -scenes slow -include_internal_latency -digits 4
  }
  if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+) latency} $report -> early late]} {
    error "no latency of $clock in the report"
  }
  set entry [get_property [get_pins $mux/A0] arrival_max_rise]
  list [expr {$early - $entry}] [expr {$late - $entry}]
}

set_mode func
array set span {}
foreach {clock mux} $roots {
  set span($mux) [tree_span $clock $mux]
}

# Middle of each root's span in shift, from its scan_clk input
proc shift_middle {mux} {
  upvar span span
  set_mode shift
  set entry [get_property [get_pins $mux/A1] arrival_max_rise]
  set_mode func
  lassign $span($mux) early late
  expr {$entry + ($early + $late) / 2}
}

set target 0.0
foreach {clock mux} $roots {
  set target [expr {max($target, [shift_middle $mux])}]
}
puts [format "scan_clock_balance: latest root middle at %.3f ns" $target]

# Add delay cells ahead of each nearer mux, largest first, until the gap is
# under a quarter of the skew budget of 0.8 ns
set delays {
  0.50 sg13g2_dlygate4sd3_1
  0.30 sg13g2_dlygate4sd2_1
  0.20 sg13g2_dlygate4sd1_1
}
set added 0
foreach {clock mux} $roots {
  for {set round 0} {$round < 12} {incr round} {
    set gap [expr {$target - [shift_middle $mux]}]
    set cell ""
    foreach {least name} $delays {
      if {$gap > $least} {
        set cell $name
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    foreach pin [root_scan_pins [all_registers -clock $clock -clock_pins]] {
      set root [get_property $pin instance]
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      unset_dont_touch $root
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                    -buffer_name scan_clk_delay -net_name scan_clk_delay]
      set_dont_touch $root
      set_dont_touch $buffer
    }
    incr added
    estimate_parasitics -placement
  }
  puts [format "scan_clock_balance: %-8s middle %.3f ns, %.3f ns short of the latest" $clock \
    [shift_middle $mux] [expr {$target - [shift_middle $mux]}]]
}
puts "scan_clock_balance: $added delay cells added"
