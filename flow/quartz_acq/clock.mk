# Quartz-ACQ top level clock tree settings

# Trunks
#
# The script places the scan_clk and mem_clk repeaters, the ch_clkN entry
# buffers and the rst_n repeaters, gives the clock trunks the double rule and
# Metal4 and Metal5, and leaves the rest of each tree to the builder.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/trunks.tcl

# Tree
#
# The library's fanout limit of 8 binds clock pins too, so a leaf cluster
# holds at most 8 sinks, and one spans at most 60 um. IHP has no clock
# buffers: the tree takes the plain buffers from _2 up, with sg13g2_buf_16
# at the roots for the runs along the strip. The skew bound of 0.3 ns is
# half of the 0.6 ns budget, which leaves the rest to the partitions' own
# trees, and is also the sign-off's bound on
# registers behind one interface. Without it the builder would spend skew on
# data paths. The slew aim of 0.2 ns at the slow corner keeps the clock pins
# under 0.15 ns at the typical one. The builder's root nets get its wider
# spacing, the leaf nets none, because the strip is short of tracks; the
# trunks carry the double rule of trunks.tcl. No buffer distance is set: the
# trunks' repeaters are placed by script, and the builder buffers the rest of
# each long net itself.
export CTS_ARGS = -sink_clustering_size 8 \
                  -sink_clustering_max_diameter 60 \
                  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
                  -root_buf sg13g2_buf_16 \
                  -max_skew 0.3 \
                  -max_slew 0.2 \
                  -apply_ndr root_only

# Repair behind the tree
#
# The port budgets count from the tree's mean arrival, so the hook reads the
# constraints of both modes again once the tree stands, balances scan_clk and
# then repairs at both corners with the flow's hold margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/tree_repair.tcl
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/quartz_acq_func.sdc
export TOP_SHIFT_SDC_FILE = $(PROJECT_DIR)/constraints/quartz_acq_shift.sdc
