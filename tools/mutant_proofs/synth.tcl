# Mutant unit synthesis

lassign $argv top out threads
set sources [lrange $argv 3 end]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set_thread_count $threads

# Keep the top's cell and register settings, so that the unit is built as
# it is in the design
set_dont_use {
  sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$sources

synthesize -stages $out/stages
report_results
write_netlist $out/candidate.v
