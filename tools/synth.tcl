# Partition synthesis

set top [lindex $argv 0]
set out [lindex $argv 1]
set sdc [lindex $argv 2]
set threads [lindex $argv 3]

set corner slow_1p08V_125C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Read the slow libraries, cells first for the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Read the layers for wire estimates
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

set_thread_count $threads

# Map every register to sg13g2_dfrbp_1, the one flop with a scan twin
# (sg13g2_sdfrbp_1) that the scan swap takes. Latches, tri-states and
# library clock gates are barred; the RTL instantiates its own gates.
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

# Keep registers as written, for the equivalence and scan checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
set sources [lsort [glob rtl/*.sv]]
set package rtl/acq_pkg.sv
read_rtl -top $top $package {*}[lsearch -all -inline -not -exact $sources $package]
read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize -stages $out/stages
report_results
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
write_netlist $out/$top.v
