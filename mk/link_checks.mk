# Release 1.4.1 checks on the ECO'd top

LINK_CHECKS := build/link/checks
LINK_CHECKS_FROM_COPY = $(shell mkdir -p $(LINK_CHECKS) && realpath --relative-to=$(GRADE) $(LINK_CHECKS))
LINK_TOP := build/link/final

# Release 1.1's checks of an ECO'd top, run in the grade's copy on release
# 1.4.1's top, RTL and bench. Their output folder is named from the copy,
# since some of the copy's rules put their root before it. The patched copy is marked as made, so that the
# copy's own rule for release 1.1's patches never rewrites it.
LINK_CHECK_MAKE = $(GRADE_MAKE) CLEAR=$(LINK_CHECKS_FROM_COPY) CLEAR_TOP=$(abspath $(LINK_TOP)) \
  ECO_COPY=$(abspath $(LINK_BENCH_COPY)) ECO_APPLIED=$(abspath $(LINK_BENCH_APPLIED)) \
  -o $(abspath $(LINK_BENCH_APPLIED)) XCHECK_LIST=tests/xcheck_link.f WORKLOAD_PERIOD_NS=6.666

# Flat timing and clocks on wires extracted from the ECO'd DEF, the shift
# through every chain, the four-state runs of the patched RTL and of the
# ECO'd netlist, and the workload on the netlists. The netlist's four-state
# run takes its RTL files from the copy, release 1.4's, so it has release
# 1.4's list.
LINK_COPY_CHECKS := clear-flat-timing clear-clock-check clear-scan clear-xcheck clear-xcheck-netlist \
  clear-xcheck-gates workload-clear-gates
LINK_GATE_LIST := tests/xcheck.f

# Insertion and skew against release 1.4's, timing with fill and the grid's
# current density on the sign-off's IR run
LINK_CHECKS_HERE := link-clock-compare fill-timing-link grid-current-link

.PHONY: link-checks link-clock-compare fill-timing-link grid-current-link fill-link-own

link-checks: grade-copy $(LINK_BENCH_APPLIED)
	@failed=""; \
	for check in $(LINK_COPY_CHECKS); do \
	  echo "link checks: $$check on $(LINK_TOP)"; \
	  start=$$(date +%s); \
	  list=""; [ $$check != clear-xcheck-gates ] || list="XCHECK_LIST=$(LINK_GATE_LIST)"; \
	  if $(LINK_CHECK_MAKE) $$check $$list; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "link checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	for check in $(LINK_CHECKS_HERE); do \
	  echo "link checks: $$check"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "link checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL link checks:$$failed"; exit 1; fi; \
	echo "PASS link checks: $(LINK_COPY_CHECKS) $(LINK_CHECKS_HERE)"

# Release 1.4's clock check in the grade's copy, made where it is missing
link-clock-compare:
	test -s $(GRADE)/build/hier/clock_check/func_slow.log || $(GRADE_MAKE) clock-check
	scripts/clock_compare.py --labels 1.4 1.4.1 $(GRADE)/build/hier/clock_check $(LINK_CHECKS)/hier/clock_check \
	  | tee $(LINK_CHECKS)/clock_compare.txt

fill-timing-link:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING=build/fill_timing_link FILL_TIMING_GDS=build/fill_link \
	  FILL_TIMING_TOP=$(LINK_TOP) FILL_TIMING_TOP_DEF=build/decap_link/$(TOP).def

grid-current-link:
	$(MAKE) --no-print-directory grid-current GRID_CURRENT=build/grid_current_link \
	  GRID_CURRENT_TOP_SIGNOFF=build/signoff/$(TOP)_link GRID_CURRENT_TOP_DEF=build/decap_link/$(TOP).def

# The ECO and the fill of its own top and partition, which touch nothing of
# release 1.4's fill, so that they can run beside it
fill-link-own: eco-link
	$(MAKE) --no-print-directory fill-channel fill-top $(LINK_FILL_SETTINGS)

# Release 1.4.1's hand-off: the ECO'd top's views written as release 1.4's,
# its LEF held to release 1.4's (run release-1.4), the partition's views,
# which are release 1.4's, both filled GDS and the top's chain description
LINK_HANDOFF := build/handoff/release-1.4.1
LINK_RELEASE_LEF_SHA := 821f5241d0c3cebe
LINK_SCAN := $(abspath $(LINK_CHECKS))/scan_map
LINK_HANDOFF_SETTINGS = CLEAR_RELEASE_LEF=build/top/views/$(TOP).lef CLEAR_RELEASE_LEF_SHA=$(LINK_RELEASE_LEF_SHA) \
  CLEAR_HANDOFF=$(abspath $(LINK_HANDOFF)) CLEAR_HANDOFF_RUN=$(HANDOFF_RUN) HANDOFF_COMMIT=$(HANDOFF_COMMIT)

.PHONY: handoff-link
handoff-link: grade-copy $(LINK_BENCH_APPLIED)
	$(MAKE) --no-print-directory fill-link
	$(GRADE_MAKE) views-top
	$(LINK_CHECK_MAKE) handoff-clear $(LINK_HANDOFF_SETTINGS)
	$(LINK_CHECK_MAKE) scan-map SCAN_TOP=$(abspath $(LINK_TOP)) SCAN_CHECKS=$(LINK_SCAN) \
	  SCAN_PARTITION_NETLIST=build/channel/final/$(PARTITION).v
	$(call HANDOFF_ADD_FILLED,$(LINK_HANDOFF),$(LINK_FILLED),$(LINK_SCAN)/chains.map)
