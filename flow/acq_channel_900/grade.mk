# acq_channel layout settings, 900 MSa/s grade

# Pins
#
# The pins stand where the released partition has them, read from its
# placed DEF, and the flow's pin placer is left out.
export RELEASED_CHANNEL_DEF
export FOOTPRINT_TCL = $(CHANNEL_FLOW_DIR)/released_pins.tcl
