# Partition steps: synthesis, placement, routing, views and equivalence

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHANNEL_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHANNEL_RTL := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHANNEL_ORFS := $(abspath $(CHANNEL))/orfs
CHANNEL_RESULTS := $(CHANNEL_ORFS)/results/ihp-sg13g2/$(PARTITION)/base
CHANNEL_LOGS := $(CHANNEL_ORFS)/logs/ihp-sg13g2/$(PARTITION)/base
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(CHANNEL_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PLACE_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized
CTS_STAGES := 3_5_place_dp 3_place 3_place.sdc 4_1_cts 4_cts
GLOBAL_STAGES := 5_1_grt
ROUTE_STAGES := 5_2_route 5_3_fillcell 5_route 5_route.sdc
FINAL_STAGES := 6_1_fill 6_1_fill.sdc 6_final.sdc 6_report gds
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(CHANNEL_FLOW)/config.mk) WORK_HOME=$(CHANNEL_ORFS) \
            OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
            CHANNEL_REPORTS=$(abspath $(CHANNEL))/place CHANNEL_BUILD=$(abspath $(CHANNEL))

# Settings files of each stage
PLACE_SETTINGS := $(addprefix $(CHANNEL_FLOW)/,config.mk long_wires.tcl macro_place.tcl pdn.tcl pins.tcl placed.tcl \
                  route_layers.tcl scan_stitch.tcl scan_swap.tcl tracks.tcl) \
                  $(wildcard $(addprefix $(CHANNEL_FLOW)/,grade.mk released_pins.tcl)) $(RELEASED_CHANNEL_DEF)
CTS_SETTINGS := $(addprefix $(CHANNEL_FLOW)/,clock.mk tree_repair.tcl stage_report.tcl)
ROUTE_SETTINGS := $(addprefix $(CHANNEL_FLOW)/,route.mk port_diodes.tcl global_report.tcl stage_report.tcl)
FINAL_SETTINGS := $(addprefix $(CHANNEL_FLOW)/,final_report.tcl stage_report.tcl)

# Synthesis at the slow corner
$(CHANNEL)/synth/inputs.sha: FORCE
	@STAMP_TEXT="$$(gatesyn --version) threads=$(THREADS)" \
	  scripts/stamp.sh $@ $(CHANNEL_RTL) constraints/$(PARTITION)_func.sdc tools/synth.tcl

$(CHANNEL_NETLIST): $(CHANNEL)/synth/inputs.sha
	@echo "synthesis: $(PARTITION) at the slow corner"
	rm -rf $(CHANNEL)/synth/stages $@
	gatesyn tools/synth.tcl $(PARTITION) $(CHANNEL)/synth constraints/$(PARTITION)_func.sdc $(THREADS) \
	  > $(CHANNEL)/synth/synth.log 2>&1 || { tail -40 $(CHANNEL)/synth/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(CHANNEL)/synth/synth.log || true
	cat $(CHANNEL)/synth/results.rpt

# Floorplan, scan swap, grid, global placement, scan stitching and the
# placement resize
$(CHANNEL)/place/inputs.sha: FORCE $(CHANNEL_NETLIST)
	@STAMP_TEXT="$$(laypnr --version) threads=$(THREADS) stages=$(PLACE_STAGES)" \
	  scripts/stamp.sh $@ $(CHANNEL_NETLIST) constraints/$(PARTITION)_func.sdc $(PLACE_SETTINGS)

$(CHANNEL_PLACED) $(CHANNEL_PLACED_NETLIST) &: $(CHANNEL)/place/inputs.sha
	@echo "placement: $(PARTITION) through global placement and resize"
	rm -f $(CHANNEL_RESULTS)/[123]_* $(CHANNEL_PLACED) $(CHANNEL_PLACED_NETLIST)
	mkdir -p $(CHANNEL_RESULTS)
	cp $(CHANNEL_NETLIST) $(CHANNEL_RESULTS)/1_2_yosys.v
	cp constraints/$(PARTITION)_func.sdc $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) $(addprefix do-,$(PLACE_STAGES)) > $(CHANNEL)/place/flow.log 2>&1 \
	  || { tail -60 $(CHANNEL)/place/flow.log; exit 1; }
	cp $(CHANNEL_RESULTS)/3_4_place_resized.def $(CHANNEL_PLACED)
	cp $(CHANNEL_RESULTS)/3_4_place_resized.v $(CHANNEL_PLACED_NETLIST)

# Equivalence of the placed netlist with the RTL, scan held off
$(CHANNEL_EQUIVALENT): $(CHANNEL_PLACED_NETLIST) $(CHANNEL_NETLIST) $(CHANNEL_RTL) tools/eqcheck/job.yaml
	@echo "equivalence: placed $(PARTITION) against the RTL"
	rm -rf $(@D) && mkdir -p $(@D)/in
	gatesyn ref --top $(PARTITION) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
	  -o $(@D)/in/reference.v $(CHANNEL_RTL) > $(@D)/reference.log 2>&1 || { tail -30 $(@D)/reference.log; exit 1; }
	EQ_NETLIST=$(CHANNEL_PLACED_NETLIST) EQ_OUT=$(@D)/in/placed.v laypnr -exit tools/eqcheck/netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -30 $(@D)/netlist.log; exit 1; }
	cp -r $(CHANNEL)/synth/stages $(@D)/in/stages
	libs=$$(printf "'%s', " $(SLOW_LIBS)); \
	sed -e 's|@TOP@|$(PARTITION)|g' -e "s|@LIBS@|$${libs%, }|" -e 's|@THREADS@|$(THREADS)|' \
	  tools/eqcheck/job.yaml > $(@D)/job.yaml
	cd $$(realpath $(@D)) && eqcheck --config job.yaml 2>&1 | tee run.log
	touch $@

# Placed timing in each mode at the slow corner
$(CHANNEL)/place/timing_%.rpt: $(CHANNEL_PLACED)
	TIMING_MODE=$* TIMING_DEF=$(CHANNEL_PLACED) TIMING_SDC=constraints/$(PARTITION)_$*.sdc \
	  TIMING_REPORTS=$(@D) laypnr -exit -threads $(THREADS) $(CHANNEL_FLOW)/timing.tcl \
	  > $(@D)/timing_$*.log 2>&1 || { tail -30 $(@D)/timing_$*.log; exit 1; }
	head -12 $@

# Detailed placement, clock tree and repair behind it
CHANNEL_CTS := $(CHANNEL_RESULTS)/4_cts.odb
CHANNEL_GLOBAL := $(CHANNEL_RESULTS)/5_1_grt.odb
CHANNEL_ROUTED := $(CHANNEL_RESULTS)/5_route.odb

$(CHANNEL)/cts/inputs.sha: FORCE $(CHANNEL_PLACED)
	@STAMP_TEXT="stages=$(CTS_STAGES)" \
	  scripts/stamp.sh $@ $(CHANNEL_PLACED) constraints/$(PARTITION)_func.sdc $(CTS_SETTINGS)

$(CHANNEL_CTS): $(CHANNEL)/cts/inputs.sha
	@echo "clock tree: $(PARTITION) from detailed placement to the repaired tree"
	rm -f $@ $(CHANNEL)/cts/summary.rpt
	start=$$(date +%s); \
	$(ORFS_MAKE) $(addprefix do-,$(CTS_STAGES)) > $(CHANNEL)/cts/flow.log 2>&1 \
	  || { tail -60 $(CHANNEL)/cts/flow.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(CHANNEL)/cts/summary.rpt
	head -6 $(CHANNEL)/cts/summary.rpt

# Global route with diodes at the input pins
$(CHANNEL)/global/inputs.sha: FORCE $(CHANNEL_CTS)
	@STAMP_TEXT="stages=$(GLOBAL_STAGES)" scripts/stamp.sh $@ $(CHANNEL_CTS) $(ROUTE_SETTINGS)

$(CHANNEL_GLOBAL): $(CHANNEL)/global/inputs.sha
	@echo "global route: $(PARTITION)"
	rm -f $@ $(CHANNEL)/global/summary.rpt
	start=$$(date +%s); \
	$(ORFS_MAKE) $(addprefix do-,$(GLOBAL_STAGES)) > $(CHANNEL)/global/flow.log 2>&1 \
	  || { tail -60 $(CHANNEL)/global/flow.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(CHANNEL)/global/summary.rpt
	awk '/^Total / { total = $$NF } END { if (total == "") exit 1; print "overflow " total }' \
	  $(CHANNEL_LOGS)/5_1_grt.log >> $(CHANNEL)/global/summary.rpt
	grep -E "^(stage|corner|overflow)" $(CHANNEL)/global/summary.rpt

# Detailed route and fill, started only from a clean global route that
# nearly meets timing
$(CHANNEL)/route/inputs.sha: FORCE $(CHANNEL_GLOBAL)
	@STAMP_TEXT="stages=$(ROUTE_STAGES)" scripts/stamp.sh $@ $(CHANNEL_GLOBAL) $(CHANNEL_FLOW)/route.mk

$(CHANNEL_ROUTED): $(CHANNEL)/route/inputs.sha
	$(CHANNEL_FLOW)/route_ready.sh $(CHANNEL)/global/summary.rpt
	@echo "detailed route: $(PARTITION)"
	rm -f $@ $(CHANNEL)/route/summary.rpt
	start=$$(date +%s); \
	$(ORFS_MAKE) $(addprefix do-,$(ROUTE_STAGES)) > $(CHANNEL)/route/flow.log 2>&1 \
	  || { tail -60 $(CHANNEL)/route/flow.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(CHANNEL)/route/summary.rpt
	awk '/Number of violations =/ { count = $$NF } END { if (count == "") exit 1; print "router_violations " count + 0 }' \
	  $(CHANNEL_LOGS)/5_2_route.log >> $(CHANNEL)/route/summary.rpt
	cat $(CHANNEL)/route/summary.rpt

# Final database, extraction, GDS and netlist
CHANNEL_FINAL := $(addprefix $(CHANNEL)/final/$(PARTITION).,def gds v spef)

$(CHANNEL)/final/inputs.sha: FORCE $(CHANNEL_ROUTED)
	@STAMP_TEXT="stages=$(FINAL_STAGES)" scripts/stamp.sh $@ $(CHANNEL_ROUTED) $(FINAL_SETTINGS)

$(CHANNEL_FINAL) &: $(CHANNEL)/final/inputs.sha
	@echo "final: $(PARTITION) extraction, GDS and netlist"
	rm -f $(CHANNEL_FINAL) $(CHANNEL)/final/summary.rpt
	start=$$(date +%s); \
	$(ORFS_MAKE) $(addprefix do-,$(FINAL_STAGES)) > $(CHANNEL)/final/flow.log 2>&1 \
	  || { tail -60 $(CHANNEL)/final/flow.log; exit 1; }; \
	echo "run_time_s $$(( $$(date +%s) - start ))" >> $(CHANNEL)/final/summary.rpt
	for kind in def gds v spef; do cp $(CHANNEL_RESULTS)/6_final.$$kind $(CHANNEL)/final/$(PARTITION).$$kind; done
	grep -E "^(stage|corner|limit|antenna)" $(CHANNEL)/final/summary.rpt

# Abstract and timing views of the routed partition, one corner a session
$(CHANNEL)/views/$(PARTITION).lef: $(CHANNEL_FINAL) tools/views.tcl constraints/$(PARTITION)_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/$(PARTITION)_func.sdc > $(CHANNEL)/views/$(PARTITION)_views.sdc
	VIEW_CORNER=lef VIEW_DEF=$(CHANNEL)/final/$(PARTITION).def VIEW_DIR=$(@D) \
	  laypnr -exit -threads $(THREADS) tools/views.tcl > $(@D)/lef.log 2>&1 || { tail -30 $(@D)/lef.log; exit 1; }

$(CHANNEL)/views/$(PARTITION)_%.lib: $(CHANNEL)/views/$(PARTITION).lef
	VIEW_CORNER=$* VIEW_DEF=$(CHANNEL)/final/$(PARTITION).def VIEW_SPEF=$(CHANNEL)/final/$(PARTITION).spef \
	  VIEW_DIR=$(@D) laypnr -exit -threads $(THREADS) tools/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -30 $(@D)/$*.log; exit 1; }

# Hand-off views of the partition
#
# Each corner's view times the wires as the sign-off command extracts them,
# scaled for that corner, and the typical one the nominal extraction. The
# views above, from the router's own extraction, give clock-to-output up to
# 0.13 ns early against the routed partition at the slow corner. The top is
# built and signed off on those, because a change of its inputs reroutes its
# scan_clk trunk, whose insertion is measured on the routed top.
CHANNEL_HANDOFF_VIEWS := $(CHANNEL)/handoff_views
VIEW_WIRES_slow := slow
VIEW_WIRES_typ := nominal
VIEW_WIRES_fast := fast
$(CHANNEL_HANDOFF_VIEWS)/$(PARTITION).lef: $(CHANNEL)/views/$(PARTITION).lef
	mkdir -p $(@D)
	cp $< $@
	cp $(CHANNEL)/views/$(PARTITION)_views.sdc $(@D)/

$(CHANNEL_HANDOFF_VIEWS)/$(PARTITION)_%.lib: $(CHANNEL_HANDOFF_VIEWS)/$(PARTITION).lef \
  $(foreach wires,slow nominal fast,build/hier/wires/$(PARTITION)_$(wires).spef)
	VIEW_CORNER=$* VIEW_DEF=$(CHANNEL)/final/$(PARTITION).def \
	  VIEW_SPEF=build/hier/wires/$(PARTITION)_$(VIEW_WIRES_$*).spef \
	  VIEW_DIR=$(@D) laypnr -exit -threads $(THREADS) tools/views.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -30 $(@D)/$*.log; exit 1; }
