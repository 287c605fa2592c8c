# Quartz-ACQ top level routing settings

# Global route
#
# Diodes go in ahead of global route, and the shift mode joins the
# functional one for the repair on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_report.tcl

# Antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Detailed route
export DETAILED_ROUTE_END_ITERATION = 64

# Fill
# Decap cells break rule M1.b of the IHP deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final report and layout, with the partitions' own GDS merged in
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
export ADDITIONAL_GDS += $(CHANNEL_GDS)

# ECO on the routed database
#
# The routed top is extracted, repaired in both modes, and routed again only
# where cells were added, resized or moved. Setup is repaired to 0.2 ns
# inside its bounds, because sign-off extracts its slow corner with about
# 11% more resistance and capacitance than the flow. The hold margin is the
# flow's.
export TOP_ECO_SETUP_MARGIN = 0.2
