# Release 1.1 checks and hand-off on the ECO'd top

CLEAR ?= build/clear
CLEAR_TOP ?= $(CLEAR)/final
CLEAR_TOP_FILES = $(addprefix $(CLEAR_TOP)/$(TOP).,def gds v spef)
CLEAR_PARTITION_NETLIST ?= $(CHANNEL)/final/$(PARTITION).v
CLEAR_XCHECK_PARTITION ?= $(XCHECK_PARTITION)
CLEAR_CHECKS := $(CLEAR)/checks
CLEAR_VIEWS := $(abspath $(CLEAR)/views)

# Release 1.0's figures to compare against. The LEF must still be the one
# of release 1.0's hand-off (run release-1), whose checksum starts as below.
CLEAR_RELEASE_LEF ?= build/top/views/$(TOP).lef
CLEAR_RELEASE_LEF_SHA ?= 4bf132a0c530cf1f
CLEAR_RELEASE_CLOCKS ?= build/hier/clock_check

# Release 1.0's rules, pointed at the ECO'd top and the patched copy, with
# every output under build/clear. They name the ECO'd top by its absolute
# path, which no rule makes, so that a check never starts the ECO itself.
# As for release 1.0, the checks take the top as it stands when make starts.
CLEAR_TOP_PATH = $(abspath $(CLEAR_TOP))
CLEAR_HIER_SETTINGS = HIER=$(CLEAR)/hier HIER_TOP_STAGE=eco HIER_TOP_FINAL=$(CLEAR_TOP_PATH)
CLEAR_VIEW_SETTINGS = TOP_VIEWS_DIR=$(CLEAR_VIEWS) TOP_VIEWS_FINAL=$(CLEAR_TOP_PATH) \
  TOP_VIEWS_LAYOUT=$(CLEAR_TOP_PATH)/$(TOP).def TOP_VIEWS_WIRES=$(CLEAR)/hier/wires
CLEAR_WORKLOAD_SETTINGS = WORKLOAD=$(CLEAR)/workload WORKLOAD_RTL_DIR=$(ECO_COPY)/rtl \
  WORKLOAD_BENCH_DIR=$(ECO_COPY)/tb

.PHONY: clear-checks clear-flat-timing clear-clock-check clear-scan clear-xcheck clear-xcheck-netlist \
        clear-xcheck-gates workload-clear-seeds workload-clear-gates views-clear clear-lef-check \
        clear-clock-compare clear-test clear-xcheck-test handoff-clear

# Every check on the ECO'd top. Each runs even after a failing one, so that
# every failure is reported.
CLEAR_CHECK_TARGETS := clear-flat-timing clear-clock-check clear-scan clear-xcheck clear-xcheck-netlist \
  clear-xcheck-gates

clear-checks:
	@failed=""; \
	for check in $(CLEAR_CHECK_TARGETS); do \
	  echo "clear checks: $$check on $(CLEAR_TOP)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "clear checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL clear checks:$$failed"; exit 1; fi; \
	echo "PASS clear checks: $(CLEAR_CHECK_TARGETS)"

# Flat timing and the clock check, on wires extracted from the ECO'd top's
# DEF into build/clear/hier/wires
clear-flat-timing:
	@$(call HIER_NEED,$(CLEAR_TOP)/$(TOP).def,flat timing)
	@$(MAKE) --no-print-directory flat-timing $(CLEAR_HIER_SETTINGS)

clear-clock-check:
	@$(call HIER_NEED,$(CLEAR_TOP)/$(TOP).def,clock check)
	@$(MAKE) --no-print-directory clock-check $(CLEAR_HIER_SETTINGS)

# Scan shift through the top's chains, with the routed partition
clear-scan:
	tools/scan_flush.sh --top $(TOP) --chains $(TOP_CHAINS) --out $(CLEAR_CHECKS)/scan_top \
	  $(CLEAR_TOP)/$(TOP).v $(CLEAR_PARTITION_NETLIST)

# Four-state check of the patched RTL, alone, with the partition's netlist,
# and of the ECO'd top's netlist with the routed partition
clear-xcheck: $(ECO_APPLIED)
	tools/xcheck.sh --out $(CLEAR_CHECKS)/xcheck --rtl $(ECO_COPY)/rtl

clear-xcheck-netlist: $(ECO_APPLIED)
	tools/xcheck.sh --out $(CLEAR_CHECKS)/xcheck_netlist --rtl $(ECO_COPY)/rtl --partition $(CLEAR_XCHECK_PARTITION)

clear-xcheck-gates:
	tools/xcheck.sh --out $(CLEAR_CHECKS)/xcheck_gates --partition $(CLEAR_PARTITION_NETLIST) \
	  --top-netlist $(CLEAR_TOP)/$(TOP).v

# Sustained workload on the patched RTL and bench, and on the ECO'd top's
# netlist with the routed partition
workload-clear-seeds: $(ECO_APPLIED)
	@$(MAKE) --no-print-directory workload-seeds $(CLEAR_WORKLOAD_SETTINGS)

workload-clear-gates: $(ECO_APPLIED)
	@$(MAKE) --no-print-directory workload-gates $(CLEAR_WORKLOAD_SETTINGS) WORKLOAD_TOP_NETLIST=$(CLEAR_TOP)/$(TOP).v \
	  WORKLOAD_PARTITION_NETLIST=$(CLEAR_PARTITION_NETLIST)

# LEF and Liberty of the ECO'd top, written as release 1.0's, and its LEF
# held to release 1.0's
views-clear:
	@$(call HIER_NEED,$(CLEAR_TOP)/$(TOP).def,views)
	@$(MAKE) --no-print-directory views-top $(CLEAR_HIER_SETTINGS) $(CLEAR_VIEW_SETTINGS)
	@$(MAKE) --no-print-directory clear-lef-check

clear-lef-check:
	@mkdir -p $(CLEAR_VIEWS)
	@$(call HIER_NEED,$(CLEAR_RELEASE_LEF),lef compare)
	@sha=$$(sha256sum $(CLEAR_RELEASE_LEF) | cut -c1-16); [ "$$sha" = $(CLEAR_RELEASE_LEF_SHA) ] \
	  || { echo "lef compare: $(CLEAR_RELEASE_LEF) is not release 1.0's LEF (sha256 $$sha, not $(CLEAR_RELEASE_LEF_SHA))"; \
	       echo "lef compare: FAIL"; exit 1; }
	scripts/lef_compare.py $(CLEAR_RELEASE_LEF) $(CLEAR_VIEWS)/$(TOP).lef | tee $(CLEAR_VIEWS)/lef_compare.log

# Insertion and skew of every clock on both tops, for the run record
clear-clock-compare:
	@mkdir -p $(CLEAR)
	scripts/clock_compare.py $(CLEAR_RELEASE_CLOCKS) $(CLEAR)/hier/clock_check | tee $(CLEAR)/clock_compare.txt

# The comparisons, the four-state check and the workload on their bad
# cases, the last two on the patched RTL
clear-test: $(ECO_APPLIED)
	tests/lef_compare_fails.sh $(CLEAR_RELEASE_LEF) $(CLEAR)/test_lef_compare
	tests/clock_compare_fails.sh $(CLEAR_RELEASE_CLOCKS) $(CLEAR)/test_clock_compare
	@$(MAKE) --no-print-directory clear-xcheck-test
	@$(MAKE) --no-print-directory workload-test $(CLEAR_WORKLOAD_SETTINGS)

# The memory port without the reset of its valid flop must fail, with an
# unknown output after the reset release
clear-xcheck-test: $(ECO_APPLIED)
	@log=$(CLEAR_CHECKS)/xcheck_valid_reset.log; mkdir -p $(CLEAR_CHECKS); \
	echo "four-state check of the patched RTL with tests/cases/xcheck_valid_reset, which must fail"; \
	if tools/xcheck.sh --out $(CLEAR_CHECKS)/xcheck_valid_reset --rtl $(ECO_COPY)/rtl \
	  --case tests/cases/xcheck_valid_reset > $$log 2>&1; then status=0; else status=$$?; fi; \
	grep -E "^(PASS|FAIL)|samples of the control outputs" $$log || true; \
	if [ $$status -eq 0 ] || ! grep -q "^FAIL xcheck" $$log \
	  || ! grep -qE "unknown \([1-9][0-9]* after the reset release\)" $$log; then \
	  echo "FAIL xcheck bad case: the check passed it or missed the unknown output, see $$log"; exit 1; fi; \
	echo "PASS xcheck bad case: the check failed it as it must"

# Release 1.1's hand-off beside release 1.0's, gathered by the same rule
# from the ECO'd top, its views and wires, and the unchanged partition
CLEAR_HANDOFF ?= build/handoff/release-1.1
CLEAR_HANDOFF_RUN ?= $(HANDOFF_RUN)
CLEAR_HANDOFF_LAYOUT_RUN ?= $(CLEAR_HANDOFF_RUN)

handoff-clear: views-clear
	@$(call HIER_NEED,$(CLEAR_TOP_FILES),hand-off)
	@$(MAKE) --no-print-directory handoff-views $(CLEAR_HIER_SETTINGS) $(CLEAR_VIEW_SETTINGS) HANDOFF=$(CLEAR_HANDOFF) \
	  HANDOFF_WORK=$(CLEAR)/handoff_work HANDOFF_TOP_FINAL=$(CLEAR_TOP) HANDOFF_TOP_VIEWS=$(CLEAR_VIEWS) \
	  HANDOFF_WIRES=$(CLEAR)/hier/wires HANDOFF_RUN=$(CLEAR_HANDOFF_RUN) HANDOFF_LAYOUT_RUN=$(CLEAR_HANDOFF_LAYOUT_RUN)

# The clear of a saturated counter, the one directed case of the release 1.1
# bench that is in none of its twelve runs: DROPS saturates only after
# 65,535 dropped beats, about 4 ms of simulated time, which would take the
# sign-off bench over its time and repeat eight times at gate level
CLEAR_SATURATE := $(CLEAR)/saturate
.PHONY: bench-saturate
bench-saturate: $(ECO_APPLIED)
	@command -v poppy > /dev/null || { echo "saturate: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(CLEAR_SATURATE) && mkdir -p $(CLEAR_SATURATE)
	@$(MAKE) --no-print-directory -s workload-file-list $(CLEAR_WORKLOAD_SETTINGS) \
	  WORKLOAD_LIST_DESIGN="$(ECO_COPY)/rtl/acq_pkg.sv $(filter-out $(ECO_COPY)/rtl/acq_pkg.sv,$(sort $(wildcard $(ECO_COPY)/rtl/*.sv)))" \
	  WORKLOAD_LIST_OUT=$(CLEAR_SATURATE)/files.f
	@log=$(CLEAR_SATURATE)/sim.log; echo "saturate: +test=saturate at RTL on the patched copy, log in $$log"; \
	start=$$(date +%s); status=0; \
	$(WORKLOAD_SIM) -f $(CLEAR_SATURATE)/files.f --seed 13 +test=saturate +seed=13 +period_ns=$(WORKLOAD_PERIOD_NS) \
	  > $$log 2>&1 || status=$$?; \
	grep -m 5 "^ERROR" $$log || true; grep "DROPS" $$log | tail -4 || true; \
	if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	  echo "FAIL saturate: exit $$status, last line: $$(tail -n 1 $$log)"; exit 1; fi; \
	echo "PASS saturate: DROPS saturated, cleared and counted again, in $$(( $$(date +%s) - start )) s"
