# Clock roots of the top

# Each functional clock enters its tree through a root mux that passes
# scan_clk on A1 in shift
set ::clock_roots {
  hclk u_hclk_mux.u_cell
  mem_clk u_mem_clk_mux.u_cell
  ch_clk0 g_channel[0].u_ch_clk_mux.u_cell
  ch_clk1 g_channel[1].u_ch_clk_mux.u_cell
  ch_clk2 g_channel[2].u_ch_clk_mux.u_cell
  ch_clk3 g_channel[3].u_ch_clk_mux.u_cell
}

# Scan inputs of the root muxes that clock the given register clock pins
#
# The tree builder may copy a root mux to share out its sinks, so each
# register's clock is traced back through the tree's buffers to the mux that
# drives it. A clock gate on the way is passed through its clock input.
proc root_scan_pins {clock_pins} {
  set muxes [dict create]
  set seen [dict create]
  foreach pin $clock_pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_mux2_* $master]} {
        dict set muxes $inst 1
        break
      }
      switch -glob $master {
        sg13g2_buf_* - sg13g2_dlygate* { set input A }
        sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
        default { break }
      }
      set net [[$inst findITerm $input] getNet]
    }
  }
  set pins {}
  foreach inst [dict keys $muxes] {
    lappend pins [sta::db_to_sta_pin [$inst findITerm A1]]
  }
  return $pins
}
