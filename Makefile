# Quartz-ACQ build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

PARTITION := acq_channel
TOP := quartz_acq
CHANNEL := build/channel
CHANNEL_FLOW := flow/$(PARTITION)
CHANNEL_SDC := constraints/$(PARTITION)_func.sdc constraints/$(PARTITION)_shift.sdc
THREADS := 8

# Stage outputs
CHANNEL_NETLIST := $(CHANNEL)/synth/$(PARTITION).v
CHANNEL_PLACED := $(CHANNEL)/place/$(PARTITION).def
CHANNEL_PLACED_NETLIST := $(CHANNEL)/place/$(PARTITION).v
CHANNEL_VIEWS := $(CHANNEL)/views/$(PARTITION).lef \
                 $(foreach corner,slow typ fast,$(CHANNEL)/views/$(PARTITION)_$(corner).lib)
CHANNEL_EQUIVALENT := $(CHANNEL)/equivalence/passed

.PHONY: all synth-channel place-channel route-channel views-channel equivalence-channel signoff-channel \
        early early-channel early-top floorplan-check floorplan-check-test route-gate-test top-route-gate-test \
        signoff-quick ci \
        clean FORCE

all: place-channel

include tools/partition.mk
-include tools/top.mk
-include tools/checks.mk
-include tools/hier.mk

# Hold the top level to its constraints on its placed DEF where its build
# places it, else on its synthesized netlist. Its build may also name the
# file itself.
ifneq ($(TOP_BUILD),)
  TOP_EARLY_INPUT ?= $(TOP_BUILD)/place/$(TOP).def
else
  TOP_EARLY_INPUT ?= $(abspath build/top/synth/$(TOP).v)
endif

synth-channel: $(CHANNEL_NETLIST)

place-channel: $(CHANNEL_PLACED) $(CHANNEL)/place/timing_func.rpt $(CHANNEL)/place/timing_shift.rpt \
               $(CHANNEL)/place/$(PARTITION).png

route-channel: $(CHANNEL_FINAL) $(CHANNEL_VIEWS) $(CHANNEL)/final/$(PARTITION).png

views-channel: $(CHANNEL_VIEWS)

equivalence-channel: $(CHANNEL_EQUIVALENT)

# Pictures of the placed and the routed partition
$(CHANNEL)/place/$(PARTITION).png: $(CHANNEL_PLACED)
	IMAGE_DEF=$(CHANNEL_PLACED) IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

$(CHANNEL)/final/$(PARTITION).png: $(CHANNEL)/final/$(PARTITION).def
	IMAGE_DEF=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash scripts/layout_image.tcl > $(@D)/image.log 2>&1 || { tail -20 $(@D)/image.log; exit 1; }

# Full sign-off of the routed partition
signoff-channel: route-channel
	signoff run signoff/$(PARTITION).toml --out build/signoff/$(PARTITION)

# Early sign-off on each level
early: early-channel early-top

early-channel: $(CHANNEL_PLACED)
	signoff run signoff/$(PARTITION).toml --early $(CHANNEL_PLACED)

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT)

# Floorplan and scan targets
floorplan-check: $(CHANNEL_PLACED)
	CHECK_DEF=$(CHANNEL_PLACED) CHECK_CONFIG=$(CHANNEL_FLOW)/config.mk \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | grep -v "^\[INFO" | tee $(CHANNEL)/place/floorplan_check.log

.PHONY: floorplan-check-routed
floorplan-check-routed: $(CHANNEL)/final/$(PARTITION).def
	CHECK_DEF=$(CHANNEL)/final/$(PARTITION).def CHECK_CONFIG=$(CHANNEL_FLOW)/config.mk \
	  openroad -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl \
	  2>&1 | grep -v "^\[INFO" | tee $(CHANNEL)/final/floorplan_check.log

floorplan-check-test:
	tests/check_floorplan_fails.sh

route-gate-test:
	tests/route_ready_fails.sh

top-route-gate-test:
	tests/top_route_ready_fails.sh

# Bench and design rules on both levels
signoff-quick:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_quick
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,mutants --out build/signoff/$(PARTITION)_quick

ci: signoff-quick place-channel equivalence-channel early floorplan-check floorplan-check-test route-gate-test \
    top-route-gate-test
	@echo "ci: all steps passed"

# Every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks across the hierarchy. Each step is a make of
# its own, because the top takes the partition's views, and the checks the
# top's repaired netlist, only when they exist as make starts. Every step
# runs even after a failing one, so that every failure of the run is
# reported.
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) -k signoff-channel || status=1; \
	$(MAKE) -k signoff-top || status=1; \
	$(MAKE) -k checks scan-top hier-checks floorplan-check-routed || status=1; \
	exit $$status

# Hand-off views of both levels, gathered from the routed builds
HANDOFF := build/handoff
.PHONY: handoff
handoff: route-channel views-top
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	cp $(CHANNEL)/final/$(PARTITION).gds $(CHANNEL)/final/$(PARTITION).v $(CHANNEL)/final/$(PARTITION).spef \
	  $(CHANNEL)/views/$(PARTITION).lef $(CHANNEL)/views/$(PARTITION)_*.lib $(CHANNEL_SDC) $(HANDOFF)/$(PARTITION)/
	cp build/top/eco/$(TOP).gds build/top/eco/$(TOP).v build/top/eco/$(TOP).spef \
	  build/top/views/$(TOP).lef build/top/views/$(TOP)_*.lib \
	  constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc $(HANDOFF)/$(TOP)/
	ls -l $(HANDOFF)/*

# Committed layout pictures, drawn from the routed databases and scaled down
.PHONY: pictures
pictures: build/top/eco/$(TOP).def $(CHANNEL)/final/$(PARTITION).png
	QT_QPA_PLATFORM=offscreen TOP_PLACE=build/top/eco TOP_CHANNEL_LEF=$(CHANNEL)/views/$(PARTITION).lef \
	  openroad -no_init -exit flow/quartz_acq/picture.tcl
	convert build/top/eco/$(TOP).png -resize 1200x doc/images/$(TOP).png
	convert $(CHANNEL)/final/$(PARTITION).png -resize 700x -colors 64 runs/$(PARTITION).png

clean:
	rm -rf $(CHANNEL)
