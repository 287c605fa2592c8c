# Quartz-ACQ top level layout settings, 900 MSa/s grade

# Long wires
#
# Every net that runs more than 1 mm along the block gets a sg13g2_buf_8
# every 600 um on Metal4 and Metal5, ahead of the stock repair. The crossings
# to channel 3 and the test ports' wires then fit one ch_clk period of
# 6.666 ns, as the plan derives.
export REPEATER_SPAN = 1000
export REPEATER_PITCH = 600

# Scan chains
#
# The 240 westmost flops of each beat assembler join channel N's chain, so
# that no chain is longer than 570 flops.
export SCAN_SHARED_FLOPS = 240

# Scan clock trunk
#
# A repeater every 0.6 mm, ten from the port to 5.4 mm, so that the trunk's
# delay to the far root fits 4.6 ns of insertion however the router threads
# it between the grid's via stacks.
export SCAN_CLK_REPEATERS = 250 600 1200 1800 2400 3000 3600 4200 4800 5400
