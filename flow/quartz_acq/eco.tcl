# Timing and electrical ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set ::flow_dir [file dirname [file normalize [info script]]]
set flow_dir $::flow_dir
set input $::env(TOP_ECO_INPUT)
set results $::env(RESULTS_DIR)
set spef $results/eco_extracted.spef

# Read the routed database, taken after fill
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $input
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/modes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract the routed wires and time both modes on them
#
# The wires are extracted in OpenROAD from a DEF of the database, because
# the router's own extraction read up to 0.6 ns more slack than sign-off on
# the same layout. The kit's extraction rules are nominal only, so the slow
# scenes take their capacitance 12% higher and the fast scenes 12% lower,
# as sign-off does. With the router's nominal wires the first ECO read
# +0.27 ns of setup on the bus crossings to channel 3 where sign-off read
# -1.42 ns. The constraints are read again once the wires are in, so that
# the port budgets count from the extracted mean arrival of each clock, and
# the wires are read once more after them, since a load set after the wires
# is timed wrongly until then.
proc scale_spef {source target factor} {
  set input [open $source]
  set text [read $input]
  close $input
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" text]} {
    error "no capacitance unit of 1 PF in $source"
  }
  set output [open $target w]
  puts -nonewline $output $text
  close $output
}
proc extract_wires {spef} {
  set def [file rootname $spef].def
  write_def $def
  set ::env(EXTRACT_DEF) $def
  set ::env(EXTRACT_SPEF) $spef
  exec openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] >& [file rootname $spef].log
  scale_spef $spef [file rootname $spef]_slow.spef 1.12
  scale_spef $spef [file rootname $spef]_fast.spef 0.88
}
proc read_wires {spef} {
  foreach scene [sta::scenes] {
    set corner [expr {[string match *slow [$scene name]] ? "slow" : "fast"}]
    read_spef -corner [$scene name] [file rootname $spef]_$corner.spef
  }
}
proc read_modes {} {
  set_mode func
  source $::env(TOP_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode shift
  source $::env(TOP_SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  set_mode func
}
extract_wires $spef
read_wires $spef
read_modes
read_wires $spef

# Worst setup and hold of each scene, and the electrical limits
proc report_slacks {label} {
  set least ""
  foreach scene [sta::scenes] {
    set name [$scene name]
    set line [format "eco: %-8s %-10s" $label $name]
    foreach side {max min} {
      set paths [find_timing_paths -scenes $name -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      set worst [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
      append line [format " %s %8.3f" [expr {$side eq "max" ? "setup" : "hold"}] $worst]
      set least [expr {$least eq "" ? $worst : min($least, $worst)}]
    }
    puts $line
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
  return $least
}
report_slacks before

# Note every cell, its master, place and status before the edits, and open
# the routing for changes
proc begin_round {} {
  global block before
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  remove_fillers
  global_route -start_incremental
}
begin_round

# Buffer the input ports that still reach their loads directly
#
# The scan inputs of the top's own chains were joined to their first flops
# after the port buffers went in, and some were left without one.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]] || [$master isBlock]} {
      continue
    }
  }
  if {[llength $loads] == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name eco_port_buffer -net_name eco_port_net
  incr port_buffers
}
puts "eco: $port_buffers port buffers added"

# Bring the early scan_clk roots up to the latest
#
# In shift every register runs on scan_clk through its root's mux, and the
# functional crossings between roots become paths on one clock with a hold
# check. The tree step balanced the roots on estimated wires. Each root
# whose latest register clocks more than 0.1 ns before the latest register
# of the slowest root gets delay cells on its scan_clk input until it does
# not, so that the insertion stays that of the slowest root and the spread
# that of the widest root's own tree. The delay cells go behind each root's
# tap buffer, so that the trunk's nets and wires, on which the arrivals are
# measured, stay as they are.
source $flow_dir/clock_roots.tcl
set roots $::clock_roots

# Take out the tree step's delay cells first. They were sized on estimated
# wires, and on the extracted ones the 1 ns cell that they put ahead of the
# ch_clk3 root made that root the latest by far. They sit between a root's
# tap buffer and its mux, so only those short nets change.
set tree_delays {}
foreach inst [$block getInsts] {
  if {[string match scan_clk_delay* [$inst getName]]} {
    $inst setDoNotTouch 0
    lappend tree_delays [$inst getName]
  }
}
if {[llength $tree_delays] > 0} {
  foreach {clock mux} $roots {
    unset_dont_touch [get_cells $mux]
  }
  remove_buffers [get_cells $tree_delays]
  foreach {clock mux} $roots {
    set_dont_touch [get_cells $mux]
  }
}
puts "eco: [llength $tree_delays] scan_clk delay cells of the tree step taken out"

# Take each root's registers from the functional mode, where every root has
# a clock of its own. Clock gates are stages of the tree, not sinks.
set_mode func
set root_pins [dict create]
foreach {clock mux} $roots {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {![string match sg13g2_* [get_property $cell ref_name]]} {
      continue
    }
    set drives_clock 0
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set drives_clock 1
      }
    }
    if {!$drives_clock} {
      lappend pins $pin
    }
  }
  dict set root_pins $mux $pins
}
set_mode shift
proc shift_arrivals {pins} {
  lmap pin $pins {get_property $pin arrival_max_rise}
}
proc latest_arrival {mux} {
  upvar root_pins root_pins
  tcl::mathfunc::max {*}[shift_arrivals [dict get $root_pins $mux]]
}
set target 0.0
foreach {clock mux} $roots {
  set target [expr {max($target, [latest_arrival $mux])}]
}
# Each cell is added only where the gap is at least its own delay at the
# slow corner, so that no root passes the slowest one
set delays {
  0.60 sg13g2_dlygate4sd3_1
  0.31 sg13g2_dlygate4sd2_1
  0.22 sg13g2_dlygate4sd1_1
  0.10 sg13g2_buf_2
}
set added 0
foreach {clock mux} $roots {
  set last ""
  for {set round 0} {$round < 12} {incr round} {
    set latest [latest_arrival $mux]
    if {$last ne "" && $latest <= $last} {
      error "a delay cell on the scan_clk input of $mux did not move its latest register"
    }
    set last $latest
    set gap [expr {$target - $latest}]
    set cell ""
    foreach {least name} $delays {
      if {$gap >= $least} {
        set cell $name
        break
      }
    }
    if {$cell eq ""} {
      break
    }
    foreach pin [root_scan_pins [dict get $root_pins $mux]] {
      set root [get_property $pin instance]
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      unset_dont_touch $root
      set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
                    -buffer_name eco_scan_clk_delay -net_name eco_scan_clk_delay]
      set_dont_touch $root
      set_dont_touch $buffer
    }
    incr added
  }
  puts [format "eco: scan_clk root %-8s latest register %.3f ns, slowest root's %.3f ns" $clock \
    [latest_arrival $mux] $target]
}
set_mode func
puts "eco: $added scan_clk delay cells added"

# Read the constraints again, so that the port budgets count from the new
# mean arrival
read_modes
read_wires $spef

proc repair_round {} {
  # Aim scan_en and the scan inputs at the partitions
  #
  # The partitions hold scan_en low in their functional views, so the top sees
  # no path from scan_en into them, while the functional constraints bound
  # scan_en to every register by 7.5 ns. Flat timing found up to 2.2 ns from
  # a partition's scan_en pin to its clock gates at the slow corner, so the
  # repair aims scan_en at each partition pin by 5.0 ns.
  set_mode func
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_pins u_chan*/scan_en]

  # The scan inputs of the partitions' chains are bounded the same way and
  # reach the first flop of each chain a few cells behind the pin, so they
  # are aimed at the pins by 6.5 ns. Flat timing found scan_in[9] 0.35 ns
  # late at partition 2's first flop.
  set_max_delay 6.5 -ignore_clock_latency -from [get_ports scan_in*] -to [get_pins u_chan*/scan_in*]

  # Repair slew and capacitance inside the flow's margins, then setup and hold
  # in both modes. Buffers are not removed, so that the port buffers stay.
  # No wire length is set here: on the routed top that put chains of size-1
  # buffers on the scan_clk trunk and on the memory port's accept path.
  # scan_mode is freed in both modes for this repair, because its nets are
  # constant in each and would be passed over, while sign-off holds them to
  # the slew limit as well.
  foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_mode]
  }
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_mode func
  set_case_analysis 0 [get_ports scan_mode]
  set_mode shift
  set_case_analysis 1 [get_ports scan_mode]
  set_mode func
  repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal
}

proc finish_round {label} {
  global block before spef
  # Legalize the new and resized cells around the others
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [llength $changed] new or resized cells"
  detailed_placement
  dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex $state 2]
    }
  }
  check_placement -verbose

  # Take the wires off every net of a cell that changed or moved
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 1
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      set moved [expr {$master ne [[$inst getMaster] getName] || $location ne [$inst getLocation]}]
    }
    if {!$moved} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # Route the changed nets
  global_route -end_incremental
  set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt]
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas] > 0} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }

  # Fill the rows again and join the supplies of the new cells
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # Time the result on its own extraction
  extract_wires $spef
  read_wires $spef
  read_modes
  read_wires $spef
  return [report_slacks $label]
}

# Repair and route, and once more if the extracted result still misses
repair_round
if {[finish_round after] < 0} {
  begin_round
  repair_round
  finish_round again
}

write_db $results/6_1_fill.odb
set_mode func
write_sdc -no_timestamp $results/6_1_fill.sdc
puts "eco: wrote $results/6_1_fill.odb"
