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

# The top's FIFO SRAM, which the derivative's copy names on its command line
TOP_FIFO_MACRO ?= RM_IHPSG13_2P_256x32_c2_bm_bist
export TOP_FIFO_MACRO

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

# Release 1.1, the counter clear, is an ECO on release 1.0. Its RTL and
# bench are patches in eco/clear that make applies to a copy of rtl/ and tb/
# in build/eco/clear, so that rtl/ and tb/ stay as released.
ECO := clear
ECO_COPY := build/eco/$(ECO)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO)/*.patch))
ECO_APPLIED := $(ECO_COPY)/applied

# Release 1.2 changes only the bench, by a patch in eco/scan on top of
# release 1.1's, in a copy of its own in build/eco/scan
SCAN_COPY := build/eco/scan
SCAN_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/scan/*.patch))
SCAN_APPLIED := $(SCAN_COPY)/applied

# Release 1.3, the 900 MSa/s grade, lays release 1.2's RTL out again with
# ch_clk at 150 MHz. Its bench is release 1.2's with the grade's patch in
# eco/grade, in a copy of its own. Its layout runs in a copy of the project in
# build/grade, with rtl/ as patched for release 1.2, in which the grade's
# constraints and flow scripts stand in for the released files of the same
# name. The released builds and their files stay as they are.
GRADE := build/grade
GRADE_BENCH_COPY := build/eco/grade
GRADE_PATCHES := $(SCAN_PATCHES) $(sort $(wildcard eco/grade/*.patch))
GRADE_BENCH_APPLIED := $(GRADE_BENCH_COPY)/applied
GRADE_FILES := $(wildcard constraints/*_900_*.sdc flow/*_900/*)

# Release 1.4 keeps the grade's RTL and routed layouts and fills both levels.
# Its bench is the grade's with the patch in eco/fill, in a copy of its own.
FILL_BENCH_COPY := build/eco/fill
FILL_PATCHES := $(GRADE_PATCHES) $(sort $(wildcard eco/fill/*.patch))
FILL_BENCH_APPLIED := $(FILL_BENCH_COPY)/applied

# Release 1.4.1 mends the link-up register of release 1.4 by an ECO on its
# routed top. Its RTL and bench are release 1.4's with the patches in
# eco/link, in a copy of their own.
LINK_BENCH_COPY := build/eco/link
LINK_PATCHES := $(FILL_PATCHES) $(sort $(wildcard eco/link/*.patch))
LINK_BENCH_APPLIED := $(LINK_BENCH_COPY)/applied

# Release 1.5, the deep-FIFO derivative of the grade, has its own top with
# 1024x32 FIFOs. Its RTL and bench are release 1.4.1's with the patches in
# eco/deep, in a copy of their own, and its top is laid out in a copy of the
# project in build/deep, where the grade's files and then the derivative's
# stand in for the released files of the same name. Its partitions are the
# grade's routed partition, used as released.
DEEP := build/deep
DEEP_BENCH_COPY := build/eco/deep
DEEP_PATCHES := $(LINK_PATCHES) $(sort $(wildcard eco/deep/*.patch))
DEEP_BENCH_APPLIED := $(DEEP_BENCH_COPY)/applied
DEEP_FIFO := RM_IHPSG13_2P_1024x32_c2_bm_bist

include tools/partition.mk
-include tools/top.mk
-include tools/checks.mk
-include tools/hier.mk
-include tools/workload.mk
-include tools/clear.mk
-include tools/clear_checks.mk
-include tools/scan.mk
-include tools/scan_checks.mk
-include tools/fill_bench.mk
-include tools/deep_bench.mk
-include tools/link_bench.mk
-include tools/link_eco.mk
-include tools/random_trace.mk
-include tools/mutant_proofs.mk
-include mk/fill.mk
-include mk/grid_current.mk
-include mk/fill_checks.mk
-include mk/fill_timing.mk
-include mk/deep.mk
-include mk/top_floorplan.mk
-include mk/edge_feed.mk
-include mk/released_layouts.mk
-include mk/link.mk
-include mk/link_checks.mk

# Hold the top level to its constraints on its placed DEF where its build
# places it, else on its synthesized netlist. Its build may also name the
# file itself.
ifneq ($(TOP_BUILD),)
  TOP_EARLY_INPUT ?= $(TOP_BUILD)/place/$(TOP).def
else
  TOP_EARLY_INPUT ?= $(abspath build/top/synth/$(TOP).v)
endif

synth-channel: $(CHANNEL_NETLIST)

# Patched copy of the released RTL and bench
.PHONY: eco-copy
eco-copy: $(ECO_APPLIED)

$(ECO_COPY)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES)

# Copy rtl/ and tb/ into $(1) and apply the patches $(2) in order
define PATCHED_COPY
	@test -n "$(2)" || { echo "eco: no patch for $(1)"; exit 1; }
	rm -rf $(1)/rtl $(1)/tb $(1)/applied
	cp -r rtl tb $(1)/
	for patch in $(2); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(1) -i $(abspath .)/$$patch || exit 1; \
	done
	touch $(1)/applied
endef

$(ECO_APPLIED): $(ECO_COPY)/inputs.sha
	$(call PATCHED_COPY,$(ECO_COPY),$(ECO_PATCHES))

$(SCAN_COPY)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(SCAN_PATCHES)

$(SCAN_APPLIED): $(SCAN_COPY)/inputs.sha
	$(call PATCHED_COPY,$(SCAN_COPY),$(SCAN_PATCHES))

$(GRADE_BENCH_COPY)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(GRADE_PATCHES)

$(GRADE_BENCH_APPLIED): $(GRADE_BENCH_COPY)/inputs.sha
	$(call PATCHED_COPY,$(GRADE_BENCH_COPY),$(GRADE_PATCHES))

$(FILL_BENCH_COPY)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(FILL_PATCHES)

$(FILL_BENCH_APPLIED): $(FILL_BENCH_COPY)/inputs.sha
	$(call PATCHED_COPY,$(FILL_BENCH_COPY),$(FILL_PATCHES))

.PHONY: fill-bench-copy
fill-bench-copy: $(FILL_BENCH_APPLIED)

$(LINK_BENCH_COPY)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(LINK_PATCHES)

$(LINK_BENCH_APPLIED): $(LINK_BENCH_COPY)/inputs.sha
	$(call PATCHED_COPY,$(LINK_BENCH_COPY),$(LINK_PATCHES))

.PHONY: link-bench-copy
link-bench-copy: $(LINK_BENCH_APPLIED)

$(DEEP_BENCH_COPY)/inputs.sha: FORCE
	@scripts/stamp.sh $@ $(sort $(wildcard rtl/*.sv tb/*.sv)) $(DEEP_PATCHES)

$(DEEP_BENCH_APPLIED): $(DEEP_BENCH_COPY)/inputs.sha
	$(call PATCHED_COPY,$(DEEP_BENCH_COPY),$(DEEP_PATCHES))

.PHONY: deep-bench-copy
deep-bench-copy: $(DEEP_BENCH_APPLIED)

# Layout copy of the grade, refreshed by content before each of its steps
.PHONY: grade-copy
grade-copy: $(GRADE_BENCH_APPLIED) $(CHANNEL_PLACED)
	scripts/grade_copy.sh $(GRADE) $(GRADE_BENCH_COPY)/rtl

# The grade's steps, each a make in the layout copy. The top takes the
# partition's views only when they exist as its make starts, so each level
# is a make of its own.
GRADE_MAKE = $(MAKE) --no-print-directory -C $(GRADE) THREADS=$(THREADS) \
  RELEASED_CHANNEL_DEF=$(abspath $(CHANNEL_PLACED))
GRADE_CHANNEL_VIEWS := $(foreach corner,slow typ fast,build/channel/handoff_views/$(PARTITION)_$(corner).lib)

.PHONY: grade-channel grade-top grade-views signoff-grade-channel signoff-grade-top grade-checks early-grade

grade-channel: grade-copy
	$(GRADE_MAKE) route-channel $(GRADE_CHANNEL_VIEWS)

grade-top: grade-copy
	$(GRADE_MAKE) eco-top

# Views of the grade's top, written on the partition's hand-off views
grade-views: grade-copy
	$(GRADE_MAKE) views-top

signoff-grade-channel: grade-channel
	signoff run signoff/$(PARTITION)_900.toml --out build/signoff/$(PARTITION)_900 $(SIGNOFF_FLAGS)

signoff-grade-top: grade-top
	flow/quartz_acq/wait_whole_signoff.sh
	signoff run signoff/$(TOP)_900.toml --out build/signoff/$(TOP)_900 $(SIGNOFF_FLAGS)

# The project's checks on the grade, in its copy: the four-state checks and
# the partition's scan shift, the chain map held to 570 flops and the shift
# through every chain of the routed top, the map check on its bad cases,
# flat timing in both modes at both corners, insertion and skew at both
# corners, the partition's utilization, the four-state check of both routed
# netlists and the partition's floorplan, then the scan_clk trunk's
# arrivals at each repeater and tap and their bad cases. Each runs even
# after a failing one, so that every failure is reported.
GRADE_CHECK_TARGETS := checks scan-flush scan-top-map-test hier-checks xcheck-gates floorplan-check-routed
GRADE_CHECK_SETTINGS := SCAN_TOP=build/top/eco SCAN_CHECKS=build/checks/grade_scan \
  SCAN_PARTITION_NETLIST=build/channel/final/$(PARTITION).v XCHECK_TOP_NETLIST=build/top/eco/$(TOP).v \
  XCHECK_PARTITION=build/channel/final/$(PARTITION).v

grade-checks: grade-copy
	@failed=""; \
	for check in $(GRADE_CHECK_TARGETS); do \
	  echo "grade checks: $$check"; \
	  start=$$(date +%s); \
	  if $(GRADE_MAKE) $$check $(GRADE_CHECK_SETTINGS); then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "grade checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	for check in trunk-arrivals trunk-arrivals-test; do \
	  echo "grade checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "grade checks: $$check $$verdict"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL grade checks:$$failed"; exit 1; fi; \
	echo "PASS grade checks: $(GRADE_CHECK_TARGETS) trunk-arrivals trunk-arrivals-test"

# Layout copy of the derivative: the grade's files, then the derivative's,
# in place of the released ones, with the patched RTL. Its partitions are
# the grade's, so its build/channel is the grade copy's, which its make
# treats as made: a top step never rebuilds the partition.
.PHONY: deep-copy deep-top deep-views
deep-copy: $(DEEP_BENCH_APPLIED)
	scripts/grade_copy.sh $(DEEP) $(DEEP_BENCH_COPY)/rtl 900 deep
	mkdir -p $(DEEP)/build
	ln -sfn $(abspath $(GRADE))/build/channel $(DEEP)/build/channel

DEEP_CHANNEL_MADE := views/$(PARTITION).lef $(foreach corner,slow typ fast,views/$(PARTITION)_$(corner).lib) \
  handoff_views/$(PARTITION).lef $(foreach corner,slow typ fast,handoff_views/$(PARTITION)_$(corner).lib) \
  final/$(PARTITION).def final/$(PARTITION).v final/$(PARTITION).gds final/$(PARTITION).spef
DEEP_MAKE = $(MAKE) --no-print-directory -C $(DEEP) THREADS=$(THREADS) TOP_FIFO_MACRO=$(DEEP_FIFO) \
  $(foreach file,$(DEEP_CHANNEL_MADE),-o build/channel/$(file))

# The top is laid out only over the grade's routed partition. Synthesis
# alone, as for the early sign-off, takes the planning abstract without it.
deep-top: deep-copy
	@test -f $(GRADE)/build/channel/views/$(PARTITION).lef || { echo "deep: no routed grade partition in $(GRADE)"; exit 1; }
	$(DEEP_MAKE) eco-top

deep-views: deep-copy
	$(DEEP_MAKE) views-top

# Early sign-off of the grade: the placed partition, and the top's
# synthesized netlist
early-grade: grade-copy
	$(GRADE_MAKE) place-channel
	signoff run signoff/$(PARTITION)_900.toml --early $(abspath $(GRADE))/build/channel/place/$(PARTITION).def
	$(GRADE_MAKE) synth-top
	signoff run signoff/$(TOP)_900.toml --early $(abspath $(GRADE))/build/top/synth/$(TOP).v

# Early sign-off of release 1.4's configurations on the same placed
# partition and synthesized top
.PHONY: early-fill
early-fill: early-grade
	signoff run signoff/$(PARTITION)_fill.toml --early $(abspath $(GRADE))/build/channel/place/$(PARTITION).def
	signoff run signoff/$(TOP)_fill.toml --early $(abspath $(GRADE))/build/top/synth/$(TOP).v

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

# Full sign-off of the routed partition. SIGNOFF_FLAGS passes flags to the
# sign-off command at both levels, such as --release --record for a release.
SIGNOFF_FLAGS ?=
signoff-channel: route-channel
	signoff run signoff/$(PARTITION).toml --out build/signoff/$(PARTITION) $(SIGNOFF_FLAGS)

# Early sign-off on each level, and on the patched top's netlist
early: early-channel early-top early-clear

early-channel: $(CHANNEL_PLACED)
	signoff run signoff/$(PARTITION).toml --early $(CHANNEL_PLACED)

early-top: $(TOP_EARLY_INPUT)
	signoff run signoff/$(TOP).toml --early $(TOP_EARLY_INPUT)

.PHONY: early-clear
early-clear: $(CLEAR_NETLIST)
	signoff run signoff/$(TOP)_$(ECO).toml --early $(abspath $(CLEAR_NETLIST))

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

# Bench and design rules on both levels, and on the patched copy of the ECO
signoff-quick: $(ECO_APPLIED)
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_quick
	signoff run signoff/$(PARTITION).toml --only lock,design,bench,mutants --out build/signoff/$(PARTITION)_quick
	signoff run signoff/$(TOP)_$(ECO).toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_$(ECO)_quick
	$(MAKE) --no-print-directory $(SCAN_APPLIED)
	signoff run signoff/$(TOP)_scan.toml --only lock,design --out build/signoff/$(TOP)_scan_quick
	$(MAKE) --no-print-directory $(GRADE_BENCH_APPLIED)
	signoff run signoff/$(PARTITION)_900.toml --only lock,design --out build/signoff/$(PARTITION)_900_quick
	signoff run signoff/$(TOP)_900.toml --only lock,design --out build/signoff/$(TOP)_900_quick
	$(MAKE) --no-print-directory $(FILL_BENCH_APPLIED)
	signoff run signoff/$(PARTITION)_fill.toml --only lock,design --out build/signoff/$(PARTITION)_fill_quick
	signoff run signoff/$(TOP)_fill.toml --only lock,design --out build/signoff/$(TOP)_fill_quick
	$(MAKE) --no-print-directory $(LINK_BENCH_APPLIED)
	signoff run signoff/$(TOP)_link.toml --only lock,design,bench --out build/signoff/$(TOP)_link_quick
	$(MAKE) --no-print-directory $(DEEP_BENCH_APPLIED)
	signoff run signoff/$(TOP)_deep.toml --only lock,design,bench,mutants --out build/signoff/$(TOP)_deep_quick
	signoff run signoff/$(PARTITION)_deep.toml --only lock,design --out build/signoff/$(PARTITION)_deep_quick

ci: signoff-quick bench-saturate place-channel equivalence-channel early early-scan early-grade early-fill floorplan-check \
    floorplan-check-test scan-map-test route-gate-test top-route-gate-test scan-eco-test grid-current-test \
    mutant-proofs mutant-proofs-test fill-bench-test contract-stall-test early-deep deep-bench-test \
    contract-stall-test-deep contract-grade-test edge-sources-test link-window link-window-test link-registers-test
	@echo "ci: all steps passed"

# Full sign-off of the release 1.1 top, after its ECO on release 1.0's top
.PHONY: signoff-clear
signoff-clear: eco-clear
	flow/quartz_acq/wait_whole_signoff.sh
	signoff run signoff/$(TOP)_$(ECO).toml --out build/signoff/$(TOP)_$(ECO) $(SIGNOFF_FLAGS)

# Every release from a clean checkout to GDS, the sign-off command on each,
# then the project's own checks across the hierarchy: the partition, release
# 1.0's top and its checks, the ECO of release 1.1 on that top and its
# checks, the ECO of release 1.2 on release 1.1's top and its checks, then
# both levels of release 1.3, the 900 MSa/s grade, laid out again in the
# grade's copy, and its checks, then both levels of release 1.4, the
# grade's layouts filled, and its checks, then release 1.4.1, the ECO of
# the link-up register on release 1.4's top, and its checks, and last the
# released layouts of releases 1.0 to 1.4 against their checksums. The
# derivative, whose release is deferred, has its own target,
# signoff-derivative.
# Release 1.4's fill and release 1.4.1's ECO and fill run in the
# background beside the sign-offs, side by side, as soon as the grade's top
# exists. The kit's filler takes up to 19 GB on this top, so it runs on
# one level at a time (FILL_KIT_LOCK), and the other fill steps go on
# beside it. Each sign-off waits for its own fill and then makes it again,
# a no-op when the background made it, so a fill that failed in the
# background is made again there and its failure counts.
# Each step is a make of its own, because the top takes the
# partition's views, and the checks the top's repaired netlist, only when
# they exist as make starts. Every step runs even after a failing one, so
# that every failure of the run is reported.
# Wait while the background is still making the fill in folder $(1), and
# report a failure there, since the sign-off that follows makes it again
BACKGROUND_FILL = \
	while [ -n "$(2)" ] && [ ! -f $(1)/background.status ] && kill -0 $(2) 2> /dev/null; do sleep 20; done; \
	if [ -f $(1)/background.status ] && [ "$$(cat $(1)/background.status)" != 0 ]; then \
	  tail -20 $(1)/background.log; echo "signoff: the fill in $(1) failed in the background and is made again"; \
	fi

# Make the fill target $(2) in the background into folder $(1), and write
# its verdict there
BACKGROUND_START = \
	( if $(MAKE) -k $(2) > $(1)/background.log 2>&1; then verdict=0; else verdict=1; fi; \
	  echo $$verdict > $(1)/background.status ) &

.PHONY: signoff signoff-derivative
signoff:
	status=0; \
	$(MAKE) -k signoff-channel || status=1; \
	$(MAKE) -k signoff-top || status=1; \
	$(MAKE) -k checks scan-top hier-checks floorplan-check-routed || status=1; \
	$(MAKE) -k signoff-clear || status=1; \
	$(MAKE) -k clear-checks clear-layout-test bench-saturate || status=1; \
	$(MAKE) -k signoff-scan || status=1; \
	$(MAKE) -k scan-checks || status=1; \
	$(MAKE) -k signoff-grade-channel || status=1; \
	mkdir -p build/fill build/fill_link; \
	rm -f build/fill/background.status build/fill_link/background.status; \
	fill=""; fill_link=""; \
	if $(MAKE) -k grade-top; then \
	  $(call BACKGROUND_START,build/fill,fill-channel fill-top) fill=$$!; \
	  $(call BACKGROUND_START,build/fill_link,fill-link-own) fill_link=$$!; \
	else status=1; fi; \
	$(MAKE) -k signoff-grade-top || status=1; \
	$(MAKE) -k grade-checks grade-partition-lef-check grade-crossings || status=1; \
	$(call BACKGROUND_FILL,build/fill,$$fill); \
	$(MAKE) -k signoff-fill-channel || status=1; \
	$(MAKE) -k signoff-fill-top || status=1; \
	$(MAKE) -k fill-checks || status=1; \
	$(call BACKGROUND_FILL,build/fill_link,$$fill_link); \
	$(MAKE) -k signoff-link || status=1; \
	$(MAKE) -k link-checks link-layout-test link-bench-runs random-seeds-link link-window link-window-test \
	  link-registers-test || status=1; \
	$(MAKE) -k released-layouts released-layouts-test || status=1; \
	exit $$status

# The deep-FIFO derivative from a clean checkout: the grade's partition,
# the derivative's top laid out and filled, both levels signed off, and the
# derivative's checks
signoff-derivative:
	status=0; \
	$(MAKE) -k grade-channel || status=1; \
	$(MAKE) -k signoff-deep || status=1; \
	$(MAKE) -k deep-checks deep-crossings || status=1; \
	exit $$status

# Release 1.4: the grade's routed levels with fill in their GDS, each
# signed off with the kit's density rules, the top with release 1.4's bench
.PHONY: signoff-fill-channel signoff-fill-top fill-checks
signoff-fill-channel: grade-channel
	$(MAKE) --no-print-directory fill-channel
	signoff run signoff/$(PARTITION)_fill.toml --out build/signoff/$(PARTITION)_fill $(SIGNOFF_FLAGS)

signoff-fill-top: grade-top $(FILL_BENCH_APPLIED)
	$(MAKE) --no-print-directory fill-top
	flow/quartz_acq/wait_whole_signoff.sh
	signoff run signoff/$(TOP)_fill.toml --out build/signoff/$(TOP)_fill $(SIGNOFF_FLAGS)

# The project's checks of release 1.4: the twelve bench runs in the
# four-state simulator, the random test over seeds 1 to 20 at both periods,
# the memory contract and its too-long stall, the bench's bad cases, the
# mutant proofs and their bad cases, the grid's current density at both
# levels on the sign-off's IR runs, and both levels timed flat with their
# fill. Each runs even after a failing one.
FILL_CHECK_TARGETS := fill-bench-runs random-seeds-fill contract-phase contract-stall-test fill-bench-test \
  mutant-proofs mutant-proofs-test grid-current grid-current-test fill-timing
fill-checks:
	@failed=""; \
	for check in $(FILL_CHECK_TARGETS); do \
	  echo "fill checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "fill checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL fill checks:$$failed"; exit 1; fi; \
	echo "PASS fill checks: $(FILL_CHECK_TARGETS)"

# The ECO's own checks of its edit list, splice, held wires and frozen except
# list, each on a bad case made from the ECO's outputs
.PHONY: clear-layout-test
clear-layout-test: $(CLEAR)/final/$(TOP).def
	tests/clear_layout_fails.sh $(CLEAR) $(CLEAR)/test_layout

# Hand-off views of both levels
#
# Each level is built through its own targets, in a make of its own as for
# sign-off, because the top takes the partition's views only when they exist
# as make starts. Then both levels' wires are extracted, the stand-alone
# constraints are written and checked against the project's, and every view
# is gathered in build/handoff with a manifest. Every input is a variable,
# so that the steps after the layouts can also run on a copy of them, or on
# release 1.1's top, whose hand-off is gathered beside release 1.0's.
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CHANNEL_FINAL ?= $(CHANNEL)/final
HANDOFF_CHANNEL_VIEWS ?= $(CHANNEL)/handoff_views
HANDOFF_TOP_FINAL ?= build/top/eco
HANDOFF_TOP_VIEWS ?= build/top/views
HANDOFF_WIRES ?= build/hier/wires
HANDOFF_FINAL_$(PARTITION) = $(HANDOFF_CHANNEL_FINAL)
HANDOFF_FINAL_$(TOP) = $(HANDOFF_TOP_FINAL)
HANDOFF_VIEWS_$(PARTITION) = $(HANDOFF_CHANNEL_VIEWS)
HANDOFF_VIEWS_$(TOP) = $(HANDOFF_TOP_VIEWS)
HANDOFF_TIMER := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_SCRIPTS := scripts/handoff_design.tcl scripts/handoff_sdc.tcl
HANDOFF_CORNER_WIRES := slow:slow typ:nominal fast:fast

# Runs and commits for the manifest
HANDOFF_RUN ?= handoff
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null || echo unknown)
HANDOFF_LAYOUT_RUN ?= $(HANDOFF_RUN)
HANDOFF_LAYOUT_COMMIT ?= $(HANDOFF_COMMIT)
HANDOFF_TOP_VIEWS_RUN ?= $(HANDOFF_LAYOUT_RUN)
HANDOFF_TOP_VIEWS_COMMIT ?= $(HANDOFF_LAYOUT_COMMIT)

# Extracted wires of a level at every corner, and the settings that read them
HANDOFF_SPEFS = $(foreach pair,$(HANDOFF_CORNER_WIRES),$(HANDOFF_WIRES)/$(1)_$(lastword $(subst :, ,$(pair))).spef)
HANDOFF_LEVEL_ENV = HANDOFF_LEVEL=$(1) HANDOFF_CHANNEL_VIEWS=$(HANDOFF_CHANNEL_VIEWS) \
  HANDOFF_SPEF_SLOW=$(HANDOFF_WIRES)/$(1)_slow.spef HANDOFF_SPEF_TYP=$(HANDOFF_WIRES)/$(1)_nominal.spef \
  HANDOFF_SPEF_FAST=$(HANDOFF_WIRES)/$(1)_fast.spef

.PHONY: handoff handoff-views handoff-sdc handoff-sdc-check handoff-sdc-test handoff-accuracy handoff-accuracy-one

handoff:
	$(MAKE) route-channel
	$(MAKE) views-top
	$(MAKE) handoff-views
	$(MAKE) handoff-clear
	$(MAKE) handoff-scan
	$(MAKE) handoff-grade
	$(MAKE) handoff-fill
	$(MAKE) handoff-link
	$(MAKE) handoff-deep

# Stand-alone constraints of each level and mode, with the reference pins
# of the routed layout found at the slow and fast corners, where the plan
# meets setup and hold
# The project's constraints of each level and mode, by the file name's stem
HANDOFF_SDC_STEM_$(PARTITION) := constraints/$(PARTITION)_
HANDOFF_SDC_STEM_$(TOP) ?= constraints/$(TOP)_
HANDOFF_SDCS := $(foreach level,$(PARTITION) $(TOP),$(foreach mode,func shift,$(HANDOFF_WORK)/sdc/$(level)_$(mode).sdc))
HANDOFF_GENERATE = $(call HANDOFF_LEVEL_ENV,$(1)) HANDOFF_CORNERS="slow fast" HANDOFF_DEF=$< \
  HANDOFF_SDC=$(word 2,$^) HANDOFF_OUT=$@ $(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(@:.sdc=.log) 2>&1 \
  || { tail -20 $(@:.sdc=.log); exit 1; }; grep "^handoff sdc" $(@:.sdc=.log)

handoff-sdc: $(HANDOFF_SDCS)

$(HANDOFF_WORK)/sdc/$(PARTITION)_%.sdc: $(HANDOFF_CHANNEL_FINAL)/$(PARTITION).def constraints/$(PARTITION)_%.sdc \
  $(call HANDOFF_SPEFS,$(PARTITION)) $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	$(call HANDOFF_GENERATE,$(PARTITION))

$(HANDOFF_WORK)/sdc/$(TOP)_%.sdc: $(HANDOFF_TOP_FINAL)/$(TOP).def $(HANDOFF_SDC_STEM_$(TOP))%.sdc \
  $(call HANDOFF_SPEFS,$(TOP)) $(HANDOFF_CHANNEL_VIEWS)/$(PARTITION).lef $(HANDOFF_SCRIPTS)
	mkdir -p $(@D)
	$(call HANDOFF_GENERATE,$(TOP))

# The same worst slacks from the stand-alone constraints as from the
# project's, on each level's netlist and wires
HANDOFF_COMPARED := $(HANDOFF_WORK)/compare/passed
HANDOFF_COMPARE = $(call HANDOFF_LEVEL_ENV,$(1)) HANDOFF_NETLIST=$(HANDOFF_FINAL_$(1))/$(1).v \
  HANDOFF_TIMER="$(HANDOFF_TIMER)" scripts/handoff_sdc_compare.sh $(HANDOFF_WORK)/compare $(1) \
  $(foreach mode,func shift,$(mode):$(HANDOFF_SDC_STEM_$(1))$(mode).sdc:$(HANDOFF_WORK)/sdc/$(1)_$(mode).sdc)

handoff-sdc-check: $(HANDOFF_COMPARED)

$(HANDOFF_COMPARED): $(HANDOFF_SDCS) scripts/handoff_slacks.tcl scripts/handoff_sdc_compare.sh
	rm -f $@
	$(call HANDOFF_COMPARE,$(PARTITION))
	$(call HANDOFF_COMPARE,$(TOP))
	touch $@

# The comparison on its bad cases
handoff-sdc-test: $(HANDOFF_CHANNEL_FINAL)/$(PARTITION).v $(call HANDOFF_SPEFS,$(PARTITION))
	$(call HANDOFF_LEVEL_ENV,$(PARTITION)) HANDOFF_NETLIST=$< HANDOFF_TIMER="$(HANDOFF_TIMER)" \
	  tests/handoff_sdc_fails.sh $(HANDOFF_WORK)/test_sdc

# Liberty views against each level's routed timing at every corner. The
# wires are the hand-off's, or with HANDOFF_ACCURACY_WIRES = final the
# level's own SPEF from which its views were written.
HANDOFF_ACCURACY_LEVELS ?= $(PARTITION) $(TOP)
HANDOFF_ACCURACY_WIRES ?= extracted
HANDOFF_ACCURACY_OUT ?= $(HANDOFF_WORK)/accuracy
HANDOFF_ACCURACY_SPEF = $(if $(filter final,$(HANDOFF_ACCURACY_WIRES)),$(HANDOFF_FINAL_$(1))/$(1).spef,$(HANDOFF_WIRES)/$(1)_$(2).spef)
HANDOFF_ACCURACY_RUN = $(call HANDOFF_LEVEL_ENV,$(1)) HANDOFF_NETLIST=$(HANDOFF_FINAL_$(1))/$(1).v \
  ACCURACY_SDC=constraints/$(1)_func.sdc ACCURACY_VALUES=$(HANDOFF_ACCURACY_OUT)/$(1)_$(2).values

handoff-accuracy: $(foreach level,$(HANDOFF_ACCURACY_LEVELS),$(HANDOFF_VIEWS_$(level))/$(level).lef \
  $(HANDOFF_FINAL_$(level))/$(level).v $(if $(filter final,$(HANDOFF_ACCURACY_WIRES)),,$(call HANDOFF_SPEFS,$(level))))
	mkdir -p $(HANDOFF_ACCURACY_OUT)
	for level in $(HANDOFF_ACCURACY_LEVELS); do \
	  case $$level in $(PARTITION)) views=$(HANDOFF_CHANNEL_VIEWS);; *) views=$(HANDOFF_TOP_VIEWS);; esac; \
	  for pair in $(HANDOFF_CORNER_WIRES); do \
	    corner=$${pair%%:*}; wires=$${pair##*:}; \
	    table=$(HANDOFF_ACCURACY_OUT)/$${level}_$$corner.txt; \
	    echo "accuracy: $$level at $$corner, view $$views/$${level}_$$corner.lib"; \
	    $(MAKE) --no-print-directory handoff-accuracy-one HANDOFF_ACCURACY_LEVEL=$$level \
	      HANDOFF_ACCURACY_CORNER=$$corner HANDOFF_ACCURACY_CORNER_WIRES=$$wires HANDOFF_ACCURACY_VIEWS=$$views \
	      > $$table.log 2>&1 || { tail -20 $$table.log; exit 1; }; \
	    grep -E "^(level|$$level) " $$table.log > $$table; \
	    awk 'NR > 1 { key = $$3 " " $$5; size = $$8 < 0 ? -$$8 : $$8; count[key]++; sum[key] += $$8; \
	      if (size > worst[key]) worst[key] = size } \
	      END { for (key in count) printf "  %-24s %3d samples, mean %7.1f ps, worst %7.1f ps\n", key, count[key], \
	        sum[key] / count[key], worst[key] }' $$table | sort; \
	  done; \
	done

handoff-accuracy-one:
	@$(call HANDOFF_ACCURACY_RUN,$(HANDOFF_ACCURACY_LEVEL),$(HANDOFF_ACCURACY_CORNER)) ACCURACY_SIDE=view \
	  ACCURACY_VIEW=$(HANDOFF_ACCURACY_VIEWS)/$(HANDOFF_ACCURACY_LEVEL)_$(HANDOFF_ACCURACY_CORNER).lib \
	  ACCURACY_VIEW_LEF=$(HANDOFF_ACCURACY_VIEWS)/$(HANDOFF_ACCURACY_LEVEL).lef \
	  $(HANDOFF_TIMER) scripts/view_accuracy.tcl
	@$(call HANDOFF_ACCURACY_RUN,$(HANDOFF_ACCURACY_LEVEL),$(HANDOFF_ACCURACY_CORNER)) ACCURACY_SIDE=routed \
	  HANDOFF_CORNERS=$(HANDOFF_ACCURACY_CORNER) \
	  HANDOFF_SPEF_$(shell echo $(HANDOFF_ACCURACY_CORNER) | tr a-z A-Z)=$(call HANDOFF_ACCURACY_SPEF,$(HANDOFF_ACCURACY_LEVEL),$(HANDOFF_ACCURACY_CORNER_WIRES)) \
	  $(HANDOFF_TIMER) scripts/view_accuracy.tcl 2>&1 | grep -v -E "^\[(INFO|WARNING) (ODB|ORD|STA-16)|^  (sg13g2|RM_)|^handoff: "

# Gather the views, the wires of every corner and the stand-alone
# constraints. The typical corner takes the nominal extraction.
HANDOFF_VIEW_FILES = $(addprefix $(HANDOFF_FINAL_$(1))/$(1).,gds v) $(HANDOFF_VIEWS_$(1))/$(1).lef \
  $(foreach corner,slow typ fast,$(HANDOFF_VIEWS_$(1))/$(1)_$(corner).lib)

handoff-views: $(foreach level,$(PARTITION) $(TOP),$(call HANDOFF_VIEW_FILES,$(level)) $(call HANDOFF_SPEFS,$(level))) \
  $(HANDOFF_SDCS) $(HANDOFF_COMPARED)
	rm -rf $(HANDOFF)/MANIFEST $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP)
	manifest=$(HANDOFF)/MANIFEST; \
	printf "Quartz-ACQ hand-off, gathered by run %s at commit %s\n\n" $(HANDOFF_RUN) $(HANDOFF_COMMIT) > $$manifest; \
	printf "%-34s %-16s %-12s %s\n" file sha256 run commit >> $$manifest; \
	add() { cp $$1 $(HANDOFF)/$$2; \
	  printf "%-34s %-16s %-12s %s\n" $$2 $$(sha256sum $(HANDOFF)/$$2 | cut -c1-16) $$3 $$4 >> $$manifest; }; \
	for level in $(PARTITION) $(TOP); do \
	  case $$level in \
	    $(PARTITION)) final=$(HANDOFF_CHANNEL_FINAL); views=$(HANDOFF_CHANNEL_VIEWS); \
	      views_run="$(HANDOFF_LAYOUT_RUN) $(HANDOFF_LAYOUT_COMMIT)";; \
	    *) final=$(HANDOFF_TOP_FINAL); views=$(HANDOFF_TOP_VIEWS); \
	      views_run="$(HANDOFF_TOP_VIEWS_RUN) $(HANDOFF_TOP_VIEWS_COMMIT)";; \
	  esac; \
	  add $$final/$$level.gds $$level/$$level.gds $(HANDOFF_LAYOUT_RUN) $(HANDOFF_LAYOUT_COMMIT); \
	  add $$final/$$level.v $$level/$$level.v $(HANDOFF_LAYOUT_RUN) $(HANDOFF_LAYOUT_COMMIT); \
	  add $$views/$$level.lef $$level/$$level.lef $$views_run; \
	  for corner in slow typ fast; do add $$views/$${level}_$$corner.lib $$level/$${level}_$$corner.lib $$views_run; done; \
	  for pair in $(HANDOFF_CORNER_WIRES); do \
	    add $(HANDOFF_WIRES)/$${level}_$${pair##*:}.spef $$level/$${level}_$${pair%%:*}.spef \
	      $(HANDOFF_LAYOUT_RUN) $(HANDOFF_LAYOUT_COMMIT); \
	  done; \
	  for mode in func shift; do \
	    add $(HANDOFF_WORK)/sdc/$${level}_$$mode.sdc $$level/$${level}_$$mode.sdc $(HANDOFF_RUN) $(HANDOFF_COMMIT); \
	  done; \
	done
	cat $(HANDOFF)/MANIFEST

# Release 1.3's hand-off beside the earlier ones: both levels of the grade,
# gathered in its copy, with the chain description that the shift
# simulation checked. The top's LEF must stay release 1.0's.
GRADE_HANDOFF := build/handoff/release-1.3
.PHONY: handoff-grade
handoff-grade: grade-copy
	$(GRADE_MAKE) views-top
	$(MAKE) --no-print-directory grade-lef-check
	$(GRADE_MAKE) scan-map $(GRADE_CHECK_SETTINGS)
	$(GRADE_MAKE) handoff-views HANDOFF=$(abspath $(GRADE_HANDOFF)) HANDOFF_RUN=$(HANDOFF_RUN) \
	  HANDOFF_COMMIT=$(HANDOFF_COMMIT)
	cp $(GRADE)/build/checks/grade_scan/chains.map $(GRADE_HANDOFF)/$(TOP)/$(TOP)_chains.txt
	printf "%-34s %-16s %-12s %s\n" $(TOP)/$(TOP)_chains.txt \
	  $$(sha256sum $(GRADE_HANDOFF)/$(TOP)/$(TOP)_chains.txt | cut -c1-16) $(HANDOFF_RUN) $(HANDOFF_COMMIT) \
	  >> $(GRADE_HANDOFF)/MANIFEST
	tail -1 $(GRADE_HANDOFF)/MANIFEST

# Hand-off of a filled release, gathered in a layout copy: $(1) the copy's
# make, $(2) its folder, $(3) the hand-off folder, $(4) the folder of the
# filled GDS, $(5) the copy's scan check folder. The views of both levels
# are gathered in the copy, with the chain description that the shift
# simulation checked and each level's filled GDS in place of its routed one.
define HANDOFF_FILLED
	$(1) views-top
	$(1) scan-map SCAN_TOP=build/top/eco SCAN_CHECKS=$(5) \
	  SCAN_PARTITION_NETLIST=build/channel/final/$(PARTITION).v
	$(1) handoff-views HANDOFF=$(abspath $(3)) HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT)
	$(call HANDOFF_ADD_FILLED,$(3),$(4),$(2)/$(5)/chains.map)
endef

# Add the chain map $(3) to the hand-off set $(1) and put the filled GDS of
# both levels from $(2) in place of the routed ones in it and its manifest
define HANDOFF_ADD_FILLED
	cp $(3) $(1)/$(TOP)/$(TOP)_chains.txt
	printf "%-34s %-16s %-12s %s\n" $(TOP)/$(TOP)_chains.txt \
	  $$(sha256sum $(1)/$(TOP)/$(TOP)_chains.txt | cut -c1-16) $(HANDOFF_RUN) $(HANDOFF_COMMIT) \
	  >> $(1)/MANIFEST
	for level in $(PARTITION) $(TOP); do \
	  cp $(2)/$$level.gds $(1)/$$level/$$level.gds; \
	  line=$$(printf "%-34s %-16s %-12s %s" $$level/$$level.gds \
	    $$(sha256sum $(1)/$$level/$$level.gds | cut -c1-16) $(HANDOFF_RUN) $(HANDOFF_COMMIT)); \
	  awk -v name=$$level/$$level.gds -v line="$$line" '$$1 == name { print line; found = 1; next } { print } \
	    END { exit !found }' $(1)/MANIFEST > $(1)/MANIFEST.new \
	    || { echo "handoff: no line for $$level/$$level.gds in the manifest"; exit 1; }; \
	  mv $(1)/MANIFEST.new $(1)/MANIFEST; \
	done
	cat $(1)/MANIFEST
endef

# Release 1.4's hand-off: release 1.3's views of both levels, whose top LEF
# must stay release 1.0's, with the filled GDS
FILL_HANDOFF := build/handoff/release-1.4
.PHONY: handoff-fill
handoff-fill: grade-copy
	$(MAKE) --no-print-directory fill-channel fill-top
	$(GRADE_MAKE) views-top
	$(MAKE) --no-print-directory grade-lef-check
	$(call HANDOFF_FILLED,$(GRADE_MAKE),$(GRADE),$(FILL_HANDOFF),$(FILLED),build/checks/grade_scan)

# Release 1.5's hand-off: the derivative's top with its own outline, pins
# and supply pins, over the grade's partition with the derivative's fill
DEEP_HANDOFF := build/handoff/release-1.5
.PHONY: handoff-deep
handoff-deep: deep-copy
	$(MAKE) --no-print-directory fill-deep
	$(call HANDOFF_FILLED,$(DEEP_MAKE),$(DEEP),$(DEEP_HANDOFF),$(DEEP_FILLED),build/checks/deep_scan)

# Committed layout pictures, drawn from the routed databases and scaled down
.PHONY: pictures
pictures: build/top/eco/$(TOP).def $(CHANNEL)/final/$(PARTITION).png
	QT_QPA_PLATFORM=offscreen TOP_PLACE=build/top/eco TOP_CHANNEL_LEF=$(CHANNEL)/views/$(PARTITION).lef \
	  openroad -no_init -exit flow/quartz_acq/picture.tcl
	convert build/top/eco/$(TOP).png -resize 1200x doc/images/$(TOP).png
	convert $(CHANNEL)/final/$(PARTITION).png -resize 700x -colors 64 runs/$(PARTITION).png

# Skew and hold across each crossing of a layout copy's chains between
# clock roots, in shift at both corners, on the routed levels' extracted
# wires: $(1) the copy's make, $(2) its folder, $(3) its scan check folder
define CHAIN_CROSSINGS
	$(1) scan-map SCAN_TOP=build/top/eco SCAN_CHECKS=$(3) SCAN_PARTITION_NETLIST=build/channel/final/$(PARTITION).v
	$(1) build/hier/wires/$(TOP)_slow.spef build/hier/wires/$(TOP)_fast.spef \
	  build/hier/wires/$(PARTITION)_slow.spef build/hier/wires/$(PARTITION)_fast.spef
	cd $(2) && for corner in slow fast; do \
	  CHAIN_MAP=$(3)/chains.map FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) \
	    FLAT_TOP_NETLIST=build/top/eco/$(TOP).v FLAT_PARTITION_NETLIST=build/channel/final/$(PARTITION).v \
	    FLAT_TOP_SPEF=build/hier/wires/$(TOP)_$$corner.spef FLAT_PARTITION_SPEF=build/hier/wires/$(PARTITION)_$$corner.spef \
	    FLAT_MODE=shift FLAT_CORNER=$$corner FLAT_SDC=constraints/$(TOP)_shift.sdc \
	    $(HIER_TIMER) scripts/chain_crossings.tcl > $(3)/crossings_$$corner.log 2>&1 || status=1; \
	  grep "^chain crossings" $(3)/crossings_$$corner.log; \
	done; exit $${status:-0}
endef

.PHONY: grade-crossings deep-crossings
grade-crossings: grade-copy
	$(call CHAIN_CROSSINGS,$(GRADE_MAKE),$(GRADE),build/checks/grade_scan)

deep-crossings: deep-copy
	$(call CHAIN_CROSSINGS,$(DEEP_MAKE),$(DEEP),build/checks/deep_scan)

# The crossing check on a bad map, whose first crossing names a flop that
# the netlist does not hold: it must fail
.PHONY: grade-crossings-test
grade-crossings-test: grade-crossings
	cd $(GRADE) && sed '0,/^crossing /s/^\(crossing .*\) \([^ ]*\)$$/\1 \2_missing/' \
	  build/checks/grade_scan/chains.map > build/checks/grade_scan/bad_crossing.map
	cd $(GRADE) && grep -q "_missing$$" build/checks/grade_scan/bad_crossing.map
	cd $(GRADE) && if CHAIN_MAP=build/checks/grade_scan/bad_crossing.map FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) \
	    FLAT_TOP_NETLIST=build/top/eco/$(TOP).v FLAT_PARTITION_NETLIST=build/channel/final/$(PARTITION).v \
	    FLAT_TOP_SPEF=build/hier/wires/$(TOP)_fast.spef FLAT_PARTITION_SPEF=build/hier/wires/$(PARTITION)_fast.spef \
	    FLAT_MODE=shift FLAT_CORNER=fast FLAT_SDC=constraints/$(TOP)_shift.sdc \
	    $(HIER_TIMER) scripts/chain_crossings.tcl > build/checks/grade_scan/bad_crossing.log 2>&1; then \
	  echo "chain crossings: the bad map passed, it must fail"; exit 1; fi
	grep "FAIL" $(GRADE)/build/checks/grade_scan/bad_crossing.log
	@echo "PASS chain crossings test: the bad map failed as it must"

# The grade's sustained workload at RTL and on its routed netlists, with its
# bench at 6.666 ns
GRADE_WORKLOAD_SETTINGS = WORKLOAD=build/workload_grade WORKLOAD_PERIOD_NS=6.666 \
  WORKLOAD_RTL_DIR=$(GRADE_BENCH_COPY)/rtl WORKLOAD_BENCH_DIR=$(GRADE_BENCH_COPY)/tb \
  WORKLOAD_TOP_NETLIST=$(GRADE)/build/top/eco/$(TOP).v \
  WORKLOAD_PARTITION_NETLIST=$(GRADE)/build/channel/final/$(PARTITION).v
.PHONY: workload-grade-seeds workload-grade-gates
workload-grade-seeds: $(GRADE_BENCH_APPLIED)
	$(MAKE) --no-print-directory workload-seeds $(GRADE_WORKLOAD_SETTINGS)

workload-grade-gates: $(GRADE_BENCH_APPLIED)
	@$(call HIER_NEED,$(GRADE)/build/top/eco/$(TOP).v $(GRADE)/build/channel/final/$(PARTITION).v,workload)
	$(MAKE) --no-print-directory workload-gates $(GRADE_WORKLOAD_SETTINGS)

# DRC of the grade's top with the kit's extra rule decks as well, which its
# configuration leaves out. Run it alone, in the background.
GRADE_DRC_EXTRA := build/drc_extra_grade
.PHONY: drc-extra-grade
drc-extra-grade:
	@$(call HIER_NEED,$(GRADE)/build/top/eco/$(TOP).gds,extra DRC)
	rm -rf $(GRADE_DRC_EXTRA)
	mkdir -p $(GRADE_DRC_EXTRA)
	cp $(GRADE)/build/top/eco/$(TOP).def $(GRADE)/build/top/eco/$(TOP).gds $(GRADE_DRC_EXTRA)/
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	  -e 's|build/grade/build/top/eco/$(TOP)\.|$(GRADE_DRC_EXTRA)/$(TOP).|' \
	  -e '1i patience = $(TOP_DRC_PATIENCE)' signoff/$(TOP)_900.toml > $(GRADE_DRC_EXTRA)/$(TOP)_900.toml
	grep -qx "extra_rules = true" $(GRADE_DRC_EXTRA)/$(TOP)_900.toml
	signoff run $(GRADE_DRC_EXTRA)/$(TOP)_900.toml --only drc --out build/signoff/$(TOP)_900_drc_extra

# The grade's top LEF against release 1.0's: the same outline, pins, pin
# shapes and order and obstructions. The antenna figures of each pin come
# from the grade's own wiring behind it, so they are left out.
.PHONY: grade-lef-check
grade-lef-check:
	@$(call HIER_NEED,$(CLEAR_RELEASE_LEF) $(GRADE)/build/top/views/$(TOP).lef,lef compare)
	@sha=$$(sha256sum $(CLEAR_RELEASE_LEF) | cut -c1-16); [ "$$sha" = $(CLEAR_RELEASE_LEF_SHA) ] \
	  || { echo "lef compare: $(CLEAR_RELEASE_LEF) is not release 1.0's LEF (sha256 $$sha, not $(CLEAR_RELEASE_LEF_SHA))"; \
	       echo "lef compare: FAIL"; exit 1; }
	scripts/lef_compare.py --own-antenna $(CLEAR_RELEASE_LEF) $(GRADE)/build/top/views/$(TOP).lef \
	  | tee $(GRADE)/build/top/views/lef_compare.log

# The grade's partition LEF against the released partition's, in the same
# way: its pins stand where the released partition has them
.PHONY: grade-partition-lef-check
grade-partition-lef-check:
	@$(call HIER_NEED,$(CHANNEL)/views/$(PARTITION).lef $(GRADE)/build/channel/views/$(PARTITION).lef,lef compare)
	scripts/lef_compare.py --own-antenna $(CHANNEL)/views/$(PARTITION).lef $(GRADE)/build/channel/views/$(PARTITION).lef \
	  | tee $(GRADE)/build/channel/views/lef_compare.log

# Picture of the grade's routed top
.PHONY: picture-grade
picture-grade:
	@$(call HIER_NEED,$(GRADE)/build/top/eco/$(TOP).def $(GRADE)/build/channel/views/$(PARTITION).lef,picture)
	QT_QPA_PLATFORM=offscreen TOP_PLACE=$(GRADE)/build/top/eco TOP_CHANNEL_LEF=$(GRADE)/build/channel/views/$(PARTITION).lef \
	  openroad -no_init -exit flow/quartz_acq/picture.tcl
	convert $(GRADE)/build/top/eco/$(TOP).png -resize 1200x doc/images/$(TOP)_900.png

# DRC of the release 1.1 top with the kit's extra rule decks as well, as
# drc-extra-top runs it on release 1.0's top
CLEAR_DRC_EXTRA := $(CLEAR)/drc_extra
.PHONY: drc-extra-clear
drc-extra-clear: $(CLEAR)/final/$(TOP).gds
	rm -rf $(CLEAR_DRC_EXTRA)
	mkdir -p $(CLEAR_DRC_EXTRA)
	cp $(CLEAR)/final/$(TOP).def $(CLEAR)/final/$(TOP).gds $(CLEAR_DRC_EXTRA)/
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	  -e 's|build/clear/final/$(TOP)\.|$(CLEAR_DRC_EXTRA)/$(TOP).|' \
	  -e '1i patience = $(TOP_DRC_PATIENCE)' signoff/$(TOP)_$(ECO).toml > $(CLEAR_DRC_EXTRA)/$(TOP)_$(ECO).toml
	grep -qx "extra_rules = true" $(CLEAR_DRC_EXTRA)/$(TOP)_$(ECO).toml
	signoff run $(CLEAR_DRC_EXTRA)/$(TOP)_$(ECO).toml --only drc --out build/signoff/$(TOP)_$(ECO)_drc_extra

# Picture of the release 1.1 ECO: its new cells and rerouted nets on the top
.PHONY: picture-clear
picture-clear: $(CLEAR)/final/$(TOP).def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_NETS=$(CLEAR)/eco/work/changed_nets.txt \
	  PICTURE_CHANNEL_LEF=$(CHANNEL)/views/$(PARTITION).lef PICTURE_FILE=$(CLEAR)/final/$(TOP)_eco.png \
	  openroad -no_init -exit flow/quartz_acq/clear_picture.tcl
	convert $(CLEAR)/final/$(TOP)_eco.png -resize 1200x runs/eco-1.png

clean:
	rm -rf $(CHANNEL)
