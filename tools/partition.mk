# Partition steps: synthesis, placement, views and equivalence

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHANNEL_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
CHANNEL_RTL := rtl/acq_pkg.sv $(filter-out rtl/acq_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CHANNEL_ORFS := $(abspath $(CHANNEL))/orfs
CHANNEL_RESULTS := $(CHANNEL_ORFS)/results/ihp-sg13g2/$(PARTITION)/base
CHANNEL_LOGS := $(CHANNEL_ORFS)/logs/ihp-sg13g2/$(PARTITION)/base
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(CHANNEL_MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
PLACE_STAGES := 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                2_floorplan 2_floorplan.sdc 3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(abspath $(CHANNEL_FLOW)/config.mk) WORK_HOME=$(CHANNEL_ORFS) \
            OPENROAD_EXE=$(shell command -v laypnr) NUM_CORES=$(THREADS) \
            CHANNEL_REPORTS=$(abspath $(CHANNEL))/place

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

# Floorplan, scan swap, grid, global placement and scan stitching
$(CHANNEL)/place/inputs.sha: FORCE $(CHANNEL_NETLIST)
	@STAMP_TEXT="$$(laypnr --version) threads=$(THREADS)" \
	  scripts/stamp.sh $@ $(CHANNEL_NETLIST) constraints/$(PARTITION)_func.sdc \
	  $(sort $(wildcard $(CHANNEL_FLOW)/*)) tools/partition.mk

$(CHANNEL_PLACED) $(CHANNEL_PLACED_NETLIST) &: $(CHANNEL)/place/inputs.sha
	@echo "placement: $(PARTITION) through global placement"
	rm -rf $(CHANNEL_ORFS) $(CHANNEL_PLACED) $(CHANNEL_PLACED_NETLIST)
	mkdir -p $(CHANNEL_RESULTS)
	cp $(CHANNEL_NETLIST) $(CHANNEL_RESULTS)/1_2_yosys.v
	cp constraints/$(PARTITION)_func.sdc $(CHANNEL_RESULTS)/1_2_yosys.sdc
	$(ORFS_MAKE) $(addprefix do-,$(PLACE_STAGES)) > $(CHANNEL)/place/flow.log 2>&1 \
	  || { tail -60 $(CHANNEL)/place/flow.log; exit 1; }
	cp $(CHANNEL_RESULTS)/3_3_place_gp.def $(CHANNEL_PLACED)
	cp $(CHANNEL_RESULTS)/3_3_place_gp.v $(CHANNEL_PLACED_NETLIST)

# Abstract and timing views of the placed partition, one corner a session
$(CHANNEL)/views/$(PARTITION).lef: $(CHANNEL_PLACED)
	mkdir -p $(@D)
	grep -v set_driving_cell constraints/$(PARTITION)_func.sdc > $(CHANNEL)/views/$(PARTITION)_views.sdc
	VIEW_CORNER=lef VIEW_DEF=$(CHANNEL_PLACED) VIEW_DIR=$(@D) laypnr -exit -threads $(THREADS) tools/views.tcl \
	  > $(@D)/lef.log 2>&1 || { tail -30 $(@D)/lef.log; exit 1; }

$(CHANNEL)/views/$(PARTITION)_%.lib: $(CHANNEL)/views/$(PARTITION).lef
	VIEW_CORNER=$* VIEW_DEF=$(CHANNEL_PLACED) VIEW_DIR=$(@D) laypnr -exit -threads $(THREADS) tools/views.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -30 $(@D)/$*.log; exit 1; }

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
