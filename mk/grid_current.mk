# Power grid current density at both levels

GRID_CURRENT := build/grid_current
GRID_CURRENT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GRID_CURRENT_CASES := tests/cases

# Sign-off folders with the IR runs' currents, and the routed DEFs. Release
# 1.4 keeps the grade's layouts, with decap cells in the top's open rows.
GRID_CURRENT_CHANNEL_SIGNOFF ?= build/signoff/$(PARTITION)_fill
GRID_CURRENT_CHANNEL_DEF ?= $(GRADE)/build/channel/final/$(PARTITION).def
GRID_CURRENT_TOP_SIGNOFF ?= build/signoff/$(TOP)_fill
GRID_CURRENT_TOP_DEF ?= $(DECAP)/$(TOP).def
GRID_CURRENT_PARTITION_LEF ?= $(GRADE)/build/channel/handoff_views/$(PARTITION).lef

# LEFs of the cells and macros, whose supply pins the solver takes in
GRID_CURRENT_LEFS := $(GRID_CURRENT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(sort $(wildcard $(GRID_CURRENT_KIT)/sg13g2_sram/lef/*.lef))

.PHONY: grid-current grid-current-test

grid-current:
	@mkdir -p $(GRID_CURRENT)
	@test -f $(firstword $(GRID_CURRENT_LEFS)) || { echo "grid current: no cell LEF (is PDK_ROOT set?)"; \
	  echo "FAIL grid current"; exit 1; }
	@status=0; \
	scripts/grid_current.py --level $(PARTITION) --signoff $(GRID_CURRENT_CHANNEL_SIGNOFF) \
	  --def $(GRID_CURRENT_CHANNEL_DEF) $(addprefix --lef ,$(GRID_CURRENT_LEFS)) \
	  | tee $(GRID_CURRENT)/$(PARTITION).log || status=1; \
	scripts/grid_current.py --level $(TOP) --signoff $(GRID_CURRENT_TOP_SIGNOFF) \
	  --def $(GRID_CURRENT_TOP_DEF) $(addprefix --lef ,$(GRID_CURRENT_LEFS) $(GRID_CURRENT_PARTITION_LEF)) \
	  | tee $(GRID_CURRENT)/$(TOP).log || status=1; \
	exit $$status

# The case grid_current_bad has one rail segment over its limit, and the case
# grid_current_unmatched one segment off the grid. Each must fail with its own
# finding, and the second must pass without its last segment. The case
# grid_current_power, a sign-off folder over those segments, has an IR run
# 1.3 mW off the power check and must fail; 0.1 mW off, it must pass.
grid-current-test:
	@rm -rf $(GRID_CURRENT)/test
	@mkdir -p $(GRID_CURRENT)/test
	@faults=0; \
	for case in bad:"segment over its limit" unmatched:"segment unmatched"; do \
	  name=grid_current_$${case%%:*}; finding=$${case#*:}; log=$(GRID_CURRENT)/test/$$name.log; \
	  echo "grid current on the case $$name, which must fail"; \
	  if scripts/grid_current.py --level $$name --net VDD --def $(GRID_CURRENT_CASES)/$$name/grid.def \
	      --current VDD=$(GRID_CURRENT_CASES)/$$name/VDD.current.csv > $$log 2>&1; then \
	    echo "the case $$name passed"; faults=1; \
	  fi; \
	  grep -E "^(FAIL|PASS) " $$log; \
	  grep -q "grid current:   1 $$finding:" $$log || { echo "the case $$name: missing finding: $$finding"; faults=1; }; \
	done; \
	echo "grid current on the case grid_current_unmatched without its last segment, which must pass"; \
	head -n 5 $(GRID_CURRENT_CASES)/grid_current_unmatched/VDD.current.csv > $(GRID_CURRENT)/test/matched.csv; \
	scripts/grid_current.py --level grid_current_matched --net VDD \
	  --def $(GRID_CURRENT_CASES)/grid_current_unmatched/grid.def \
	  --current VDD=$(GRID_CURRENT)/test/matched.csv > $(GRID_CURRENT)/test/grid_current_matched.log 2>&1 \
	  || { echo "the case without its last segment failed"; faults=1; }; \
	grep -E "^(FAIL|PASS) " $(GRID_CURRENT)/test/grid_current_matched.log; \
	echo "grid current on the case grid_current_power, whose IR run is 1.3 mW off the power check, which must fail"; \
	mkdir -p $(GRID_CURRENT)/test/power $(GRID_CURRENT)/test/power_near; \
	cp -r $(GRID_CURRENT_CASES)/grid_current_power/ir $(GRID_CURRENT_CASES)/grid_current_power/report.json $(GRID_CURRENT)/test/power/; \
	cp $(GRID_CURRENT)/test/matched.csv $(GRID_CURRENT)/test/power/ir/VDD.current.csv; \
	if scripts/grid_current.py --level grid_current_power --net VDD --signoff $(GRID_CURRENT)/test/power \
	    --def $(GRID_CURRENT_CASES)/grid_current_unmatched/grid.def > $(GRID_CURRENT)/test/grid_current_power.log 2>&1; then \
	  echo "the case grid_current_power passed"; faults=1; \
	fi; \
	grep -E "^(FAIL|PASS) " $(GRID_CURRENT)/test/grid_current_power.log; \
	grep -q "the power check 40.7 mW, more than 0.1 mW apart" $(GRID_CURRENT)/test/grid_current_power.log \
	  || { echo "the case grid_current_power: missing finding: more than 0.1 mW apart"; faults=1; }; \
	echo "grid current on the same case with the IR run at 40.6 mW, one unit of its last digit off, which must pass"; \
	cp -r $(GRID_CURRENT)/test/power/. $(GRID_CURRENT)/test/power_near/; \
	sed -i 's/4\.20e-02 W/4.06e-02 W/' $(GRID_CURRENT)/test/power_near/ir/VDD.log; \
	grep -q "4.06e-02 W" $(GRID_CURRENT)/test/power_near/ir/VDD.log || { echo "the near case was not written"; faults=1; }; \
	scripts/grid_current.py --level grid_current_power_near --net VDD --signoff $(GRID_CURRENT)/test/power_near \
	  --def $(GRID_CURRENT_CASES)/grid_current_unmatched/grid.def > $(GRID_CURRENT)/test/grid_current_power_near.log 2>&1 \
	  || { echo "the near case failed"; faults=1; }; \
	grep -E "^(FAIL|PASS) " $(GRID_CURRENT)/test/grid_current_power_near.log; \
	if [ $$faults -ne 0 ]; then echo "FAIL grid current test"; exit 1; fi; \
	echo "PASS grid current test: the bad cases failed as they must"
