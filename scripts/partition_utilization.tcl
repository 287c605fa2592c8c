# Partition utilization

set label "utilization"

# Band round the planned 52%
# The outline is fixed at RTL freeze so that the scan netlist's cells and
# the SRAMs fill 52% of the core. The routed partition adds the tree and the
# repair buffers, so 2% either way is allowed before the outline is redrawn.
set planned 52.0
set lowest 50.0
set highest 54.0

proc give_up {message} {
  puts "$::label: $message"
  puts "$::label: FAIL"
  exit 1
}

foreach name {UTILIZATION_DEF UTILIZATION_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set def_file $::env(UTILIZATION_DEF)
set lef_files $::env(UTILIZATION_LEFS)
foreach path [concat $lef_files [list $def_file]] {
  if {![file readable $path]} {
    give_up "no file at $path"
  }
}

# Read the layout
puts "$label: reading $def_file"
foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$def_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

# Core
set rows [$block getRows]
if {[llength $rows] == 0} {
  give_up "$def_file has no rows"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  give_up "$def_file has no core"
}

# Add up cells and SRAMs
# Fill cells only close the rows for the router, so they are left out.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fill
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$cells == 0} {
  give_up "$def_file has no standard cells"
}
puts [format "%s: core %.2f x %.2f um, %.0f um2" $label [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]
puts [format "%s: %d standard cells %.0f um2, %d SRAMs %.0f um2, %d fill cells left out" $label $cells \
  $cell_area $macros $macro_area $fill]

set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "%s: %.1f%% of the core (planned %.0f%%, band %.0f to %.0f%%)" $label $utilization $planned \
  $lowest $highest]
if {$utilization < $lowest || $utilization > $highest} {
  puts "$label: FAIL"
  exit 1
}
puts "$label: PASS"
