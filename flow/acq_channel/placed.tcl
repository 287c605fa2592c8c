# Placed partition checks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(CHANNEL_REPORTS)
file mkdir $reports
set faults {}

# Read the constraints again and fail on a name that matches nothing
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename ::$query ::plain_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::plain_QUERY {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::unmatched {}
read_sdc $::env(CHANNEL_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::plain_$query ::$query
}
foreach constraint $::unmatched {
  lappend faults "constraint matches nothing: $constraint"
}

# Check that every endpoint is constrained
with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}
set checks [open $reports/check_setup.rpt w]
puts $checks $report
close $checks
if {[string trim $report] ne ""} {
  lappend faults "unconstrained endpoints, see $reports/check_setup.rpt"
}

# Check that each macro is placed inside the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM}} {
    lappend faults "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "[$inst getName] leaves the core"
  }
  foreach value [list [$box xMin] [$box yMin]] {
    if {$value % 5 != 0} {
      lappend faults "[$inst getName] is off the 5 nm grid"
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax]
        && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      lappend faults "[$inst getName] overlaps [$other getName]"
    }
  }
}

# Check that every supply pin is on a supply net, and that the SRAM grid
# drops vias onto each macro for both nets
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend faults "no $net_name net"
    continue
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set vias 0
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax]
            && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend faults "$net_name has no via onto [$inst getName]"
    }
  }
}

# Write the placed design
write_def $::env(RESULTS_DIR)/3_4_place_resized.def
write_verilog $::env(RESULTS_DIR)/3_4_place_resized.v

if {[llength $faults]} {
  foreach fault $faults {
    puts "Placed check: $fault"
  }
  error "[llength $faults] placed checks failed"
}
puts "Placed checks passed"
