# Top level build: synthesis with gatesyn, floorplan and placement with laypnr

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(TOP_ROOT)/build/top
TOP_THREADS := 8
TOP_SDC := $(TOP_ROOT)/constraints/quartz_acq_func.sdc
TOP_CONFIG := $(TOP_ROOT)/flow/quartz_acq/config.mk
TOP_RTL := $(wildcard $(TOP_ROOT)/rtl/*.sv)

# Partition views from its own layout, else the planning abstract
TOP_CHANNEL_VIEWS := $(TOP_ROOT)/build/channel/views
TOP_ABSTRACT := $(TOP_BUILD)/abstract/acq_channel.lef
ifneq ($(wildcard $(TOP_CHANNEL_VIEWS)/acq_channel.lef),)
  TOP_CHANNEL_LEF := $(TOP_CHANNEL_VIEWS)/acq_channel.lef
  TOP_CHANNEL_LIB := $(wildcard $(TOP_CHANNEL_VIEWS)/acq_channel_slow.lib)
else
  TOP_CHANNEL_LEF := $(TOP_ABSTRACT)
  TOP_CHANNEL_LIB :=
endif

# Layout flow on laypnr
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/quartz_acq/base
TOP_FLOW := $(MAKE) --no-print-directory -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(TOP_THREADS) \
  CHANNEL_VIEWS=$(TOP_CHANNEL_VIEWS) TOP_BUILD_DIR=$(TOP_BUILD) \
  PRE_FLOORPLAN_TCL=$(TOP_ROOT)/tools/top_floorplan.tcl TOP_NET_LAYERS=$(TOP_ROOT)/tools/net_layers.tcl \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LAYPNR := laypnr -no_init -threads $(TOP_THREADS) -exit

.PHONY: synth-top floorplan-top place-top cts-top global-top route-top eco-top views-top signoff-top clean-top

# Content of the partition's views and GDS, so that the top's stages rerun
# when the partition's routed views replace the placed ones, and not on dates
TOP_VIEW_STAMP := $(TOP_BUILD)/views.sha
$(TOP_VIEW_STAMP): FORCE $(TOP_CHANNEL_LEF)
	@cd $(TOP_ROOT) && scripts/stamp.sh $@ $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_LIB) \
	  $(wildcard $(TOP_CHANNEL_VIEWS)/acq_channel_typ.lib $(TOP_CHANNEL_VIEWS)/acq_channel_fast.lib) \
	  $(wildcard $(TOP_ROOT)/build/channel/final/acq_channel.gds)

$(TOP_ABSTRACT): $(TOP_ROOT)/flow/quartz_acq/channel_abstract.tcl $(TOP_ROOT)/rtl/acq_channel.sv
	mkdir -p $(dir $@)
	tclsh $< $(TOP_ROOT)/rtl/acq_channel.sv $@

# Synthesis with the partitions as black boxes
synth-top: $(TOP_BUILD)/synth/quartz_acq.v

$(TOP_BUILD)/synth/quartz_acq.v: $(TOP_RTL) $(TOP_SDC) $(TOP_ROOT)/tools/synth_top.tcl $(TOP_VIEW_STAMP)
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	cd $(TOP_ROOT) && { gatesyn tools/synth_top.tcl $(TOP_BUILD)/synth $(TOP_SDC) $(TOP_THREADS) \
	  $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_LIB) 2>&1; echo $$? > $(TOP_BUILD)/synth/status; } \
	  | tee $(TOP_BUILD)/synth/synth.log; exit $$(cat $(TOP_BUILD)/synth/status)

# Floorplan, macros, pins, fences and power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth/quartz_acq.v $(TOP_SDC)
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

# Settings files of each stage
TOP_FLOW_FILES = $(addprefix $(TOP_ROOT)/flow/quartz_acq/,$(1))
TOP_FLOORPLAN_SETTINGS := $(call TOP_FLOW_FILES,config.mk macro_place.tcl pdn.tcl tracks.tcl fastroute.tcl \
                          scan_swap.tcl) $(TOP_ROOT)/tools/top_floorplan.tcl \
                          $(wildcard $(call TOP_FLOW_FILES,grade.mk derivative.mk edge_pins.tcl))
TOP_PLACE_SETTINGS := $(call TOP_FLOW_FILES,long_wires.tcl edge_buffers.tcl scan_stitch.tcl global_placed.tcl repair_shift.tcl \
                      placed_timing.tcl picture.tcl)
TOP_CTS_SETTINGS := $(call TOP_FLOW_FILES,clock.mk trunks.tcl modes.tcl clock_roots.tcl scan_clock_balance.tcl tree_repair.tcl \
                    stage_report.tcl) $(TOP_ROOT)/constraints/quartz_acq_shift.sdc \
                    $(wildcard $(call TOP_FLOW_FILES,trunk_lead.tcl))
TOP_GLOBAL_SETTINGS := $(call TOP_FLOW_FILES,route.mk global_prepare.tcl partition_diodes.tcl global_report.tcl)
TOP_FINAL_SETTINGS := $(call TOP_FLOW_FILES,final_report.tcl)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_VIEW_STAMP) $(TOP_FLOORPLAN_SETTINGS)
	$(TOP_FLOW) clean_floorplan floorplan

# Placement and its timing repair, then the placed DEF, timing at the slow
# corner and a picture
place-top: $(TOP_BUILD)/place/quartz_acq.def

$(TOP_BUILD)/place/quartz_acq.def: $(TOP_RESULTS)/2_floorplan.odb $(TOP_ROOT)/constraints/quartz_acq_shift.sdc \
  $(TOP_PLACE_SETTINGS)
	$(TOP_FLOW) clean_place place place_repair_timing
	mkdir -p $(TOP_BUILD)/place
	for mode in func shift; do \
	  cd $(TOP_ROOT) && { TOP_RESULTS=$(TOP_RESULTS) TOP_PLACE=$(TOP_BUILD)/place TOP_MODE=$$mode \
	    TOP_CHANNEL_LIB="$(TOP_CHANNEL_LIB)" $(TOP_LAYPNR) flow/quartz_acq/placed_timing.tcl 2>&1; \
	    echo $$? > $(TOP_BUILD)/place/status; } | tee $(TOP_BUILD)/place/timing_$$mode.log; \
	  test $$(cat $(TOP_BUILD)/place/status) -eq 0 || exit 1; \
	done
	cd $(TOP_ROOT) && QT_QPA_PLATFORM=offscreen TOP_PLACE=$(TOP_BUILD)/place \
	  TOP_CHANNEL_LEF=$(TOP_CHANNEL_LEF) openroad -no_init -exit flow/quartz_acq/picture.tcl

# Clock tree and the repair behind it, in both modes at both corners
TOP_STAGE_TIME = start=$$(date +%s)
TOP_STAGE_END = echo "run_time_s $$(( $$(date +%s) - start ))" >> $(@D)/summary.rpt

cts-top: $(TOP_BUILD)/cts/summary.rpt

$(TOP_BUILD)/cts/summary.rpt: $(TOP_BUILD)/place/quartz_acq.def $(TOP_CTS_SETTINGS)
	@echo "clock tree: quartz_acq"
	rm -f $@ $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	mkdir -p $(@D)
	$(TOP_STAGE_TIME); $(TOP_FLOW) do-4_1_cts do-4_cts > $(@D)/flow.log 2>&1 || { tail -40 $(@D)/flow.log; exit 1; }; \
	$(TOP_STAGE_END)
	grep -v "^ " $@ | grep -E "^(stage|corner|limit|partition|run_time)"

# Global route with the partitions' diodes; the overflow comes from the
# router's final congestion table
global-top: $(TOP_BUILD)/global/summary.rpt

$(TOP_BUILD)/global/summary.rpt: $(TOP_BUILD)/cts/summary.rpt $(TOP_GLOBAL_SETTINGS)
	@echo "global route: quartz_acq"
	rm -f $@ $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	mkdir -p $(@D)
	$(TOP_STAGE_TIME); status=0; \
	$(TOP_FLOW) do-5_1_grt > $(@D)/flow.log 2>&1 || status=$$?; \
	grep -A10 "Final congestion report" $(TOP_WORK)/logs/ihp-sg13g2/quartz_acq/base/5_1_grt.log > $(@D)/congestion.txt || true; \
	if [ $$status -ne 0 ]; then cat $(@D)/congestion.txt; grep -E "GRT-(9011|1285|0116)" $(@D)/flow.log; \
	  echo "global route: failed, see $(@D)/flow.log"; exit 1; fi; \
	$(TOP_STAGE_END)
	awk '/^Total / { total = $$NF } /^(Metal|TopMetal)[0-9]/ { layers += $$NF; seen = 1 } \
	  END { if (total != "") print "overflow " total; else if (seen) print "overflow " layers; else exit 1 }' \
	  $(@D)/congestion.txt >> $@
	last=$$(grep "GRT-9010" $(TOP_WORK)/logs/ihp-sg13g2/quartz_acq/base/5_1_grt.log | tail -1 || true); \
	if [ -z "$$last" ]; then short=0; elif echo "$$last" | grep -q "all have free tracks"; then short=0; \
	else short=$$(echo "$$last" | sed -n 's/.* \([0-9][0-9]*\) [a-z ]*short of tracks.*/\1/p'); fi; \
	echo "overflow_short_of_tracks $${short:-unread}" >> $@
	grep -v "^ " $@ | grep -E "^(stage|corner|limit|overflow|run_time)"

# Detailed route, antenna repair and fill, started only from a clean global
# route that nearly meets timing
TOP_ROUTED := $(TOP_RESULTS)/5_route.odb

$(TOP_BUILD)/route/summary.rpt: $(TOP_BUILD)/global/summary.rpt $(TOP_ROOT)/flow/quartz_acq/route_ready.sh
	$(TOP_ROOT)/flow/quartz_acq/route_ready.sh $<
	@echo "detailed route: quartz_acq"
	rm -f $@ $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route* $(TOP_RESULTS)/6_*
	mkdir -p $(@D)
	$(TOP_STAGE_TIME); $(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/flow.log 2>&1 \
	  || { tail -40 $(@D)/flow.log; exit 1; }; \
	$(TOP_STAGE_END)
	echo "router_violations $$(grep -c "^violation type" $(TOP_WORK)/reports/ihp-sg13g2/quartz_acq/base/5_route_drc.rpt || true)" >> $@
	cat $@

# Extraction, final report, GDS merged with the partitions' and SRAMs' GDS
TOP_FINAL := $(addprefix $(TOP_BUILD)/final/quartz_acq.,def gds v spef)

$(TOP_FINAL) &: $(TOP_BUILD)/route/summary.rpt $(TOP_FINAL_SETTINGS)
	@echo "final: quartz_acq extraction, report and GDS"
	rm -f $(TOP_FINAL) $(TOP_RESULTS)/6_*
	mkdir -p $(TOP_BUILD)/final
	start=$$(date +%s); \
	$(TOP_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(TOP_BUILD)/final/flow.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/final/flow.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/final/summary.rpt
	for kind in def gds v spef; do cp $(TOP_RESULTS)/6_final.$$kind $(TOP_BUILD)/final/quartz_acq.$$kind; done
	grep -v "^ " $(TOP_BUILD)/final/summary.rpt | grep -E "^(stage|corner|limit|antenna|run_time)"

route-top: $(TOP_FINAL)

# ECO on the routed database in a flow variant of its own, then its final
# report and the GDS merged with the partitions'
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/quartz_acq/eco
TOP_ECO_FLOW = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(TOP_FLOW)) TOP_STAGE=eco
TOP_ECO := $(addprefix $(TOP_BUILD)/eco/quartz_acq.,def gds v spef)

eco-top: $(TOP_ECO)

$(TOP_ECO) &: $(TOP_FINAL) $(call TOP_FLOW_FILES,eco.tcl extract.tcl clock_roots.tcl route.mk)
	@echo "eco: quartz_acq"
	rm -rf $(TOP_ECO_RESULTS) $(TOP_BUILD)/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_BUILD)/eco
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route.sdc
	start=$$(date +%s); \
	$(TOP_ECO_FLOW) run RUN_SCRIPT=$(TOP_ROOT)/flow/quartz_acq/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  TOP_ECO_INPUT=$(TOP_RESULTS)/6_1_fill.odb > $(TOP_BUILD)/eco/eco.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/eco/eco.log; exit 1; }; \
	grep -q "^eco: wrote" $(TOP_BUILD)/eco/eco.log || { tail -40 $(TOP_BUILD)/eco/eco.log; exit 1; }; \
	$(TOP_ECO_FLOW) do-6_final.sdc do-6_report do-gds > $(TOP_BUILD)/eco/flow.log 2>&1 \
	  || { tail -40 $(TOP_BUILD)/eco/flow.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(TOP_BUILD)/eco/summary.rpt
	for kind in def gds v spef; do cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_BUILD)/eco/quartz_acq.$$kind; done
	grep "^eco: " $(TOP_BUILD)/eco/eco.log
	grep -v "^ " $(TOP_BUILD)/eco/summary.rpt | grep -E "^(stage|corner|limit|antenna|run_time)"

# Abstract and functional timing views of the repaired top, one corner a
# session, with the partition's views of the same corner. The layout, its
# extracted wires and the output folder can name another routed top, such
# as release 1.1's.
TOP_VIEWS_DIR ?= $(TOP_BUILD)/views
TOP_VIEWS_FINAL ?= $(TOP_BUILD)/eco
TOP_VIEWS_LAYOUT ?= $(TOP_ECO)
TOP_VIEWS_WIRES ?= build/hier/wires
TOP_VIEWS := $(TOP_VIEWS_DIR)/quartz_acq.lef $(foreach corner,slow typ fast,$(TOP_VIEWS_DIR)/quartz_acq_$(corner).lib)
TOP_VIEW_RUN = VIEW_DEF=$(TOP_VIEWS_FINAL)/quartz_acq.def \
  VIEW_SPEF=$(TOP_ROOT)/$(TOP_VIEWS_WIRES)/quartz_acq_$(VIEW_WIRES_$*).spef \
  VIEW_DIR=$(TOP_VIEWS_DIR) VIEW_PARTITION_DIR=$(TOP_ROOT)/build/channel/handoff_views \
  laypnr -exit -threads $(TOP_THREADS) $(TOP_ROOT)/tools/top_views.tcl

views-top: $(TOP_VIEWS)

$(TOP_VIEWS_DIR)/quartz_acq.lef: $(TOP_VIEWS_LAYOUT) $(TOP_ROOT)/tools/top_views.tcl $(TOP_SDC) build/channel/handoff_views/acq_channel.lef
	mkdir -p $(@D)
	grep -v set_driving_cell $(TOP_SDC) > $(@D)/quartz_acq_views.sdc
	cd $(TOP_ROOT) && VIEW_CORNER=lef $(TOP_VIEW_RUN) > $(@D)/lef.log 2>&1 || { tail -30 $(@D)/lef.log; exit 1; }

# As the partition's hand-off views, with which it is written, each
# corner's view times the wires as the sign-off command extracts them. The
# router's own extraction gave clock-to-output up to 0.2 ns early against the
# routed top at the slow corner.
$(TOP_VIEWS_DIR)/quartz_acq_%.lib: $(TOP_VIEWS_DIR)/quartz_acq.lef build/channel/handoff_views/acq_channel_%.lib \
  $(foreach wires,slow nominal fast,$(TOP_VIEWS_WIRES)/quartz_acq_$(wires).spef)
	cd $(TOP_ROOT) && VIEW_CORNER=$* $(TOP_VIEW_RUN) > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

# Full sign-off of the routed top, one whole run on the machine at a time
signoff-top: eco-top
	$(TOP_ROOT)/flow/quartz_acq/wait_whole_signoff.sh
	cd $(TOP_ROOT) && signoff run signoff/quartz_acq.toml --out build/signoff/quartz_acq $(SIGNOFF_FLAGS)

# DRC of the routed top with the kit's extra rule decks as well, which the
# top's own configuration leaves out. Run it alone, in the background: the
# decks run one core each, and some take over an hour on this die.
TOP_DRC_EXTRA := $(TOP_BUILD)/drc_extra
TOP_DRC_PATIENCE ?= 6
.PHONY: drc-extra-top
drc-extra-top: $(TOP_ECO)
	rm -rf $(TOP_DRC_EXTRA)
	mkdir -p $(TOP_DRC_EXTRA)
	cp $(TOP_BUILD)/eco/quartz_acq.def $(TOP_BUILD)/eco/quartz_acq.gds $(TOP_DRC_EXTRA)/
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	  -e 's|build/top/eco/quartz_acq\.|build/top/drc_extra/quartz_acq.|' \
	  -e '1i patience = $(TOP_DRC_PATIENCE)' $(TOP_ROOT)/signoff/quartz_acq.toml > $(TOP_DRC_EXTRA)/quartz_acq.toml
	grep -qx "extra_rules = true" $(TOP_DRC_EXTRA)/quartz_acq.toml
	cd $(TOP_ROOT) && signoff run $(TOP_DRC_EXTRA)/quartz_acq.toml --only drc --out build/signoff/quartz_acq_drc_extra

clean-top:
	rm -rf $(TOP_BUILD)
