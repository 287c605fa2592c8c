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

# Layout ECO on the routed top of release 1.0, in a flow variant of its own
CLEAR_ECO := $(CLEAR)/eco
CLEAR_FINAL := $(addprefix $(CLEAR)/final/$(TOP).,def gds v spef)
CLEAR_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/$(TOP)/clear
CLEAR_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/$(TOP)/clear
CLEAR_FLOW = $(subst TOP_BUILD_DIR=$(TOP_BUILD),TOP_BUILD_DIR=$(TOP_ROOT)/$(CLEAR),\
  $(subst FLOW_VARIANT=base,FLOW_VARIANT=clear,$(TOP_FLOW))) TOP_STAGE=final
CLEAR_START := $(TOP_ECO_RESULTS)/6_1_fill.odb
CLEAR_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLEAR_LIBERTY := $(CLEAR_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(CLEAR_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(TOP_CHANNEL_VIEWS)/acq_channel_slow.lib

.PHONY: eco-clear clear-except

# The sign-off configuration's frozen except list must name exactly the cells
# that the edit list removes: make clear-except writes it, and eco-clear
# fails while the committed list differs
CLEAR_CONFIG := signoff/$(TOP)_clear.toml

eco-clear: $(CLEAR_FINAL)
	python3 scripts/frozen_except.py --edits $(CLEAR_ECO)/edits.txt --config $(CLEAR_CONFIG)

clear-except: $(CLEAR_ECO)/edits.txt
	python3 scripts/frozen_except.py --edits $< --config $(CLEAR_CONFIG) --write

# Edit list from the released and patched syntheses onto the routed netlist
$(CLEAR_ECO)/edits.sha: FORCE $(CLEAR_NETLIST)
	@scripts/stamp.sh $@ $(TOP_BUILD)/synth/$(TOP).v $(CLEAR_NETLIST) $(TOP_BUILD)/eco/$(TOP).v \
	  $(CLEAR_LIBERTY) scripts/eco_cones.py tests/scan/chains.py

$(CLEAR_ECO)/edits.txt: $(CLEAR_ECO)/edits.sha
	python3 scripts/eco_cones.py --old $(TOP_BUILD)/synth/$(TOP).v --new $(CLEAR_NETLIST) \
	  --routed $(TOP_BUILD)/eco/$(TOP).v $(addprefix --liberty ,$(CLEAR_LIBERTY)) --edits $@.new
	mv $@.new $@

# The stage reruns when the edit list, the released layout, the settings or
# the partition's views change
CLEAR_SETTINGS := $(call TOP_FLOW_FILES,clear_eco.tcl eco_steps.tcl eco_place.tcl clear_route.tcl clear_finish.tcl clear_timing.tcl \
  clear_splice.py clear_compare.py extract.tcl modes.tcl fastroute.tcl config.mk clock.mk route.mk \
  final_report.tcl stage_report.tcl) $(TOP_SDC) $(TOP_ROOT)/constraints/$(TOP)_shift.sdc
$(CLEAR_ECO)/inputs.sha: FORCE $(CLEAR_ECO)/edits.txt $(TOP_VIEW_STAMP)
	@STAMP_TEXT="$$(laypnr -version 2>&1 | head -1) threads=$(TOP_THREADS) $(CLEAR_ROUTE_ARGS) $(CLEAR_WIRING_CHECK)" \
	  scripts/stamp.sh $@ \
	  $(CLEAR_ECO)/edits.txt $(CLEAR_START) $(TOP_RESULTS)/5_route.sdc $(TOP_BUILD)/eco/$(TOP).def \
	  $(CLEAR_SETTINGS) $(TOP_VIEW_STAMP)

# Edits and placement on a copy of the released database, routing of the
# changed nets alone in a scratch session, the new wiring spliced into the
# patched DEF, fill and timing on it, then the flow's final report and GDS
CLEAR_WORK := $(TOP_ROOT)/$(CLEAR_ECO)/work

# laypnr's own options and check: its detailed_route repairs antennas by
# itself unless told not to, and check_wiring counts open wiring
CLEAR_ROUTE_ARGS := -skip_antennas -no_timing
CLEAR_WIRING_CHECK := check_wiring
CLEAR_RUN = $(CLEAR_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/quartz_acq/$(1).tcl RUN_LOG_NAME_STEM=6_$(1) \
  CLEAR_START=$(CLEAR_RESULTS)/6_0_start.odb CLEAR_EDITS=$(TOP_ROOT)/$(CLEAR_ECO)/edits.txt CLEAR_WORK=$(CLEAR_WORK) \
  CLEAR_ROUTE_ARGS="$(CLEAR_ROUTE_ARGS)" CLEAR_WIRING_CHECK="$(CLEAR_WIRING_CHECK)" \
  > $(CLEAR_WORK)/$(1).log 2>&1 || { tail -40 $(CLEAR_WORK)/$(1).log; exit 1; }
CLEAR_SUMMARY := $(CLEAR_ECO)/summary.rpt

$(CLEAR_FINAL) &: $(CLEAR_ECO)/inputs.sha
	@echo "eco: counter clear on $(TOP)"
	rm -rf $(CLEAR_RESULTS) $(CLEAR_LOGS) $(CLEAR_WORK) $(CLEAR)/final $(CLEAR_SUMMARY)
	mkdir -p $(CLEAR_RESULTS) $(CLEAR_WORK) $(CLEAR)/final
	cp $(CLEAR_START) $(CLEAR_RESULTS)/6_0_start.odb
	cp $(TOP_RESULTS)/5_route.sdc $(CLEAR_RESULTS)/5_route.sdc
	start=$$(date +%s); \
	$(call CLEAR_RUN,clear_eco); \
	grep -q "^clear: wrote" $(CLEAR_WORK)/clear_eco.log || { tail -40 $(CLEAR_WORK)/clear_eco.log; exit 1; }; \
	$(call CLEAR_RUN,clear_route); \
	grep -q "^clear_route: wrote" $(CLEAR_WORK)/clear_route.log || { tail -40 $(CLEAR_WORK)/clear_route.log; exit 1; }; \
	python3 flow/quartz_acq/clear_splice.py --patched $(CLEAR_WORK)/patched.def --routed $(CLEAR_WORK)/routed.def \
	  --nets $(CLEAR_WORK)/changed_nets.txt --out $(CLEAR_WORK)/spliced.def || exit 1; \
	$(call CLEAR_RUN,clear_finish); \
	grep -q "^clear: wrote" $(CLEAR_WORK)/clear_finish.log || { tail -40 $(CLEAR_WORK)/clear_finish.log; exit 1; }; \
	$(CLEAR_FLOW) do-6_final.sdc do-6_report do-gds > $(CLEAR_WORK)/flow.log 2>&1 \
	  || { tail -40 $(CLEAR_WORK)/flow.log; exit 1; }; \
	python3 flow/quartz_acq/clear_compare.py --start $(TOP_BUILD)/eco/$(TOP).def --final $(CLEAR_RESULTS)/6_final.def \
	  --nets $(CLEAR_WORK)/changed_nets.txt --removed $(CLEAR_WORK)/removed_nets.txt > $(CLEAR_WORK)/compare.txt \
	  || { cat $(CLEAR_WORK)/compare.txt; exit 1; }; \
	{ grep -v "^clear_compare" $(CLEAR_WORK)/compare.txt; \
	  sed -n 's/^clear: router violations \([0-9]*\), wiring faults \([0-9]*\), antenna violations \([0-9]*\)$$/router_violations \1\nwiring_faults \2\nantenna_violations \3/p' \
	    $(CLEAR_WORK)/clear_finish.log; \
	  grep -h "^clear: [0-9]* buffers added\|^clear: new cells moved by legalization" $(CLEAR_WORK)/clear_eco.log | sed 's/^clear: /note /'; \
	  awk '$$1 == "clear:" && ($$2 == "before" || $$2 == "after") { $$1 = ($$3 == "limits") ? "limits" : "timing"; \
	    if ($$3 == "limits") $$3 = ""; print }' $(CLEAR_WORK)/clear_eco.log $(CLEAR_WORK)/clear_finish.log | tr -s ' '; \
	  echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(CLEAR_SUMMARY)
	grep -q "^router_violations 0$$" $(CLEAR_SUMMARY) && grep -q "^cells_moved 0$$" $(CLEAR_SUMMARY)
	for kind in def gds v spef; do cp $(CLEAR_RESULTS)/6_final.$$kind $(CLEAR)/final/$(TOP).$$kind; done
	cat $(CLEAR_SUMMARY)
