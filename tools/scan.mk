# Release 1.2 ECO: the top's chains 16 to 21 cut and joined again on the
# routed top of release 1.1, in a laypnr flow variant of its own

SCAN := build/scan
SCAN_ECO := $(SCAN)/eco
SCAN_PLAN := $(SCAN)/plan
SCAN_FINAL := $(addprefix $(SCAN)/final/$(TOP).,def gds v spef)
SCAN_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/$(TOP)/scan
SCAN_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/$(TOP)/scan
SCAN_SDC := $(TOP_ROOT)/constraints/$(TOP)_scan_func.sdc
SCAN_PARTITION_VIEWS := $(TOP_ROOT)/build/channel/handoff_views

# The stage times the top on the partition's hand-off views, as its
# sign-off does, and with the functional constraints that bound the hops
SCAN_FLOW = $(subst CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS),CHANNEL_VIEWS=$(SCAN_PARTITION_VIEWS),\
  $(subst TOP_BUILD_DIR=$(TOP_BUILD),TOP_BUILD_DIR=$(TOP_ROOT)/$(SCAN),\
  $(subst FLOW_VARIANT=base,FLOW_VARIANT=scan,$(TOP_FLOW)))) TOP_STAGE=final \
  SDC_FILE=$(SCAN_SDC) TOP_SDC_FILE=$(SCAN_SDC)

# Start: release 1.1's routed top after fill, and release 1.0's database,
# which still holds the dont_touch settings that DEF does not carry
SCAN_START ?= $(CLEAR_RESULTS)/6_1_fill.odb
SCAN_START_SDC ?= $(CLEAR_RESULTS)/5_route.sdc
SCAN_START_LAYOUT ?= $(CLEAR)/final/$(TOP)
SCAN_KEEP_SOURCE ?= $(TOP_ECO_RESULTS)/6_final.odb

.PHONY: scan-plan eco-scan

scan-plan: $(SCAN_PLAN)/edits.txt

# Chain plan and edit list from release 1.1's routed netlist and layout
$(SCAN_PLAN)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(SCAN_START_LAYOUT).v $(SCAN_START_LAYOUT).def scripts/scan_plan.py tests/scan/chains.py

$(SCAN_PLAN)/edits.txt: $(SCAN_PLAN)/inputs.sha
	@test -f $(SCAN_START_LAYOUT).def || { echo "scan plan: no release 1.1 layout at $(SCAN_START_LAYOUT).def"; exit 1; }
	python3 scripts/scan_plan.py --netlist $(SCAN_START_LAYOUT).v --def $(SCAN_START_LAYOUT).def \
	  --edits $@.new --report $(SCAN_PLAN)/plan.rpt
	mv $@.new $@

$(SCAN_PLAN)/kept_cells.txt: $(SCAN_KEEP_SOURCE)
	mkdir -p $(@D)
	KEEP_DB=$(SCAN_KEEP_SOURCE) KEEP_LIST=$@.new $(TOP_LAYPNR) flow/quartz_acq/list_kept_cells.tcl > $(@D)/kept_cells.log 2>&1 \
	  || { tail -20 $(@D)/kept_cells.log; exit 1; }
	grep "^kept cells:" $(@D)/kept_cells.log
	mv $@.new $@

# The stage reruns when the edit list, the start layout, the settings or the
# partition's hand-off views change
SCAN_SETTINGS := $(call TOP_FLOW_FILES,scan_eco.tcl eco_steps.tcl eco_place.tcl keep_cells.tcl scan_keep.tcl clear_route.tcl \
  clear_finish.tcl clear_timing.tcl clear_splice.py clear_compare.py extract.tcl modes.tcl fastroute.tcl config.mk \
  clock.mk route.mk final_report.tcl stage_report.tcl) $(SCAN_SDC) $(TOP_SDC) $(TOP_ROOT)/constraints/$(TOP)_shift.sdc
SCAN_PARTITION_VIEW_FILES := $(CHANNEL_HANDOFF_VIEWS)/$(PARTITION).lef \
  $(foreach corner,slow typ fast,$(CHANNEL_HANDOFF_VIEWS)/$(PARTITION)_$(corner).lib)
$(SCAN_ECO)/inputs.sha: FORCE $(SCAN_PLAN)/edits.txt $(SCAN_PLAN)/kept_cells.txt $(SCAN_PARTITION_VIEW_FILES)
	@STAMP_TEXT="$$(laypnr -version 2>&1 | head -1) threads=$(TOP_THREADS) $(CLEAR_ROUTE_ARGS) $(CLEAR_WIRING_CHECK)" \
	  scripts/stamp.sh $@ \
	  $(SCAN_PLAN)/edits.txt $(SCAN_PLAN)/kept_cells.txt $(SCAN_START) $(SCAN_START_SDC) \
	  $(SCAN_START_LAYOUT).def $(SCAN_SETTINGS) $(SCAN_PARTITION_VIEWS)/acq_channel.lef \
	  $(foreach corner,slow typ fast,$(SCAN_PARTITION_VIEWS)/acq_channel_$(corner).lib)

# Edits and placement on a copy of the start database, routing of the
# changed nets alone in a scratch session, the new wiring spliced into the
# patched DEF, fill and timing on it, the kept cells marked again, then the
# flow's final report and GDS
SCAN_WORK := $(TOP_ROOT)/$(SCAN_ECO)/work
SCAN_RUN = $(SCAN_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/quartz_acq/$(1).tcl RUN_LOG_NAME_STEM=6_$(1) \
  CLEAR_START=$(SCAN_RESULTS)/6_0_start.odb CLEAR_EDITS=$(TOP_ROOT)/$(SCAN_PLAN)/edits.txt CLEAR_WORK=$(SCAN_WORK) \
  SCAN_KEEP=$(TOP_ROOT)/$(SCAN_PLAN)/kept_cells.txt \
  CLEAR_ROUTE_ARGS="$(CLEAR_ROUTE_ARGS)" CLEAR_WIRING_CHECK="$(CLEAR_WIRING_CHECK)" \
  > $(SCAN_WORK)/$(1).log 2>&1 || { tail -40 $(SCAN_WORK)/$(1).log; exit 1; }
SCAN_SUMMARY := $(SCAN_ECO)/summary.rpt

eco-scan: $(SCAN_FINAL)

$(SCAN_FINAL) &: $(SCAN_ECO)/inputs.sha
	@echo "eco: scan chains on $(TOP)"
	rm -rf $(SCAN_RESULTS) $(SCAN_LOGS) $(SCAN_WORK) $(SCAN)/final $(SCAN_SUMMARY)
	mkdir -p $(SCAN_RESULTS) $(SCAN_WORK) $(SCAN)/final
	cp $(SCAN_START) $(SCAN_RESULTS)/6_0_start.odb
	cp $(SCAN_START_SDC) $(SCAN_RESULTS)/5_route.sdc
	start=$$(date +%s); \
	$(call SCAN_RUN,scan_eco); \
	grep -q "^scan: wrote" $(SCAN_WORK)/scan_eco.log || { tail -40 $(SCAN_WORK)/scan_eco.log; exit 1; }; \
	$(call SCAN_RUN,clear_route); \
	grep -q "^clear_route: wrote" $(SCAN_WORK)/clear_route.log || { tail -40 $(SCAN_WORK)/clear_route.log; exit 1; }; \
	python3 flow/quartz_acq/clear_splice.py --patched $(SCAN_WORK)/patched.def --routed $(SCAN_WORK)/routed.def \
	  --nets $(SCAN_WORK)/changed_nets.txt --out $(SCAN_WORK)/spliced.def || exit 1; \
	$(call SCAN_RUN,clear_finish); \
	grep -q "^clear: wrote" $(SCAN_WORK)/clear_finish.log || { tail -40 $(SCAN_WORK)/clear_finish.log; exit 1; }; \
	$(call SCAN_RUN,scan_keep); \
	grep -q "^scan: kept" $(SCAN_WORK)/scan_keep.log || { tail -40 $(SCAN_WORK)/scan_keep.log; exit 1; }; \
	$(SCAN_FLOW) do-6_final.sdc do-6_report do-gds > $(SCAN_WORK)/flow.log 2>&1 \
	  || { tail -40 $(SCAN_WORK)/flow.log; exit 1; }; \
	python3 flow/quartz_acq/clear_compare.py --start $(SCAN_START_LAYOUT).def --final $(SCAN_RESULTS)/6_final.def \
	  --nets $(SCAN_WORK)/changed_nets.txt --removed $(SCAN_WORK)/removed_nets.txt > $(SCAN_WORK)/compare.txt \
	  || { cat $(SCAN_WORK)/compare.txt; exit 1; }; \
	{ grep -v "^clear_compare" $(SCAN_WORK)/compare.txt; \
	  sed -n 's/^clear: router violations \([0-9]*\), wiring faults \([0-9]*\), antenna violations \([0-9]*\)$$/router_violations \1\nwiring_faults \2\nantenna_violations \3/p' \
	    $(SCAN_WORK)/clear_finish.log; \
	  grep -h "^scan: [0-9]* cells marked\|^scan: new cells moved by legalization\|^scan: kept" \
	    $(SCAN_WORK)/scan_eco.log $(SCAN_WORK)/scan_keep.log | sed 's/^scan: /note /'; \
	  awk '$$1 == "clear:" && ($$2 == "before" || $$2 == "after") { $$1 = ($$3 == "limits") ? "limits" : "timing"; \
	    if ($$3 == "limits") $$3 = ""; print }' $(SCAN_WORK)/scan_eco.log $(SCAN_WORK)/clear_finish.log | tr -s ' '; \
	  echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(SCAN_SUMMARY)
	grep -q "^router_violations 0$$" $(SCAN_SUMMARY) && grep -q "^cells_moved 0$$" $(SCAN_SUMMARY)
	for kind in def gds v spef; do cp $(SCAN_RESULTS)/6_final.$$kind $(SCAN)/final/$(TOP).$$kind; done
	cat $(SCAN_SUMMARY)

# The sign-off configuration's frozen except list must name exactly the cells
# that the edit list removes: make scan-except writes it, and eco-scan fails
# while the committed list differs
SCAN_CONFIG := signoff/$(TOP)_scan.toml

.PHONY: scan-except
eco-scan:
	python3 scripts/frozen_except.py --edits $(SCAN_PLAN)/edits.txt --config $(SCAN_CONFIG)

scan-except: $(SCAN_PLAN)/edits.txt
	python3 scripts/frozen_except.py --edits $< --config $(SCAN_CONFIG) --write
