# acq_channel clock tree settings

# Clock tree
#
# The tree drives 1,121 scan flops, nine clock gates and the three SRAMs from
# the clk pin in the middle of the north edge. The library gives every pin a
# fanout limit of 8, clock pins included, so a leaf cluster holds at most 8
# sinks. A cluster spans at most 60 um, which holds eight scan flops (18 um
# wide) in three rows.
# IHP has no clock buffers, so the tree uses the plain buffers from _2 up,
# with sg13g2_buf_16 at the root for the up to 1,500 um run to the far corner.
#
# The skew bound is 0.15 ns, 2% of the period, which is how far sign-off lets
# the registers on port paths stray from the mean arrival. The rest of the
# 0.6 ns budget is left to the top's branches of ch_clk. Without a bound the
# builder would spend skew on data paths. The slew aim of 0.2 ns at the slow
# corner keeps the clock pins under the 0.15 ns limit at the typical one.
#
# The root nets, from the clk pin to the first buffers, get the builder's
# non-default rule of wider spacing, which keeps the long trunk clear of
# coupling. The leaf nets stay on the default rule, because they are many and
# short.
export CTS_ARGS = -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 \
                  -max_skew 0.15 \
                  -max_slew 0.2 \
                  -apply_ndr root_only \
                  -repair_clock_nets

# Repair behind the tree
#
# The port budgets count from the tree's mean arrival, so the hook reads the
# constraints again once the tree stands and repairs after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CHANNEL_FLOW_DIR)/tree_repair.tcl

# Hold into the SRAMs is checked against their -55 C model, faster than the
# cells' -40 C corner, and a margin of 0.1 ns covers the difference and the
# routed wires. Setup keeps 0.05 ns for the step from estimated to routed
# wires.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
