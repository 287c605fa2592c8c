# Release 1.5: fill, sign-off and checks of the deep-FIFO derivative

DEEP_FILLED := build/fill_deep
DEEP_DECAP := build/decap_deep
DEEP_TOP := $(DEEP)/build/top/eco
DEEP_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Fill of both levels with release 1.4's generators and rules: the grade's
# routed partition filled again around the derivative's top shapes, and the
# derivative's top with decap cells in its open rows
DEEP_FILL_SETTINGS = FILLED=$(DEEP_FILLED) DECAP=$(DEEP_DECAP) TOP_FIFO_MACRO=$(DEEP_FIFO) \
  FILLED_TOP_DESIGN=$(DEEP_TOP)/$(TOP).gds FILLED_TOP_DEF=$(DEEP_TOP)/$(TOP).def \
  DECAP_LEFS="$(DEEP_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(DEEP_KIT)/sg13g2_sram/lef/$(DEEP_FIFO).lef \
    $(GRADE)/build/channel/handoff_views/$(PARTITION).lef"

.PHONY: fill-deep signoff-deep early-deep deep-checks fill-timing-deep grid-current-deep trunk-arrivals-deep

fill-deep: deep-top
	$(MAKE) --no-print-directory fill-channel fill-top $(DEEP_FILL_SETTINGS)

# The partition filled again for the derivative is signed off first: the
# top's sign-off takes that run as the proof that its partition cell is
# clean. The configuration's feed points must be the strap ends of the DEF
# that it names, which the edge feed's script finds.
signoff-deep: deep-top $(DEEP_BENCH_APPLIED)
	$(MAKE) --no-print-directory fill-deep
	sources=$$(scripts/edge_sources.py $(DEEP_DECAP)/$(TOP).def) && \
	  diff <(echo "$$sources") <(sed '1,/^\[power\]/d' signoff/$(TOP)_deep.toml) \
	  || { echo "deep: signoff/$(TOP)_deep.toml has other [power] sources than $(DEEP_DECAP)/$(TOP).def"; exit 1; }
	flow/quartz_acq/wait_whole_signoff.sh
	status=0; \
	signoff run signoff/$(PARTITION)_deep.toml --out build/signoff/$(PARTITION)_deep $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/$(TOP)_deep.toml --out build/signoff/$(TOP)_deep $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Early sign-off on the derivative's synthesized top
early-deep: deep-copy
	$(DEEP_MAKE) synth-top
	signoff run signoff/$(TOP)_deep.toml --early $(abspath $(DEEP))/build/top/synth/$(TOP).v

# Timing across both levels with their fill, in the derivative's copy
fill-timing-deep:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING=build/fill_timing_deep FILL_TIMING_GDS=$(DEEP_FILLED) \
	  FILL_TIMING_COPY=$(DEEP) FILL_TIMING_TOP=$(DEEP_TOP) FILL_TIMING_TOP_DEF=$(DEEP_DECAP)/$(TOP).def \
	  TOP_FIFO_MACRO=$(DEEP_FIFO)

# Current density of the grid on the derivative's IR run with its edge feed
grid-current-deep:
	$(MAKE) --no-print-directory grid-current GRID_CURRENT=build/grid_current_deep \
	  GRID_CURRENT_CHANNEL_SIGNOFF=build/signoff/$(PARTITION)_deep \
	  GRID_CURRENT_TOP_SIGNOFF=build/signoff/$(TOP)_deep GRID_CURRENT_TOP_DEF=$(DEEP_DECAP)/$(TOP).def

# Arrivals along the scan_clk trunk, whose repeaters are the grade's
trunk-arrivals-deep:
	$(MAKE) --no-print-directory trunk-arrivals TRUNK_OUT=build/checks_deep/trunk_arrivals \
	  TRUNK_TOP=$(DEEP_TOP) TRUNK_WIRES=$(DEEP)/build/hier/wires

# The project's checks on the derivative. In its copy: the four-state run of
# the top's RTL and of both routed netlists, the shift through every chain
# of the routed top and the map check on its bad cases, flat timing in both
# modes at both corners, insertion and skew at both corners, and the
# partition's utilization. Then the top's floorplan and its bad cases, the
# trunk's arrivals, timing with fill, the grid's current density, the
# bench's contract phase, its too-long stall, the random seeds, the bench's
# other runs and bad cases, and the workload at RTL and on the routed
# netlists. Each runs even after a failing one.
DEEP_COPY_CHECKS := xcheck xcheck-gates scan-flush scan-top-map-test hier-checks
DEEP_CHECK_SETTINGS := SCAN_TOP=build/top/eco SCAN_CHECKS=build/checks/deep_scan \
  SCAN_PARTITION_NETLIST=build/channel/final/$(PARTITION).v XCHECK_TOP_NETLIST=build/top/eco/$(TOP).v \
  XCHECK_PARTITION=build/channel/final/$(PARTITION).v XCHECK_LIST=tests/xcheck_deep.f
DEEP_CHECKS := floorplan-check-deep floorplan-check-deep-test trunk-arrivals-deep fill-timing-deep grid-current-deep \
  contract-phase-deep contract-stall-test-deep contract-grade-test random-seeds-deep deep-bench-runs deep-bench-test \
  mutant-proofs-deep mutant-proofs-deep-test workload-deep-seeds workload-deep-gates

deep-checks: deep-copy
	@failed=""; \
	for check in $(DEEP_COPY_CHECKS); do \
	  echo "deep checks: $$check"; \
	  start=$$(date +%s); \
	  if $(DEEP_MAKE) $$check $(DEEP_CHECK_SETTINGS); then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "deep checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	for check in $(DEEP_CHECKS); do \
	  echo "deep checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "deep checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL deep checks:$$failed"; exit 1; fi; \
	echo "PASS deep checks: $(DEEP_COPY_CHECKS) $(DEEP_CHECKS)"

# Committed pictures of the derivative's routed and placed top, scaled down
.PHONY: pictures-deep
pictures-deep:
	QT_QPA_PLATFORM=offscreen TOP_PLACE=$(DEEP_TOP) TOP_CHANNEL_LEF=$(GRADE)/build/channel/views/$(PARTITION).lef \
	  TOP_FIFO_MACRO=$(DEEP_FIFO) openroad -no_init -exit flow/quartz_acq/picture.tcl
	convert $(DEEP_TOP)/$(TOP).png -resize 1200x doc/images/$(TOP)_deep.png
	convert $(DEEP)/build/top/place/$(TOP).png -resize 1200x -colors 64 runs/deep-1.png

# The sustained workload at RTL over five seeds and on the derivative's
# routed netlists (its top with the grade's partition in every u_chanN),
# with its bench at 6.666 ns and the 1024x32 FIFO's model
DEEP_WORKLOAD_SETTINGS = WORKLOAD=build/workload_deep WORKLOAD_PERIOD_NS=6.666 TOP_FIFO_MACRO=$(DEEP_FIFO) \
  WORKLOAD_RTL_DIR=$(DEEP_BENCH_COPY)/rtl WORKLOAD_BENCH_DIR=$(DEEP_BENCH_COPY)/tb \
  WORKLOAD_TOP_NETLIST=$(DEEP_TOP)/$(TOP).v WORKLOAD_PARTITION_NETLIST=$(GRADE)/build/channel/final/$(PARTITION).v
.PHONY: workload-deep-seeds workload-deep-gates
workload-deep-seeds: $(DEEP_BENCH_APPLIED)
	$(MAKE) --no-print-directory workload-seeds $(DEEP_WORKLOAD_SETTINGS)

workload-deep-gates: $(DEEP_BENCH_APPLIED)
	$(MAKE) --no-print-directory workload-gates $(DEEP_WORKLOAD_SETTINGS)
