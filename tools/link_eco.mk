# Release 1.4.1 ECO: the link-up register mended on release 1.4's routed top

LINK := build/link
LINK_NETLIST := $(LINK)/synth/$(TOP).v
LINK_THREADS := 4

.PHONY: synth-link

synth-link: $(LINK_NETLIST)

# Synthesis of the patched RTL with the grade's settings, constraints and
# partition views, as the grade's copy synthesizes its top
LINK_SDC := constraints/$(TOP)_900_func.sdc
LINK_CHANNEL_LEF := $(GRADE)/build/channel/views/$(PARTITION).lef
LINK_CHANNEL_LIB := $(GRADE)/build/channel/views/$(PARTITION)_slow.lib

$(LINK)/synth/inputs.sha: FORCE $(LINK_BENCH_APPLIED)
	@STAMP_TEXT="$$(gatesyn --version) threads=$(LINK_THREADS)" \
	  scripts/stamp.sh $@ $(sort $(wildcard $(LINK_BENCH_COPY)/rtl/*.sv)) $(LINK_SDC) tools/synth_top.tcl \
	  $(LINK_CHANNEL_LEF) $(LINK_CHANNEL_LIB)

$(LINK_NETLIST): $(LINK)/synth/inputs.sha
	@echo "synthesis: $(TOP) from the patched RTL in $(LINK_BENCH_COPY)/rtl"
	@test -f $(LINK_CHANNEL_LIB) || { echo "synthesis: no routed grade partition views in $(dir $(LINK_CHANNEL_LIB))"; exit 1; }
	rm -rf $(LINK)/synth/stages $@
	{ SYNTH_RTL_DIR=$(LINK_BENCH_COPY)/rtl gatesyn tools/synth_top.tcl $(LINK)/synth $(LINK_SDC) $(LINK_THREADS) \
	  $(LINK_CHANNEL_LEF) $(LINK_CHANNEL_LIB) > $(LINK)/synth/synth.log 2>&1; } \
	  || { tail -40 $(LINK)/synth/synth.log; exit 1; }
	grep "^synth_top: reading RTL from $(LINK_BENCH_COPY)/rtl$$" $(LINK)/synth/synth.log
	cat $(LINK)/synth/results.rpt

# Layout ECO on the grade's routed top, the database under release 1.4's
# decap cells, in a flow variant of its own in the grade's copy. The copy's
# settings and hooks run the flow, and the ECO's scripts are the project's.
LINK_ECO := $(LINK)/eco
LINK_FINAL := $(addprefix $(LINK)/final/$(TOP).,def gds v spef)
LINK_GRADE_ROOT := $(TOP_ROOT)/$(GRADE)
LINK_RESULTS := $(LINK_GRADE_ROOT)/build/top/flow/results/ihp-sg13g2/$(TOP)/link
LINK_LOGS := $(LINK_GRADE_ROOT)/build/top/flow/logs/ihp-sg13g2/$(TOP)/link
LINK_FLOW = $(subst TOP_BUILD_DIR=$(LINK_GRADE_ROOT)/build/top,TOP_BUILD_DIR=$(TOP_ROOT)/$(LINK),\
  $(subst NUM_CORES=$(TOP_THREADS),NUM_CORES=$(LINK_THREADS),$(subst FLOW_VARIANT=base,FLOW_VARIANT=link,\
  $(subst $(TOP_ROOT)/,$(LINK_GRADE_ROOT)/,$(TOP_FLOW))))) TOP_STAGE=final
LINK_START := $(LINK_GRADE_ROOT)/build/top/flow/results/ihp-sg13g2/$(TOP)/eco/6_1_fill.odb
LINK_START_SDC := $(LINK_GRADE_ROOT)/build/top/flow/results/ihp-sg13g2/$(TOP)/base/5_route.sdc
LINK_START_DEF := $(GRADE)/build/top/eco/$(TOP).def
LINK_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LINK_LAYPNR := laypnr -no_init -no_splash -threads $(LINK_THREADS) -exit
LINK_CONFIG := signoff/$(TOP)_link.toml

.PHONY: eco-link link-layout-test

# The sign-off configuration's frozen except list must name exactly the
# cells that the edit list removes, none for a list of rewires alone
eco-link: $(LINK_FINAL)
	python3 scripts/frozen_except.py --edits $(LINK_ECO)/edits.txt --config $(LINK_CONFIG)

# Edit list by query on the start database, once the patched synthesis is
# seen to reset each second link-up flop from channel control's domain
$(LINK_ECO)/edits.sha: FORCE $(LINK_NETLIST)
	@STAMP_TEXT="$$(laypnr -version 2>&1 | head -1)" scripts/stamp.sh $@ $(LINK_NETLIST) $(LINK_START) $(LINK_LIBERTY) \
	  flow/quartz_acq_link/link_synthesis.py flow/quartz_acq_link/link_edits.tcl

$(LINK_ECO)/edits.txt: $(LINK_ECO)/edits.sha
	@test -f $(LINK_START) || { echo "eco: no routed grade top at $(LINK_START), make grade-top first"; exit 1; }
	python3 flow/quartz_acq_link/link_synthesis.py $(LINK_NETLIST) | tee $(LINK_ECO)/synthesis.log
	LINK_DB=$(LINK_START) LINK_LIBERTY=$(LINK_LIBERTY) LINK_EDITS_OUT=$@.new LINK_EDITS=$@.new \
	  $(LINK_LAYPNR) flow/quartz_acq_link/link_edits.tcl > $(LINK_ECO)/edits.log 2>&1 \
	  || { grep -v "^\[INFO" $(LINK_ECO)/edits.log | tail -20; exit 1; }
	grep "^link edits: " $(LINK_ECO)/edits.log
	grep -q "^link edits: PASS" $(LINK_ECO)/edits.log
	mv $@.new $@

# The stage reruns when the edit list, the start layout, the scripts, the
# grade's settings or the partition's views change
LINK_SETTINGS := $(call TOP_FLOW_FILES,clear_eco.tcl eco_steps.tcl eco_place.tcl clear_route.tcl clear_finish.tcl \
  clear_timing.tcl clear_splice.py clear_compare.py extract.tcl modes.tcl fastroute.tcl) \
  $(addprefix flow/quartz_acq_link/,link_check.tcl link_wires.tcl link_summary.py) \
  $(addprefix $(LINK_GRADE_ROOT)/flow/quartz_acq/,config.mk clock.mk route.mk grade.mk final_report.tcl stage_report.tcl) \
  $(addprefix $(LINK_GRADE_ROOT)/constraints/$(TOP)_,func.sdc shift.sdc) \
  $(LINK_GRADE_ROOT)/build/channel/views/$(PARTITION).lef \
  $(foreach corner,slow typ fast,$(LINK_GRADE_ROOT)/build/channel/views/$(PARTITION)_$(corner).lib) \
  $(LINK_GRADE_ROOT)/build/channel/final/$(PARTITION).gds
$(LINK_ECO)/inputs.sha: FORCE $(LINK_ECO)/edits.txt
	@STAMP_TEXT="$$(laypnr -version 2>&1 | head -1) threads=$(LINK_THREADS) $(CLEAR_ROUTE_ARGS) $(CLEAR_WIRING_CHECK)" \
	  scripts/stamp.sh $@ $(LINK_ECO)/edits.txt $(LINK_START) $(LINK_START_SDC) $(LINK_START_DEF) $(LINK_SETTINGS)

# Edits on a copy of the start database, the moved pins timed on its wires,
# routing of the changed nets alone in a scratch session, the new wiring
# spliced into the patched DEF, fill and timing on it, the moved pins timed
# again, the changed nets' loads and any of their shapes over a partition,
# then the flow's final report and GDS. The release 1.1 scripts run with
# their messages labelled link.
LINK_WORK := $(TOP_ROOT)/$(LINK_ECO)/work
LINK_LOG = $(LINK_WORK)/$(notdir $(1))$(if $(2),_$(2)).log
LINK_RUN = $(LINK_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=6_$(notdir $(1))$(if $(2),_$(2)) \
  CLEAR_START=$(LINK_RESULTS)/6_0_start.odb CLEAR_EDITS=$(TOP_ROOT)/$(LINK_ECO)/edits.txt CLEAR_WORK=$(LINK_WORK) \
  CLEAR_LABEL=link CLEAR_ROUTE_ARGS="$(CLEAR_ROUTE_ARGS)" CLEAR_WIRING_CHECK="$(CLEAR_WIRING_CHECK)" LINK_STAGE=$(2) \
  > $(call LINK_LOG,$(1),$(2)) 2>&1 || { tail -40 $(call LINK_LOG,$(1),$(2)); exit 1; }; \
  grep -q "$(3)" $(call LINK_LOG,$(1),$(2)) || { tail -40 $(call LINK_LOG,$(1),$(2)); exit 1; }
LINK_SUMMARY := $(LINK_ECO)/summary.rpt

$(LINK_FINAL) &: $(LINK_ECO)/inputs.sha
	@echo "eco: link-up register on $(TOP)"
	rm -rf $(LINK_RESULTS) $(LINK_LOGS) $(LINK_WORK) $(LINK)/final $(LINK_SUMMARY)
	mkdir -p $(LINK_RESULTS) $(LINK_WORK) $(LINK)/final
	cp $(LINK_START) $(LINK_RESULTS)/6_0_start.odb
	cp $(LINK_START_SDC) $(LINK_RESULTS)/5_route.sdc
	start=$$(date +%s); \
	$(call LINK_RUN,quartz_acq/clear_eco,,^link: wrote); \
	$(call LINK_RUN,quartz_acq_link/link_check,before,^link check: before done); \
	$(call LINK_RUN,quartz_acq/clear_route,,^clear_route: wrote); \
	python3 flow/quartz_acq/clear_splice.py --patched $(LINK_WORK)/patched.def --routed $(LINK_WORK)/routed.def \
	  --nets $(LINK_WORK)/changed_nets.txt --out $(LINK_WORK)/spliced.def || exit 1; \
	$(call LINK_RUN,quartz_acq/clear_finish,,^link: wrote); \
	$(call LINK_RUN,quartz_acq_link/link_check,after,^link check: after done); \
	LINK_DB=$(LINK_RESULTS)/6_1_fill.odb LINK_NETS=$(LINK_WORK)/changed_nets.txt \
	  $(LINK_LAYPNR) flow/quartz_acq_link/link_wires.tcl > $(LINK_WORK)/link_wires.log 2>&1 \
	  || { tail -20 $(LINK_WORK)/link_wires.log; exit 1; }; \
	$(LINK_FLOW) do-6_final.sdc do-6_report do-gds > $(LINK_WORK)/flow.log 2>&1 \
	  || { tail -40 $(LINK_WORK)/flow.log; exit 1; }; \
	python3 flow/quartz_acq/clear_compare.py --start $(LINK_START_DEF) --final $(LINK_RESULTS)/6_final.def \
	  --nets $(LINK_WORK)/changed_nets.txt --removed $(LINK_WORK)/removed_nets.txt > $(LINK_WORK)/compare.txt \
	  || { cat $(LINK_WORK)/compare.txt; exit 1; }; \
	{ grep -v "^clear_compare" $(LINK_WORK)/compare.txt; \
	  sed -n 's/^link: router violations \([0-9]*\), wiring faults \([0-9]*\), antenna violations \([0-9]*\)$$/router_violations \1\nwiring_faults \2\nantenna_violations \3/p' \
	    $(LINK_WORK)/clear_finish.log; \
	  grep -h "^link: [0-9]* cells added\|^link: no new cells\|^link: [0-9]* start cells kept" \
	    $(LINK_WORK)/clear_eco.log $(LINK_WORK)/clear_finish.log | sed 's/^link: /note /'; \
	  awk '$$1 == "link:" && ($$2 == "before" || $$2 == "after") { $$1 = ($$3 == "limits") ? "limits" : "timing"; \
	    if ($$3 == "limits") $$3 = ""; print }' $(LINK_WORK)/clear_eco.log $(LINK_WORK)/clear_finish.log | tr -s ' '; \
	  grep -h "^link: pin \|^link: net \|^link: changed nets " $(LINK_WORK)/link_check_before.log \
	    $(LINK_WORK)/link_check_after.log $(LINK_WORK)/link_wires.log | sed 's/^link: //' | tr -s ' '; \
	  echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(LINK_SUMMARY)
	python3 flow/quartz_acq_link/link_summary.py $(LINK_SUMMARY) --edits $(LINK_ECO)/edits.txt \
	  --fanout-limit $$(sed -n 's/^link edits: fanout limit \([0-9]*\),.*/\1/p' $(LINK_ECO)/edits.log)
	for kind in def gds v spef; do cp $(LINK_RESULTS)/6_final.$$kind $(LINK)/final/$(TOP).$$kind; done
	cat $(LINK_SUMMARY)

# The ECO's own checks of the synthesis, edit list, summary, changed wires,
# splice and held wires, each on a bad case from tests/cases or made from
# the ECO's outputs
link-layout-test: $(LINK_FINAL)
	LINK_LAYPNR="$(LINK_LAYPNR)" LINK_START=$(LINK_START) LINK_FILLED=$(LINK_RESULTS)/6_1_fill.odb \
	  LINK_LIBERTY=$(LINK_LIBERTY) LINK_START_DEF=$(LINK_START_DEF) \
	  flow/quartz_acq_link/eco_fails.sh $(LINK) $(LINK)/test_layout
