# Release 1.1 ECO: the patched RTL synthesized as release 1.0 synthesizes
# its top, the scripted change on the released routed top, and its sign-off

CLEAR := build/clear
CLEAR_NETLIST := $(CLEAR)/synth/$(TOP).v

.PHONY: synth-clear

synth-clear: $(CLEAR_NETLIST)

# Synthesis of the patched RTL with the settings, constraints and partition
# views of release 1.0's top
$(CLEAR)/synth/inputs.sha: FORCE $(ECO_APPLIED) $(TOP_VIEW_STAMP)
	@STAMP_TEXT="$$(gatesyn --version) threads=$(TOP_THREADS)" \
	  scripts/stamp.sh $@ $(sort $(wildcard $(ECO_COPY)/rtl/*.sv)) $(TOP_SDC) tools/synth_top.tcl $(TOP_VIEW_STAMP)

$(CLEAR_NETLIST): $(CLEAR)/synth/inputs.sha
	@echo "synthesis: $(TOP) from the patched RTL in $(ECO_COPY)/rtl"
	rm -rf $(CLEAR)/synth/stages $@
	{ SYNTH_RTL_DIR=$(ECO_COPY)/rtl gatesyn tools/synth_top.tcl $(CLEAR)/synth $(TOP_SDC) $(TOP_THREADS) \
	  $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_LIB) > $(CLEAR)/synth/synth.log 2>&1; } \
	  || { tail -40 $(CLEAR)/synth/synth.log; exit 1; }
	grep "^synth_top: reading RTL from $(ECO_COPY)/rtl$$" $(CLEAR)/synth/synth.log
	cat $(CLEAR)/synth/results.rpt
