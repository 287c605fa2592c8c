# Changed nets of the link-up register ECO

# Run on the ECO's filled database (LINK_DB) with the list of the nets that
# the ECO routed (LINK_NETS). Gives the loads of each net, antenna diodes
# included, and every shape of these nets that lies over a partition, whose
# filled GDS is release 1.4's only as long as no top shape over it changed.
read_db $::env(LINK_DB)
set block [ord::get_db_block]

# Count the loads of each changed net
set changed {}
set input [open $::env(LINK_NETS)]
while {[gets $input name] >= 0} {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "link wires: changed net $name is not in the database"
  }
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        incr diodes
      }
    }
  }
  puts "link: net [string map {\\[ [ \\] ]} $name] loads $loads diodes $diodes"
  lappend changed $net
}
close $input
if {[llength $changed] == 0} {
  error "link wires: $::env(LINK_NETS) lists no net"
}

# Find the shapes over a partition's outline
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acq_channel"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  error "link wires: no partition in the database"
}
set over 0
set shapes 0
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "link wires: changed net [$net getName] has no wire"
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    incr shapes
    foreach inst $partitions {
      set box [$inst getBBox]
      if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
          [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
        incr over
        puts "link: shape of [$net getName] over [$inst getName] at [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
puts "link: changed nets [llength $changed], shapes $shapes, shapes over the [llength $partitions] partitions $over"
