# Checks across the levels: flat timing, clock insertion and skew, partition utilization

HIER ?= build/hier
HIER_THREADS := 4
HIER_TIMER := laypnr -exit -no_splash -threads $(HIER_THREADS)
HIER_LAYOUT := laypnr -exit -no_splash -threads $(HIER_THREADS)
HIER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HIER_PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
HIER_SRAM_LEFS := $(addprefix $(HIER_KIT)/sg13g2_sram/lef/,$(addsuffix .lef,$(CHANNEL_MACROS)))
HIER_LEFS := $(HIER_PLATFORM_LEF)/sg13g2_tech.lef $(HIER_PLATFORM_LEF)/sg13g2_stdcell.lef $(HIER_SRAM_LEFS)

# Routed partition
HIER_PARTITION_DEF := $(CHANNEL)/final/$(PARTITION).def
HIER_PARTITION_NETLIST := $(CHANNEL)/final/$(PARTITION).v
HIER_PARTITION_SPEF := $(CHANNEL)/final/$(PARTITION).spef

# Top, routed and repaired by its ECO by default, or the routed top in
# HIER_TOP_FINAL. HIER_TOP_STAGE=cts (or place) times the top's
# placed DEF of that stage with wires estimated from the placement, until
# the routed top exists.
HIER_TOP_STAGE ?= eco
HIER_TOP_FINAL ?= build/top/eco
ifeq ($(HIER_TOP_STAGE),eco)
  HIER_TOP_NETLIST := $(HIER_TOP_FINAL)/$(TOP).v
  HIER_TOP_SPEF := $(HIER_TOP_FINAL)/$(TOP).spef
  HIER_TOP_INPUTS := $(HIER_TOP_NETLIST) $(HIER_TOP_SPEF)
else
  HIER_TOP_DEF := build/top/$(HIER_TOP_STAGE)/$(TOP).def
  HIER_TOP_NETLIST := $(HIER)/estimate/$(TOP)_$(HIER_TOP_STAGE).v
  HIER_TOP_SPEF := $(HIER)/estimate/$(TOP)_$(HIER_TOP_STAGE).spef
  HIER_TOP_INPUTS := $(HIER_TOP_DEF) $(CHANNEL)/views/$(PARTITION).lef $(CHANNEL)/views/$(PARTITION)_slow.lib
endif

# Constraints of each mode: the file name's stem, to which the mode's name
# is added, names another release's set
HIER_SDC_STEM ?= constraints/$(TOP)_

HIER_FLAT := FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_TOP_NETLIST=$(HIER_TOP_NETLIST) \
  FLAT_TOP_SPEF=$(HIER_TOP_SPEF) FLAT_PARTITION_NETLIST=$(HIER_PARTITION_NETLIST) \
  FLAT_PARTITION_SPEF=$(HIER_PARTITION_SPEF)

# Wires of both routed levels, extracted in openroad from their DEF as the
# sign-off command extracts them, with the capacitance 12% higher at the
# slow corner and 12% lower at the fast one. laypnr's own extraction, which
# the flow writes, read up to 0.6 ns more slack on the same layout.
HIER_WIRES := $(HIER)/wires
HIER_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
HIER_EXTRACT = mkdir -p $(HIER_WIRES); \
  TECH_LEF=$(HIER_PLATFORM_LEF)/sg13g2_tech.lef SC_LEF=$(HIER_PLATFORM_LEF)/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(2)" RCX_RULES=$(HIER_RULES) EXTRACT_DEF=$(1) EXTRACT_SPEF=$@ \
  openroad -no_init -no_splash -exit flow/quartz_acq/extract.tcl > $(@:.spef=.log) 2>&1 \
  || { tail -20 $(@:.spef=.log); echo "extraction of $(1): FAIL"; exit 1; }
HIER_SCALE = sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(1) PF/' $< > $@ && grep -q "^\*C_UNIT $(1) PF$$" $@ \
  || { echo "no capacitance unit of 1 PF in $<"; rm -f $@; exit 1; }

$(HIER_WIRES)/$(PARTITION)_nominal.spef: $(HIER_PARTITION_DEF) flow/quartz_acq/extract.tcl
	$(call HIER_EXTRACT,$<,$(HIER_SRAM_LEFS))

$(HIER_WIRES)/$(TOP)_nominal.spef: $(HIER_TOP_FINAL)/$(TOP).def flow/quartz_acq/extract.tcl
	$(call HIER_EXTRACT,$<,$(HIER_KIT)/sg13g2_sram/lef/$(TOP_FIFO_MACRO).lef $(CHANNEL)/views/$(PARTITION).lef)

$(HIER_WIRES)/%_slow.spef: $(HIER_WIRES)/%_nominal.spef
	$(call HIER_SCALE,1.12)

$(HIER_WIRES)/%_fast.spef: $(HIER_WIRES)/%_nominal.spef
	$(call HIER_SCALE,0.88)

ifeq ($(HIER_TOP_STAGE),eco)
  HIER_CORNER_WIRES = FLAT_TOP_SPEF=$(HIER_WIRES)/$(TOP)_$(1).spef \
    FLAT_PARTITION_SPEF=$(HIER_WIRES)/$(PARTITION)_$(1).spef
  HIER_WIRE_FILES := $(foreach level,$(TOP) $(PARTITION),$(foreach corner,slow fast,$(HIER_WIRES)/$(level)_$(corner).spef))
endif

# Fail plainly on a missing input: $(1) files, $(2) the check's name
HIER_NEED = for file in $(1); do \
  test -s $$file || { echo "$(2): no file at $$file"; echo "$(2): FAIL"; exit 1; }; done

# Netlist and estimated wires of the top's placed stage
HIER_ESTIMATE = $(if $(HIER_TOP_DEF), \
  echo "$(1): top from $(HIER_TOP_DEF) with wires estimated from the placement and not extracted"; \
  ESTIMATE_DEF=$(HIER_TOP_DEF) \
  ESTIMATE_LEFS="$(HIER_PLATFORM_LEF)/sg13g2_tech.lef $(HIER_PLATFORM_LEF)/sg13g2_stdcell.lef \
    $(HIER_KIT)/sg13g2_sram/lef/$(TOP_FIFO_MACRO).lef $(CHANNEL)/views/$(PARTITION).lef" \
  ESTIMATE_LIBS="$(HIER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(HIER_KIT)/sg13g2_sram/lib/$(TOP_FIFO_MACRO)_slow_1p08V_125C.lib \
    $(CHANNEL)/views/$(PARTITION)_slow.lib" \
  ESTIMATE_NETLIST=$(HIER_TOP_NETLIST) ESTIMATE_SPEF=$(HIER_TOP_SPEF) \
  $(HIER_LAYOUT) scripts/top_estimate.tcl > $(HIER)/estimate/$(TOP)_$(HIER_TOP_STAGE).log 2>&1 \
  || { tail -20 $(HIER)/estimate/$(TOP)_$(HIER_TOP_STAGE).log; echo "$(1): FAIL"; exit 1; };)

# One session of a timer script: $(1) script, $(2) mode, $(3) corner,
# $(4) further settings. A session passes only on exit 0 with its own PASS
# line.
HIER_SESSION = log=$(HIER)/$(1)/$(2)_$(3).log; \
  if $(HIER_FLAT) $(call HIER_CORNER_WIRES,$(3)) FLAT_MODE=$(2) FLAT_CORNER=$(3) \
    FLAT_SDC=$(HIER_SDC_STEM)$(2).sdc $(4) \
    $(HIER_TIMER) scripts/$(1).tcl > $$log 2>&1; then code=0; else code=$$?; fi; \
  grep -E "^(flat|flat timing|clock check)( [a-z]+ at [a-z]+)?: " $$log || true; \
  if [ $$code -ne 0 ] || ! grep -qx "[a-z ]* $(2) at $(3): PASS" $$log; then \
    echo "session $(2) at $(3) failed (exit $$code), see $$log"; status=1; fi;

.PHONY: flat-timing clock-check utilization-check hier-checks hier-test

hier-checks: flat-timing clock-check utilization-check

# Setup, hold, recovery and removal in both modes at both corners
flat-timing: $(HIER_WIRE_FILES)
	@$(call HIER_NEED,$(HIER_PARTITION_NETLIST) $(HIER_PARTITION_SPEF) $(HIER_TOP_INPUTS),flat timing)
	@mkdir -p $(HIER)/flat_timing $(HIER)/estimate
	@$(call HIER_ESTIMATE,flat timing)
	@status=0; \
	$(call HIER_SESSION,flat_timing,func,slow,FLAT_REPORT=$(HIER)/flat_timing) \
	$(call HIER_SESSION,flat_timing,func,fast,FLAT_REPORT=$(HIER)/flat_timing) \
	$(call HIER_SESSION,flat_timing,shift,slow,FLAT_REPORT=$(HIER)/flat_timing) \
	$(call HIER_SESSION,flat_timing,shift,fast,FLAT_REPORT=$(HIER)/flat_timing) \
	if [ $$status -ne 0 ]; then echo "flat timing: FAIL"; exit 1; fi; \
	echo "flat timing: PASS"

# Insertion and skew, bound at the slow corner, the fast one for information
clock-check: $(HIER_WIRE_FILES)
	@$(call HIER_NEED,$(HIER_PARTITION_NETLIST) $(HIER_PARTITION_SPEF) $(HIER_TOP_INPUTS),clock check)
	@mkdir -p $(HIER)/clock_check $(HIER)/estimate
	@$(call HIER_ESTIMATE,clock check)
	@status=0; \
	$(call HIER_SESSION,clock_check,func,slow,CLOCK_BINDING=limit) \
	$(call HIER_SESSION,clock_check,shift,slow,CLOCK_BINDING=limit) \
	$(call HIER_SESSION,clock_check,func,fast,CLOCK_BINDING=information) \
	$(call HIER_SESSION,clock_check,shift,fast,CLOCK_BINDING=information) \
	if [ $$status -ne 0 ]; then echo "clock check: FAIL"; exit 1; fi; \
	echo "clock check: PASS"

# Standard cells and SRAMs over the routed partition's core
utilization-check:
	@$(call HIER_NEED,$(HIER_PARTITION_DEF) $(HIER_LEFS),utilization)
	@mkdir -p $(HIER)/utilization
	@log=$(HIER)/utilization/$(PARTITION).log; \
	if UTILIZATION_DEF=$(HIER_PARTITION_DEF) UTILIZATION_LEFS="$(HIER_LEFS)" \
	  $(HIER_LAYOUT) scripts/partition_utilization.tcl > $$log 2>&1; then code=0; else code=$$?; fi; \
	grep "^utilization: " $$log || true; \
	if [ $$code -ne 0 ] || ! grep -qx "utilization: PASS" $$log; then exit 1; fi

# Each check on its bad cases
hier-test:
	HIER_TIMER="$(HIER_TIMER)" tests/flat_timing_fails.sh $(HIER)/test_flat_timing
	HIER_TIMER="$(HIER_TIMER)" tests/clock_check_fails.sh $(HIER)/test_clock_check
	HIER_LAYOUT="$(HIER_LAYOUT)" tests/utilization_fails.sh $(HIER)/test_utilization
