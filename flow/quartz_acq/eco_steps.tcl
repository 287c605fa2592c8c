# Steps shared by the ECO scripts

# Write every start cell's master, place, orientation and status
proc write_start_cells {block path} {
  set output [open $path w]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    puts $output [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  close $output
}

# Remove the changed nets that the edits left without pins, take them off
# the dict in changed_name and list them in path. Returns their count.
proc drop_empty_nets {changed_name path} {
  upvar $changed_name changed
  set emptied {}
  dict for {name net} $changed {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      dict unset changed $name
      lappend emptied $name
    }
  }
  set output [open $path w]
  puts $output [join [lsort $emptied] \n]
  close $output
  return [llength $emptied]
}

# Take the wires off the changed nets and write the patched layout
#
# No clock net may be among them, since the clock wiring stays as released.
proc write_patched_layout {changed work label start_time} {
  foreach name [lsort [dict keys $changed]] {
    set net [dict get $changed $name]
    if {[$net getSigType] eq "CLOCK"} {
      error "the clock net $name would be routed again"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set output [open $work/changed_nets.txt w]
  foreach name [lsort [dict keys $changed]] {
    puts $output $name
  }
  close $output
  puts "$label: [dict size $changed] nets to route"
  write_def $work/patched.def
  puts "$label: wrote $work/patched.def in [expr {[clock seconds] - $start_time}] s"
}
