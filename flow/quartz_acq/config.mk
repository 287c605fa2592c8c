# Quartz-ACQ top level layout settings

export DESIGN_NAME = quartz_acq
export DESIGN_NICKNAME = quartz_acq
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW_DIR := $(PROJECT_DIR)/flow/quartz_acq
TOP_BUILD_DIR ?= $(PROJECT_DIR)/build/top

# Constraints
export SDC_FILE = $(PROJECT_DIR)/constraints/quartz_acq_func.sdc

# FIFO SRAMs
SRAM_NAME = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Partition views from its own layout, else the planning abstract
CHANNEL_VIEWS ?= $(PROJECT_DIR)/build/channel/views
ifneq ($(wildcard $(CHANNEL_VIEWS)/acq_channel.lef),)
  CHANNEL_LEF = $(CHANNEL_VIEWS)/acq_channel.lef
  CHANNEL_SLOW_LIB = $(wildcard $(CHANNEL_VIEWS)/acq_channel_slow.lib)
  CHANNEL_TYP_LIB = $(wildcard $(CHANNEL_VIEWS)/acq_channel_typ.lib)
  CHANNEL_FAST_LIB = $(wildcard $(CHANNEL_VIEWS)/acq_channel_fast.lib)
  CHANNEL_GDS = $(wildcard $(PROJECT_DIR)/build/channel/final/acq_channel.gds)
else
  CHANNEL_LEF = $(TOP_BUILD_DIR)/abstract/acq_channel.lef
endif

export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef $(CHANNEL_LEF)
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib $(CHANNEL_SLOW_LIB)
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib $(CHANNEL_TYP_LIB)
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib $(CHANNEL_FAST_LIB)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# Timing corners for repair
# Hold into the FIFOs is checked against their -55 C model, faster than the
# cells' -40 C corner, and a margin of 0.1 ns covers the difference.
export CORNERS = slow fast
export HOLD_SLACK_MARGIN = 0.1

# Outline
# The height follows from the 42 rows under each FIFO that the floorplan
# script derives: partition top 608.58 um, 158.76 um of rows, the FIFO's
# 136.97 um and 6.67 um of rows above it.
export DIE_AREA = 0 0 6540 916.84
export CORE_AREA = 4.8 3.78 6535.2 910.98

# Floorplan geometry for the hooks, in um
# The partitions stand six rows above the south edge, so that the ADC ports'
# input buffers sit right below the partition pins that they drive.
export TOP_WEST_END = 250
export TOP_CHANNEL = 40
export TOP_PARTITION_Y = 26.46
export TOP_FIFO_ROWS = 42

# Scan swap ahead of the grid
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/scan_swap.tcl

# Macros, pins and fences
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# Signal layers, with power on TopMetal2 above them
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MAKE_TRACKS = $(TOP_FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# Placement
# Placement is not timing driven: in that mode the placer spread buffers
# along the strip, which nearly doubled the wire across it.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/global_placed.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/repair_shift.tcl
export SKIP_REPORT_METRICS = 1

# Electrical repair
# Wires over 700 um get repeaters ahead of the stock repair, as in the
# partition. Slew and capacitance are repaired 20% inside their limits,
# because sign-off extracts the slow corner with about 11% more resistance
# and capacitance than the flow, and the extracted edges of the first routed
# top broke the slew limit by up to 1.5 ns on long nets.
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/long_wires.tcl
export LONG_WIRE_LENGTH = 700
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Timing repair
# The repairs keep the repeaters of the long wires. With buffer removal on,
# the repair after the tree took them out of the bus crossings to channel 3
# and rebuffered each 5.5 mm net with four inverters of size 2, which met
# the flow's nominal wires but missed sign-off's by 1.42 ns. Setup is
# repaired 0.3 ns inside its bound for the 12% more capacitance of
# sign-off's slow corner.
export SKIP_BUFFER_REMOVAL = 1
export SETUP_SLACK_MARGIN = 0.3

# Later stages
include $(TOP_FLOW_DIR)/clock.mk
include $(TOP_FLOW_DIR)/route.mk

# Settings of a faster grade, which only the grade's layout copy holds,
# and of a derivative, which only the derivative's copy holds
-include $(TOP_FLOW_DIR)/grade.mk
-include $(TOP_FLOW_DIR)/derivative.mk
