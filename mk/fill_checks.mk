# Checks of release 1.4: the scan ECO's guards and the grade's scan clock trunk

FILL_CHECKS := build/checks_fill

# Guards of release 1.2's scan ECO, each on a bad case of a small layout
# that the test routes itself. Its stages run in the top's layout flow, on
# the router and with the options that the ECO's make include gives them.
SCAN_ECO_TEST_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath tests/cases/scan_eco_layout/config.mk) $(filter OPENROAD_EXE=%,$(TOP_FLOW)) NUM_CORES=4

.PHONY: scan-eco-test
scan-eco-test:
	@test -n "$(filter OPENROAD_EXE=%,$(TOP_FLOW))" || { echo "scan eco test: the top's flow names no router"; exit 1; }
	SCAN_ECO_FLOW="$(SCAN_ECO_TEST_FLOW)" CLEAR_ROUTE_ARGS="$(CLEAR_ROUTE_ARGS)" \
	  CLEAR_WIRING_CHECK="$(CLEAR_WIRING_CHECK)" tests/scan_eco_fails.sh $(FILL_CHECKS)/scan_eco_test

# The chain plan's guards need the top's chains, so they run on release
# 1.1's routed top, outside CI
.PHONY: scan-eco-plan-test
scan-eco-plan-test:
	@$(call HIER_NEED,$(CLEAR)/final/$(TOP).v $(CLEAR)/final/$(TOP).def,scan eco test)
	tests/scan_eco_fails.sh $(FILL_CHECKS)/scan_eco_plan_test $(CLEAR)/final/$(TOP)

# Arrivals along the grade's scan_clk trunk
#
# The repeaters' places and cell come from the grade's layout settings. The
# far root's tap must take scan_clk by 2.54 ns at the slow corner: the
# 4.6 ns insertion limit less 0.21 ns in the root mux and 1.85 ns from the
# mux to the latest sink behind it. The fast corner is for information.
TRUNK_SETTINGS := flow/quartz_acq_900/grade.mk
TRUNK_REPEATERS := $(shell sed -n 's/^export SCAN_CLK_REPEATERS *= *//p' $(TRUNK_SETTINGS))
TRUNK_REPEATER_CELL := $(shell sed -n 's/^export SCAN_CLK_REPEATER_CELL *= *//p' $(TRUNK_SETTINGS))
TRUNK_TAPS := 6
TRUNK_BUDGET ?= 2.54
TRUNK_OUT := $(FILL_CHECKS)/trunk_arrivals
TRUNK_TOP := $(GRADE)/build/top/eco
TRUNK_WIRES := $(GRADE)/build/hier/wires
TRUNK_PARTITION_NETLIST := $(GRADE)/build/channel/final/$(PARTITION).v
TRUNK_INPUTS := $(TRUNK_TOP)/$(TOP).v $(TRUNK_TOP)/$(TOP).def $(TRUNK_PARTITION_NETLIST) \
  $(foreach level,$(TOP) $(PARTITION),$(foreach corner,slow fast,$(TRUNK_WIRES)/$(level)_$(corner).spef))

# One session in shift: $(1) corner, $(2) log, $(3) further settings
TRUNK_SESSION = env FLAT_TOP=$(TOP) FLAT_PARTITION=$(PARTITION) FLAT_MODE=shift FLAT_CORNER=$(1) \
  FLAT_SDC=$(GRADE)/constraints/$(TOP)_shift.sdc FLAT_TOP_NETLIST=$(TRUNK_TOP)/$(TOP).v \
  FLAT_TOP_SPEF=$(TRUNK_WIRES)/$(TOP)_$(1).spef FLAT_PARTITION_NETLIST=$(TRUNK_PARTITION_NETLIST) \
  FLAT_PARTITION_SPEF=$(TRUNK_WIRES)/$(PARTITION)_$(1).spef TRUNK_DEF=$(TRUNK_TOP)/$(TOP).def \
  TRUNK_REPEATERS="$(TRUNK_REPEATERS)" TRUNK_REPEATER_CELL=$(TRUNK_REPEATER_CELL) TRUNK_TAPS=$(TRUNK_TAPS) $(3) \
  $(HIER_TIMER) scripts/trunk_arrivals.tcl > $(2) 2>&1

.PHONY: trunk-arrivals trunk-arrivals-test

trunk-arrivals:
	@$(call HIER_NEED,$(TRUNK_INPUTS) $(TRUNK_SETTINGS),trunk arrivals)
	@test -n "$(TRUNK_REPEATERS)" && test -n "$(TRUNK_REPEATER_CELL)" \
	  || { echo "trunk arrivals: no scan_clk repeaters in $(TRUNK_SETTINGS)"; echo "trunk arrivals: FAIL"; exit 1; }
	@mkdir -p $(TRUNK_OUT)
	@status=0; \
	for corner in slow fast; do \
	  log=$(TRUNK_OUT)/shift_$$corner.log; \
	  if [ $$corner = slow ]; then budget="TRUNK_BUDGET=$(TRUNK_BUDGET)"; else budget=""; fi; \
	  if $(call TRUNK_SESSION,$$corner,$$log,$$budget); then code=0; else code=$$?; fi; \
	  grep "^trunk arrivals" $$log || true; \
	  if [ $$code -ne 0 ] || ! grep -qx "trunk arrivals shift at $$corner: PASS" $$log; then \
	    echo "session shift at $$corner failed (exit $$code), see $$log"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "trunk arrivals: FAIL"; exit 1; fi; \
	echo "trunk arrivals: PASS"

# The trunk check on a netlist with one repeater left out and on a budget
# that the trunk cannot meet: each must fail with its finding
trunk-arrivals-test:
	@$(call HIER_NEED,$(TRUNK_INPUTS),trunk arrivals test)
	@rm -rf $(TRUNK_OUT)/test && mkdir -p $(TRUNK_OUT)/test
	python3 tests/cases/trunk_arrivals_bad/drop_repeater.py $(TRUNK_TOP)/$(TOP).v $(TRUNK_REPEATER_CELL) \
	  $(TRUNK_OUT)/test/$(TOP).v
	@faults=0; \
	run_case() { \
	  name=$$1 finding=$$2; shift 2; log=$(TRUNK_OUT)/test/$$name.log; \
	  echo "trunk arrivals test: case $$name, which must fail"; \
	  if $(call TRUNK_SESSION,slow,$$log,"$$@"); then code=0; else code=$$?; fi; \
	  grep -E "^trunk arrivals shift at slow: ([0-9]+ repeaters|far root|FAIL|PASS)" $$log; \
	  if [ $$code -eq 0 ] || ! grep -qx "trunk arrivals shift at slow: FAIL" $$log; then \
	    echo "trunk arrivals test: case $$name passed, it must fail"; faults=1; \
	  elif ! grep -qE "$$finding" $$log; then \
	    echo "trunk arrivals test: case $$name: missing finding: $$finding"; faults=1; \
	  else grep -E "$$finding" $$log; fi; \
	}; \
	run_case missing_repeater "the trunk holds [0-9]+ repeaters, the plan places [0-9]+" \
	  TRUNK_BUDGET=$(TRUNK_BUDGET) FLAT_TOP_NETLIST=$(TRUNK_OUT)/test/$(TOP).v; \
	run_case tight_budget "is over the budget of 1\.00 ns" TRUNK_BUDGET=1.0; \
	if [ $$faults -ne 0 ]; then echo "FAIL trunk arrivals bad cases"; exit 1; fi; \
	echo "PASS trunk arrivals bad cases: each failed with its finding"
