# Flat design across the levels

proc input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [input $name]
  if {![file readable $path]} {
    error "$name: no file at $path"
  }
  return $path
}

set top [input FLAT_TOP]
set partition [input FLAT_PARTITION]
set corner [input FLAT_CORNER]
set sdc_file [input_file FLAT_SDC]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set partition_spef [input_file FLAT_PARTITION_SPEF]

# Liberty of one corner
# The SRAMs' fast view is characterized at -55 C, the nearest there is to
# the cells' -40 C. Each view comes from the flow platform's copy where it
# has one, as the layout flow and the sign-off command read it, and from the
# kit otherwise. The kit's own cell library is a later revision that gives
# each input a capacitance range, whose upper end the timer takes in late
# analysis: 0.0485 pF against 0.0419 pF at an inv_16 input, and 0.22 ns
# more on a 50-stage path of the top than sign-off read.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
proc view_file {platform_file kit_file} {
  if {[file readable $platform_file]} {
    return $platform_file
  }
  return $kit_file
}
set sram_masters [lsort -unique [list RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]]]
switch $corner {
  slow {
    set cell_corner slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_corner fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "FLAT_CORNER is $corner, not slow or fast"
  }
}
set libraries [list [view_file $platform_lib/sg13g2_stdcell_$cell_corner.lib \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]]
foreach master $sram_masters {
  lappend libraries [view_file $platform_lib/${master}_$sram_corner.lib \
    $kit/sg13g2_sram/lib/${master}_$sram_corner.lib]
}
puts "flat: reading the $corner corner from [join $libraries {, }]"
foreach library $libraries {
  if {![file readable $library]} {
    error "no Liberty at $library"
  }
  read_liberty $library
}

# Link both levels
puts "flat: linking $top with $partition from $partition_netlist"
read_verilog $top_netlist
read_verilog $partition_netlist
link_design $top
set partition_cells [get_cells -quiet -filter "ref_name == $partition" *]
if {[llength $partition_cells] == 0} {
  error "$top has no instance of $partition"
}
set partition_instances [lsort [lmap cell $partition_cells {get_full_name $cell}]]
puts "flat: [llength [get_cells -hierarchical *]] instances, $partition as [join $partition_instances {, }]"

# Read the parasitics of each level
# Read them before the constraints, so that the port budgets count from a
# mean clock arrival with the wires in it, and only once, because a second
# read adds to the first in some timers.
puts "flat: parasitics of $top from $top_spef, of each $partition from $partition_spef"
read_spef $top_spef
foreach instance $partition_instances {
  read_spef -path $instance $partition_spef
}

# Constraints of the mode
puts "flat: constraints from $sdc_file"
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]

# Count loaded nets without parasitics
# A tie cell's net carries a constant, so it needs none.
proc unannotated_loaded_nets {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {[llength $cell] && [llength [get_lib_pins -quiet -of_objects $cell -filter "direction == input"]] == 0} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      if {[[$pins next] is_load]} {
        incr loads
      }
    }
    $pins finish
    if {$loads > 0} {
      lappend missing $name
    }
  }
  return $missing
}
