# acq_channel routing settings

# Global route
#
# The layer adjustments of route_layers.tcl stay in the database from the
# floorplan on. Repair on the global routes keeps the margins of the tree
# step.
export PRE_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW_DIR)/port_diodes.tcl
export POST_GLOBAL_ROUTE_TCL = $(CHANNEL_FLOW_DIR)/global_report.tcl

# Antennas
# Repair with diodes after global route and again after detailed route, up
# to five rounds each.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells break rule M1.b of the IHP deck, so the rows get plain fill.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Final report
export POST_FINAL_REPORT_TCL = $(CHANNEL_FLOW_DIR)/final_report.tcl
