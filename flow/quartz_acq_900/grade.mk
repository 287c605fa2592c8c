# Quartz-ACQ top level layout settings, 900 MSa/s grade

# Long wires
#
# Every net that runs from the west end more than 1 mm along the block, a
# crossing or a test port's wire, gets a sg13g2_buf_8 every 600 um on
# Metal3 to Metal5, ahead of the stock repair. The crossings to channel 3
# and the test ports' wires then fit one ch_clk period of 6.666 ns, as the
# plan derives. The pitch stays under the 700 um from which the global
# route's step sends a net to Metal4 and Metal5 alone.
export REPEATER_SPAN = 1000
export REPEATER_PITCH = 600

# Scan chains
#
# The 240 westmost flops of each beat assembler join channel N's chain, so
# that no chain is longer than 570 flops.
export SCAN_SHARED_FLOPS = 240

# Scan clock trunk
#
# A repeater every 0.6 mm, nine from the port to 4.8 mm, so that the trunk's
# delay to the far root fits 4.6 ns of insertion however the router threads
# it between the grid's via stacks.
export SCAN_CLK_REPEATERS = 250 600 1200 1800 2400 3000 3600 4200 4800

# The trunk's segments are routed ahead of the signal wires
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/trunk_lead.tcl

# Inverters of size 16 carry the trunk: one stage a repeater instead of a
# buffer's two, which took 0.19 of the 0.27 ns of each 600 um segment
export SCAN_CLK_REPEATER_CELL = sg13g2_inv_16

# Capacitance is repaired 35% inside its limits. Sign-off's slow corner
# extracts 12% more capacitance than the flow, and the flow's own final
# extraction read 63.2 fF on the wire from FIFO 0's B_DOUT[22] to its
# register, which sign-off read as 73.4 fF against the SRAM's 64 fF (run
# grade-8).
export CAP_MARGIN = 35
