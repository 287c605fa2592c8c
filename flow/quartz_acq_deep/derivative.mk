# Quartz-ACQ top level layout settings, deep-FIFO derivative

# FIFO SRAMs of 1,024 words
SRAM_NAME = RM_IHPSG13_2P_1024x32_c2_bm_bist
export TOP_FIFO_MACRO = $(SRAM_NAME)

# Outline
# The strip holds the grade's 42 rows under each FIFO and the 1024x32's
# 385.37 um: partition top 608.58 um, FIFO from 767.34 to 1152.71 um, and
# two rows above it up to the core's edge at 1160.46 um.
export DIE_AREA = 0 0 6540 1166.32
export CORE_AREA = 4.8 3.78 6535.2 1160.46

# West pins at the grade's places, centred on the grade's height, so that
# the bus, clocks, reset and test ports meet the chip where they did
export TOP_WEST_PIN_HEIGHT = 916.84

# Supply feed
# The chip reaches the supplies only at the west and east edges, so the
# TopMetal2 straps carry the block's current along up to half its length.
# They are three times the grade's width, and the supply pins are their
# ends on those two edges.
export TOP_STRAP_WIDTH = 12
export TOP_SUPPLY_PIN_LENGTH = 10
export POST_PDN_TCL = $(TOP_FLOW_DIR)/edge_pins.tcl

# Scan chains
#
# The wider pointers add 22 flops a channel, 10 of them in the assembler on
# mem_clk. With 240 of each assembler's flops in channel N's chain, as in
# the grade, the mem_clk chain held 571 flops; 246 leave it 547 and each
# channel's chain 542.
export SCAN_SHARED_FLOPS = 246
