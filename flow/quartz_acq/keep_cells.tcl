# Cells held dont_touch across a DEF round trip

# Write the names of a database's dont_touch cells, one a line
proc write_kept_cells {block path} {
  set names {}
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  set output [open $path w]
  puts $output [join [lsort $names] \n]
  close $output
  return [llength $names]
}

# Mark every listed cell dont_touch again. A listed cell that is missing is
# an error, since no ECO step may remove one.
proc mark_kept_cells {block path} {
  set input [open $path]
  set names [split [string trim [read $input]] \n]
  close $input
  if {[llength $names] == 0} {
    error "no cells listed in $path"
  }
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the kept cell $name is missing"
    }
    $inst setDoNotTouch 1
  }
  return [llength $names]
}
