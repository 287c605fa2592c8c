# Routing of the changed nets alone

# Runs on a scratch copy of the patched layout, read from its DEF. Every net
# that is not to change becomes a special net, its wires special wires, so
# that the router treats them as fixed shapes and neither reroutes nor moves
# them. Only the changed nets' wiring is taken from this session.
set flow_dir [file dirname [file normalize [info script]]]
set work $::env(CLEAR_WORK)
set start_time [clock seconds]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $work/patched.def
set block [ord::get_db_block]

# Read the nets to route
set changed [dict create]
set input [open $work/changed_nets.txt]
while {[gets $input name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the patched layout"
  }
  dict set changed [$net getName] $net
}
close $input
puts "clear_route: [dict size $changed] nets to route"

# Hold every other net as special wiring
#
# A via's origin is its shape's corner less the corner of the via's own box.
set held 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walker begin $wire
    while {[$walker next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] \
          [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "clear_route: $held nets held as special wiring, $shapes shapes"

# Route the changed nets
#
# The make include adds the router's own options that leave antennas to the
# diode repair below, so that the router adds no cells of its own.
source $flow_dir/fastroute.tcl
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -critical_nets_percentage 0 -verbose
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
  -output_drc $work/route_drc.rpt {*}$::env(CLEAR_ROUTE_ARGS)]
detailed_route {*}$route_args

# Put diodes next to the gates of nets that break the antenna rules, and
# route those nets again
for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  set antennas [check_antennas]
  puts "clear_route: round $round antenna violations $antennas"
  if {$antennas == 0} {
    break
  }
  repair_antennas -diode_only
  detailed_route {*}$route_args
}
set antennas [check_antennas -report_file $work/route_antennas.rpt]
puts "clear_route: antenna violations $antennas"

# Drop the held wiring again before the DEF is written. Its wires come from
# the patched layout, and DEF cannot write every shape of a wire as a
# special wire.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
  }
}
write_def $work/routed.def
puts "clear_route: wrote $work/routed.def in [expr {[clock seconds] - $start_time}] s"
