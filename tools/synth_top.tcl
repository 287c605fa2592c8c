# Top level synthesis

if {[llength $argv] < 4} {
  puts stderr "usage: gatesyn tools/synth_top.tcl OUT SDC THREADS CHANNEL_LEF \[CHANNEL_LIB\]"
  exit 2
}
lassign $argv out sdc threads channel_lef channel_lib

set corner slow_1p08V_125C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set fifo [expr {[info exists ::env(TOP_FIFO_MACRO)] ? $::env(TOP_FIFO_MACRO) : "RM_IHPSG13_2P_256x32_c2_bm_bist"}]

# Read the slow libraries, cells first for the units
puts "synth_top: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit/sg13g2_sram/lib/${fifo}_$corner.lib
# The partitions stay black boxes, timed by their own view once it exists
if {$channel_lib ne ""} {
  puts "synth_top: partition timed by $channel_lib"
  read_liberty $channel_lib
} else {
  puts "synth_top: partition without timing view"
}

# Read the layers for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$fifo.lef
read_lef $channel_lef

set_thread_count $threads

# Map every register to sg13g2_dfrbp_1, the one flop with a scan twin
# (sg13g2_sdfrbp_1). Latches, tri-states and library clock gates are barred;
# the RTL instantiates its own gates and clock muxes.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

# Keep registers as written, for the equivalence, crossing and scan checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design with the partition as a black box, from rtl/ or from
# the patched copy that SYNTH_RTL_DIR names
set rtl_dir rtl
if {[info exists ::env(SYNTH_RTL_DIR)] && $::env(SYNTH_RTL_DIR) ne ""} {
  set rtl_dir $::env(SYNTH_RTL_DIR)
}
puts "synth_top: reading RTL from $rtl_dir"
set sources [lsort [glob $rtl_dir/*.sv]]
set package $rtl_dir/acq_pkg.sv
read_rtl -top quartz_acq -blackbox acq_channel $package {*}[lsearch -all -inline -not -exact $sources $package]
read_sdc -read_dir /opt/signoff $sdc

# Build and write
puts "synth_top: synthesizing"
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/quartz_acq.v
puts "synth_top: wrote $out/quartz_acq.v"
