# Scan chain ECO on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/eco_steps.tcl
set work $::env(CLEAR_WORK)
set start_time [clock seconds]

# Read a copy of the start database, taken after fill
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLEAR_START)
source $::env(PLATFORM_DIR)/setRC.tcl
source $flow_dir/modes.tcl
source $flow_dir/clear_timing.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the start layout
time_layout $work/before.spef
report_slacks before

# Mark the cells that the release database kept untouched
#
# The start database was read from DEF, which carries no dont_touch. The
# list comes from release 1.0's own database: the scan_clk delay cells, the
# trunk repeaters and taps, the root muxes, the scan enable tree and the
# partition diodes. No edit below may reach one of them.
source $flow_dir/keep_cells.tcl
puts "scan: [mark_kept_cells $block $::env(SCAN_KEEP)] cells marked dont_touch again"

# Note every start cell
write_start_cells $block $work/start_cells.txt

# Find objects by the netlist's names, with or without escaped brackets
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "no cell $name in the database"
}
proc find_pin {cell pin} {
  global block
  if {$cell eq "PORT"} {
    set port [$block findBTerm $pin]
    if {$port eq "NULL"} {
      error "no port $pin"
    }
    return $port
  }
  set iterm [[find_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$cell has no pin $pin"
  }
  return $iterm
}

# Apply the edit list in its order
#
# A buffer line places a new repeater, a drive line moves an input pin (or
# a scan output port) onto the net of an output pin (or a scan input port),
# a crossing line names the scan input at the end of a hop between two
# clock roots, and a remove line takes out a buffer that served only a
# dropped hop.
set changed [dict create]
set new_cells {}
set is_new [dict create]
set removed 0
set driven 0
set crossings {}
set input [open $::env(CLEAR_EDITS)]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    buffer {
      lassign $words kind name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [llength $words] != 5} {
        error "edit list: cannot read '$line'"
      }
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType SIGNAL
      [$inst findITerm X] connect $net
      $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
        [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
      dict set is_new $name 1
      dict set changed [$net getName] $net
    }
    drive {
      if {[llength $words] != 5} {
        error "edit list: cannot read '$line'"
      }
      lassign $words kind sink_cell sink_pin source_cell source_pin
      set source [find_pin $source_cell $source_pin]
      set net [$source getNet]
      if {$net eq "NULL"} {
        error "$source_cell $source_pin drives no net"
      }
      set sink [find_pin $sink_cell $sink_pin]
      if {$sink_cell ne "PORT" && [[$sink getInst] isDoNotTouch]} {
        error "$sink_cell is dont_touch and cannot be joined anew"
      }
      set old [$sink getNet]
      if {$old ne "NULL"} {
        dict set changed [$old getName] $old
        $sink disconnect
      }
      $sink connect $net
      dict set changed [$net getName] $net
      incr driven
    }
    crossing {
      lappend crossings [find_pin {*}[lrange $words 1 2]]
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      if {[$inst isDoNotTouch]} {
        error "[lindex $words 1] is dont_touch and cannot be removed"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set changed [$net getName] $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "edit list: cannot read '$line'"
    }
  }
}
close $input

# Drop the nets that the edits left without pins
set emptied [drop_empty_nets changed $work/removed_nets.txt]
puts "scan: [llength $new_cells] cells added, $removed removed, $driven pins joined anew,\
  $emptied nets left without pins removed"

# Meet hold at each crossing
#
# In shift every root carries scan_clk through its own tree, so a hop into
# a root whose tree is later than the launching one loses hold by the skew
# between them. The hop's hold slack is measured in both shift scenes, with
# the new wires still unextracted, which leaves out their delay, and delay
# cells go in ahead of the scan input, beside it, until the slack is at
# least the margin.
set hold_margin 0.1
set hold_cell [$db findMaster sg13g2_dlygate4sd3_1]
set hold_cells 0
proc hop_hold {iterm} {
  set least ""
  foreach scene {shift_fast shift_slow} {
    set paths [find_timing_paths -scenes $scene -path_delay min -to [sta::db_to_sta_pin $iterm]]
    foreach path $paths {
      set slack [get_property $path slack]
      set least [expr {$least eq "" ? $slack : min($least, $slack)}]
    }
  }
  if {$least eq ""} {
    error "no shift path ends at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $least
}
foreach iterm $crossings {
  set name [[$iterm getInst] getName]
  set first [hop_hold $iterm]
  set slack $first
  set added 0
  while {$slack < $hold_margin} {
    if {$added == 4} {
      error "the hop into $name still has $slack ns of hold slack after four delay cells"
    }
    set cell_name scan_hold_[incr hold_cells]
    set inst [odb::dbInst_create $block $hold_cell $cell_name]
    set net [odb::dbNet_create $block ${cell_name}_net]
    $net setSigType SIGNAL
    set old [$iterm getNet]
    [$inst findITerm A] connect $old
    [$inst findITerm X] connect $net
    $iterm disconnect
    $iterm connect $net
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    lappend new_cells $inst
    dict set is_new $cell_name 1
    dict set changed [$net getName] $net
    incr added
    set slack [hop_hold $iterm]
  }
  puts [format "scan: crossing into %s, shift hold %.3f ns, %d delay cells, %.3f ns after" $name $first $added $slack]
}
puts "scan: $hold_cells delay cells at [llength $crossings] crossings"

# Legalize the new cells beside the held wiring
set eco_label scan
source $flow_dir/eco_place.tcl

# Take the wires off the changed nets and write the patched layout
write_patched_layout $changed $work scan $start_time
