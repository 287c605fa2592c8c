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
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc
TOP_LAYPNR := laypnr -no_init -threads $(TOP_THREADS) -exit

.PHONY: synth-top floorplan-top place-top clean-top

$(TOP_ABSTRACT): $(TOP_ROOT)/flow/quartz_acq/channel_abstract.tcl $(TOP_ROOT)/rtl/acq_channel.sv
	mkdir -p $(dir $@)
	tclsh $< $(TOP_ROOT)/rtl/acq_channel.sv $@

# Synthesis with the partitions as black boxes
synth-top: $(TOP_BUILD)/synth/quartz_acq.v

$(TOP_BUILD)/synth/quartz_acq.v: $(TOP_RTL) $(TOP_SDC) $(TOP_ROOT)/tools/synth_top.tcl $(TOP_CHANNEL_LEF) $(TOP_CHANNEL_LIB)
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

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_CONFIG) $(wildcard $(TOP_ROOT)/flow/quartz_acq/*.tcl)
	$(TOP_FLOW) clean_floorplan floorplan

# Placement and its timing repair, then the placed DEF, timing at the slow
# corner and a picture
place-top: $(TOP_BUILD)/place/quartz_acq.def

$(TOP_BUILD)/place/quartz_acq.def: $(TOP_RESULTS)/2_floorplan.odb $(TOP_ROOT)/constraints/quartz_acq_shift.sdc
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

clean-top:
	rm -rf $(TOP_BUILD)
