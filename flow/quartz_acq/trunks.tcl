# Clock and reset trunks

source $::env(TOP_NET_LAYERS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  upvar dbu dbu
  expr {round($value * $dbu)}
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_inst {name} {
  upvar block block
  foreach inst [$block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Gather the loads of a net behind the buffers and inverter pairs that
# placement put on it, and take those cells out
proc gather_sinks {net parity sinks_name cells_name} {
  upvar $sinks_name sinks $cells_name cells
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* - sg13g2_inv_* {
        set next [expr {[string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 - $parity : $parity}]
        lappend cells $inst
        gather_sinks [output_net $inst] $next sinks cells
      }
      default {
        if {$parity} {
          error "[plain_name $inst] reads [$net getName] inverted"
        }
        lappend sinks $iterm
      }
    }
  }
}

proc take_sinks {net} {
  set sinks {}
  set cells {}
  gather_sinks $net 0 sinks cells
  foreach inst $cells {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  return $sinks
}

proc sink_x {iterm} {
  set box [$iterm getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc output_pin {master} {
  expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}
}

# Place a trunk buffer, kept from the repairs, with a net of its own on its
# output
proc trunk_buffer {name x y input {master sg13g2_buf_16}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm [output_pin $master]] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend ::trunk_nets $output
  return $output
}

# Drive sinks from a net through a chain of repeaters at the given x
# positions along the strip, each sink from the segment that passes it
proc repeater_chain {name net sinks positions y {master sg13g2_buf_16}} {
  set segments {}
  set input $net
  foreach x $positions {
    set input [trunk_buffer ${name}_repeater_[expr {[llength $segments] / 2}] $x $y $input $master]
    lappend segments $x $input
  }
  foreach iterm $sinks {
    set x [sink_x $iterm]
    set chosen [lindex $segments 1]
    foreach {start segment} $segments {
      if {$x >= $start} {
        set chosen $segment
      }
    }
    $iterm connect $chosen
  }
  return [lmap {start segment} $segments {set segment}]
}

set ::trunk_nets {}

# Rows of the north strip below the FIFOs, just above the channel over the
# partitions, carry the trunk buffers
set partition_top 0
foreach index {0 1 2 3} {
  set partition_top [expr {max($partition_top, [[[find_inst u_chan$index] getBBox] yMax])}]
}
set trunk_y [expr {$partition_top + [um $::env(TOP_CHANNEL)] / 2 + [um 7.56]}]

# scan_clk
#
# Repeaters every 1.0 mm carry scan_clk along the strip, the first of them
# at the port. The plan derives the pitch from the routed trunk's resistance
# and capacitance at the slow corner, in which the single-cut vias of the
# trunk's Metal4 jogs around the grid's via stacks carry more than half the
# resistance. Each root mux takes scan_clk through
# a tap buffer beside it, so that the delay cells that later balance the
# roots hang behind the tap: a change to them then never reroutes a trunk
# net, whose routed delay the balancing has measured.
set port_net [[$block findBTerm scan_clk] getNet]
set sinks [take_sinks $port_net]
if {[llength $sinks] != 6} {
  error "scan_clk reaches [llength $sinks] pins, expected the six root muxes"
}

# A grade's settings may set the repeaters' distances from the west edge
# in SCAN_CLK_REPEATERS, in um, and their cell in SCAN_CLK_REPEATER_CELL.
# With inverters, a tap behind an odd number of them inverts once more.
set distances [list $::env(TOP_WEST_END) 1000 2000 3000 4000 5000]
if {[info exists ::env(SCAN_CLK_REPEATERS)]} {
  set distances $::env(SCAN_CLK_REPEATERS)
}
set positions [lmap x $distances {um $x}]
set repeater_cell sg13g2_buf_16
if {[info exists ::env(SCAN_CLK_REPEATER_CELL)]} {
  set repeater_cell $::env(SCAN_CLK_REPEATER_CELL)
}
set inverting [string match sg13g2_inv_* $repeater_cell]

set taps {}
foreach iterm $sinks {
  set mux [$iterm getInst]
  set tap_name scan_clk_tap_[llength $taps]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $tap_name]
  set tap_net [odb::dbNet_create $block ${tap_name}_out]
  [$tap findITerm X] connect $tap_net
  $iterm connect $tap_net
  $tap setLocation {*}[$mux getLocation]
  $tap setPlacementStatus PLACED
  lappend taps [$tap findITerm A]
}
repeater_chain scan_clk $port_net $taps $positions $trunk_y $repeater_cell

# A tap behind an odd number of inverters becomes an inverter itself, by the
# segment that the chain gave it
if {$inverting} {
  set inverted {}
  foreach iterm $taps {
    set tap [$iterm getInst]
    if {![regexp {^scan_clk_repeater_(\d+)_out$} [[$iterm getNet] getName] -> segment]} {
      error "[plain_name $tap] hangs on [[$iterm getNet] getName], not on a trunk segment"
    }
    if {($segment + 1) % 2 == 0} {
      lappend inverted $iterm
      continue
    }
    set name [plain_name $tap]
    set input [$iterm getNet]
    set output [[$tap findITerm X] getNet]
    set location [$tap getLocation]
    odb::dbInst_destroy $tap
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_4] $name]
    [$tap findITerm A] connect $input
    [$tap findITerm Y] connect $output
    $tap setLocation {*}$location
    $tap setPlacementStatus PLACED
    lappend inverted [$tap findITerm A]
  }
  set taps $inverted
}
foreach iterm $taps {
  [$iterm getInst] setDoNotTouch 1
}

# Put the first repeater right at the port, so that the port's own driver
# sees no long wire
set port_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
[$block findInst scan_clk_repeater_0] setLocation [expr {[$core xMin] + [um 5]}] [$port_box yMin]
foreach iterm $taps {
  set tap [$iterm getInst]
  set mux [[lindex [[output_net $tap] getITerms] 0] getInst]
  if {$mux eq $tap} {
    set mux [[lindex [[output_net $tap] getITerms] 1] getInst]
  }
  puts "trunks: scan_clk to [plain_name $mux] through [plain_name $tap] on [[$iterm getNet] getName]"
}

# mem_clk
#
# The root mux at the north centre feeds three buffers: one each way at the
# middle of the 2.35 mm run to FIFOs 0 and 3, and one for the merge at the
# centre, so that every sink sits one repeater behind the mux.
set mux [find_inst u_mem_clk_mux.u_cell]
set root [output_net $mux]
set sinks [take_sinks $root]
set mux_x [[$mux getBBox] xMin]
set fifo_x {}
foreach index {0 3} {
  set box [[find_inst "g_channel\[$index\].u_fifo.u_macro"] getBBox]
  lappend fifo_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set west [trunk_buffer mem_clk_west_repeater [expr {($mux_x + [lindex $fifo_x 0]) / 2}] $trunk_y $root]
set east [trunk_buffer mem_clk_east_repeater [expr {($mux_x + [lindex $fifo_x 1]) / 2}] $trunk_y $root]
set centre [trunk_buffer mem_clk_centre_repeater $mux_x $trunk_y $root]
lappend ::trunk_nets $root
set counts {0 0 0}
foreach iterm $sinks {
  set name [plain_name [$iterm getInst]]
  if {[regexp {^g_channel\[([0-3])\]\.} $name -> index]} {
    set side [expr {$index < 2 ? 0 : 1}]
  } else {
    set side 2
  }
  $iterm connect [lindex [list $west $east $centre] $side]
  lset counts $side [expr {[lindex $counts $side] + 1}]
}
puts "trunks: mem_clk west [lindex $counts 0], east [lindex $counts 1], centre [lindex $counts 2] sinks"

# Clock ports
#
# Each functional clock port drives one buffer right inside the core, which
# drives the wire to the root mux: for ch_clkN the wire up the channel west
# of partition N to channel control N.
proc inside_core {x y} {
  upvar core core dbu dbu
  set margin [expr {round(4 * $dbu)}]
  list [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin))}] \
    [expr {max([$core yMin], min($y, [$core yMax] - $margin))}]
}
foreach name {ch_clk0 ch_clk1 ch_clk2 ch_clk3 hclk mem_clk} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set sinks [take_sinks $net]
  set box [[lindex [$port getBPins] 0] getBBox]
  lassign [inside_core [$box xMin] [$box yMin]] x y
  set output [trunk_buffer ${name}_entry $x $y $net]
  foreach iterm $sinks {
    $iterm connect $output
  }
}

# rst_n
#
# The block reset runs the length of the block to every domain's reset
# synchronizer, and synthesis shares one clear mux among the domains that
# take rst_n alone. Repeaters every 1.6 mm carry both nets along the strip,
# the first of them at the port, and the shared mux moves to the west end,
# so that the release reaches the far end well within its 7.5 ns bound.
proc span_um {sinks} {
  set xs [lmap iterm $sinks {sink_x $iterm}]
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}
}
set reset_positions [lmap x {250 1850 3450 5050} {um $x}]
set port_net [[$block findBTerm rst_n] getNet]
set sinks [take_sinks $port_net]
set west_x [um [expr {$::env(TOP_WEST_END) - 20}]]
set shared {}
foreach iterm $sinks {
  set gate [$iterm getInst]
  set output [output_net $gate]
  if {[[$gate getMaster] isBlock] || $output eq "NULL"} {
    continue
  }
  set loads [take_sinks $output]
  if {[llength $loads] > 2 && [span_um $loads] > 1000} {
    $gate setLocation $west_x $trunk_y
    repeater_chain [plain_name $gate]_clear $output $loads $reset_positions $trunk_y
    lappend shared [plain_name $gate]
  } else {
    foreach load $loads {
      $load connect $output
    }
  }
}
repeater_chain rst_n $port_net $sinks $reset_positions $trunk_y
set port_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
[$block findInst rst_n_repeater_0] setLocation [expr {[$core xMin] + [um 5]}] [$port_box yMin]
puts "trunks: rst_n to [llength $sinks] pins, shared clear from [join $shared {, }]"

# Route the trunks on Metal5 with Metal4 for the vertical runs, the clock
# trunks at double width and spacing, away from the coupling of the strip's
# signal wiring. The reset trunks keep the plain rule.
create_ndr -name clock_trunk -width *2 -spacing *2
set doubled 0
foreach net $::trunk_nets {
  set name [$net getName]
  keep_net_layers Metal4-Metal5 $name
  if {![string match rst_n_* $name] && ![string match *_clear_repeater_* $name]} {
    assign_ndr -ndr clock_trunk -net $name
    incr doubled
  }
}
puts "trunks: [llength $::trunk_nets] trunk nets on Metal4 and Metal5, $doubled of them on the double rule"

# Keep each root mux whole
#
# The tree builder otherwise copies a root mux to share out its sinks, up to
# 14 copies of the hclk mux, and each copy takes scan_clk on its own A1.
source [file join [file dirname [info script]] clock_roots.tcl]
foreach {clock mux} $::clock_roots {
  set_dont_touch [get_cells $mux]
}

global_connect
detailed_placement
