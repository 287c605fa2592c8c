# Clock trunks routed first, 900 MSa/s grade

# Place the trunks as the released flow does
source [file join [file dirname [info script]] trunks.tcl]

# Route each scan_clk trunk segment ahead of the signal wires, close to its
# shortest length. The released trunk took 0.46 ns/mm, because other wires
# along the strip pushed its segments onto Metal4 and back up to 40 times a
# millimetre, through single-cut vias. A segment may be 10% and 20 um longer
# than the box around its pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lead 0
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match scan_clk_repeater_*_out $name]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  set length [expr {round(1.1 * $span + 20)}]
  keep_net_short $name $length
  puts [format "trunk_lead: %s at most %d um, pins %.0f um apart" $name $length $span]
  incr lead
}
if {$lead == 0} {
  error "no scan_clk trunk segment found"
}
