# Layout settings of the scan ECO's small case

# placed.def holds one chain of four scan flops, the last clocked behind 12
# delay cells, a buffer on the hop into f2, the dont_touch buffer keep_buf
# and idle_buf, whose output drives nothing. start.tcl routes and fills it.

export DESIGN_NAME = eco_case
export DESIGN_NICKNAME = eco_case
export PLATFORM = ihp-sg13g2

CASE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Constraints
export SDC_FILE = $(CASE_DIR)/func.sdc
export TOP_SDC_FILE = $(CASE_DIR)/func.sdc
export TOP_SHIFT_SDC_FILE = $(CASE_DIR)/shift.sdc

# Timing corners, signal layers, routing and fill as on the top
export CORNERS = slow fast
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export DETAILED_ROUTE_END_ITERATION = 64
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
