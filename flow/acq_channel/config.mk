# acq_channel layout settings

CHANNEL_FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CHANNEL_FLOW_DIR)/../..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HISTORY_SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
COEFFICIENT_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist

# Design
export DESIGN_NAME = acq_channel
export DESIGN_NICKNAME = acq_channel
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/acq_channel_func.sdc
export CHANNEL_SDC = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(HISTORY_SRAM).lef \
                         $(SRAM_DIR)/lef/$(COEFFICIENT_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/$(COEFFICIENT_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/$(COEFFICIENT_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(HISTORY_SRAM)_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/$(COEFFICIENT_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(HISTORY_SRAM).gds \
                        $(SRAM_DIR)/gds/$(COEFFICIENT_SRAM).gds

# Corners
# Setup is closed at the slow corner and hold at both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The core is 3,167 sites by 152 rows (1,520.16 x 574.56 um), fixed at RTL
# freeze so that the scan netlist and the SRAMs fill 52% of it. The margin
# is 10 sites and one row.
export DIE_AREA = 0 0 1529.76 582.12
export CORE_AREA = 4.8 3.78 1524.96 578.34
export MAKE_TRACKS = $(CHANNEL_FLOW_DIR)/tracks.tcl
export POST_FLOORPLAN_TCL = $(CHANNEL_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CHANNEL_FLOW_DIR)/macro_place.tcl
export PDN_TCL = $(CHANNEL_FLOW_DIR)/pdn.tcl

# Layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FASTROUTE_TCL = $(CHANNEL_FLOW_DIR)/route_layers.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(CHANNEL_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2 Metal4
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CHANNEL_FLOW_DIR)/scan_stitch.tcl
export SKIP_REPORT_METRICS = 1

# Placement resize
# The placed design is checked and written after repair_design, so that the
# placed timing already has the long wires buffered. Wires over 700 um get
# repeaters first. Lengths from 500 to 800 um met the placed timing at the
# slow corner, and 300 um missed it by 0.2 ns with 500 small buffers. At 500
# and 600 um the global route left one Metal2 edge in the north pin gap a
# track over its adjusted capacity, which that gap is close to in every run.
export PRE_RESIZE_TCL = $(CHANNEL_FLOW_DIR)/long_wires.tcl
export LONG_WIRE_LENGTH = 700
export POST_RESIZE_TCL = $(CHANNEL_FLOW_DIR)/placed.tcl

# Later stages
include $(CHANNEL_FLOW_DIR)/clock.mk
include $(CHANNEL_FLOW_DIR)/route.mk

# Settings of a faster grade, which only the grade's layout copy holds
-include $(CHANNEL_FLOW_DIR)/grade.mk
