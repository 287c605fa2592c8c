# SRAM placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [$core xMin]
set core_right [$core xMax]
set core_bottom [$core yMin]
set core_top [$core yMax]

# Find the SRAMs by master
set history {}
set coefficient {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_256x32* $master]} {
    lappend history $inst
  } elseif {[string match RM_IHPSG13_1P_256x64* $master]} {
    lappend coefficient $inst
  }
}
if {[llength $history] != 2 || [llength $coefficient] != 1} {
  error "expected two history SRAMs and one coefficient SRAM, found [llength $history] and [llength $coefficient]"
}
set history [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $history]

# Place a macro with its lower left corner near x y (dbu). place_macro
# snaps it to the placement grid, so step it back inside the core when the
# snap pushes it past the east edge.
proc place_sram {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [[$block getCoreArea] xMax]
  set step [[lindex [$block getRows] 0] getSpacing]
  while 1 {
    $inst setPlacementStatus PLACED
    place_macro -macro_name [$inst getName] -orientation $orientation \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set over [expr {[[$inst getBBox] xMax] - $limit}]
    if {$over <= 0} {
      return
    }
    set x [expr {$x - $over - $step}]
  }
}

# History SRAMs in the north-west and north-east corners, pins facing south
lassign $history west east
place_sram $west $core_left [expr {$core_top - [[$west getMaster] getHeight]}] R0
place_sram $east [expr {$core_right - [[$east getMaster] getWidth]}] \
  [expr {$core_top - [[$east getMaster] getHeight]}] R0

# Coefficient SRAM in the south-east corner, mirrored so its pins face north
set coefficient [lindex $coefficient 0]
place_sram $coefficient [expr {$core_right - [[$coefficient getMaster] getWidth]}] $core_bottom MX

# Keep cells off the macros' edges. The pin sides get a wider halo for
# the pin escapes on Metal2 and Metal3.
set pin_halo [expr {20 * $dbu}]
set side_halo [expr {10 * $dbu}]
proc keep_out {block x1 y1 x2 y2} {
  set core [$block getCoreArea]
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
foreach inst [list $west $east] {
  set box [$inst getBBox]
  keep_out $block [expr {[$box xMin] - $side_halo}] [expr {[$box yMin] - $pin_halo}] \
    [expr {[$box xMax] + $side_halo}] [$box yMax]
}
set box [$coefficient getBBox]
keep_out $block [expr {[$box xMin] - $side_halo}] [$box yMin] \
  [expr {[$box xMax] + $side_halo}] [expr {[$box yMax] + $pin_halo}]

