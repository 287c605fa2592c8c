# Routed level for the hand-off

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

set level [input HANDOFF_LEVEL]
set corners [input HANDOFF_CORNERS]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Libraries of each corner
# The SRAMs' fast view is characterized at -55 C, the nearest there is to
# the cells' -40 C. A view comes from the flow platform where it has one, as
# the sign-off command reads it, and from the kit otherwise. With
# HANDOFF_LIBRARIES set to kit, every view comes from the kit, as the
# partition's Liberty views of run signoff-2 were written.
set corner_names {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
switch $level {
  acq_channel {
    set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set partition_views ""
  }
  quartz_acq {
    set macros [list [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]]
    set partition_views [input HANDOFF_CHANNEL_VIEWS]
  }
  default {
    error "HANDOFF_LEVEL is $level, not acq_channel or quartz_acq"
  }
}

set library_source [expr {[info exists ::env(HANDOFF_LIBRARIES)] ? $::env(HANDOFF_LIBRARIES) : "platform"}]
if {$library_source ni {platform kit}} {
  error "HANDOFF_LIBRARIES is $library_source, not platform or kit"
}

proc corner_libraries {corner} {
  global kit platform macros partition_views corner_names library_source
  lassign [dict get $corner_names $corner] cells memories
  set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib]
  if {$library_source eq "platform"} {
    set libraries [list $platform/lib/sg13g2_stdcell_$cells.lib]
  }
  foreach macro $macros {
    set view $kit/sg13g2_sram/lib/${macro}_$memories.lib
    if {$library_source eq "platform" && [file readable $platform/lib/${macro}_$memories.lib]} {
      set view $platform/lib/${macro}_$memories.lib
    }
    lappend libraries $view
  }
  if {$partition_views ne ""} {
    lappend libraries $partition_views/acq_channel_$corner.lib
  }
  return $libraries
}

# Read the abstracts
# The sign-off command leaves macros out of the mean clock arrival by their
# LEF class, so the masters must come from LEF even where the netlist is read.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$partition_views ne ""} {
  read_lef [input_file HANDOFF_CHANNEL_VIEWS]/acq_channel.lef
}

# Read the Liberty of each corner
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {![dict exists $corner_names $corner]} {
    error "HANDOFF_CORNERS names $corner, not slow, typ or fast"
  }
  foreach library [corner_libraries $corner] {
    if {![file readable $library]} {
      error "no Liberty at $library"
    }
    puts "handoff: $corner corner from $library"
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $library
    } else {
      read_liberty $library
    }
  }
}

# Read the layout, or the netlist alone
if {[info exists ::env(HANDOFF_DEF)] && $::env(HANDOFF_DEF) ne ""} {
  set layout [input_file HANDOFF_DEF]
  puts "handoff: layout $layout"
  read_def $layout
} else {
  set layout [input_file HANDOFF_NETLIST]
  puts "handoff: netlist $layout"
  read_verilog $layout
  link_design $level
}

# Read the parasitics of each corner
set parasitics {}
foreach corner $corners {
  set spef [input_file HANDOFF_SPEF_[string toupper $corner]]
  puts "handoff: $corner parasitics from $spef"
  if {[llength $corners] > 1} {
    read_spef -corner $corner $spef
  } else {
    read_spef $spef
  }
  dict set parasitics $corner $spef
}

# Time as the sign-off command does
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
