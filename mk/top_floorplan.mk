# Floorplan check of the derivative's top

TOP_FLOORPLAN_OUT := build/checks/top_floorplan
TOP_FLOORPLAN_DEF ?= $(DEEP)/build/top/eco/$(TOP).def
TOP_FLOORPLAN_WIRING ?= routed
TOP_FLOORPLAN_CONFIG = $(addprefix $(DEEP)/flow/$(TOP)/,config.mk grade.mk derivative.mk)
TOP_FLOORPLAN_PARTITION_LEF = $(GRADE)/build/channel/views/$(PARTITION).lef
TOP_FLOORPLAN_FIFO_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(DEEP_FIFO).lef
TOP_FLOORPLAN_THREADS := 2
TOP_FLOORPLAN_CASES := $(sort $(wildcard tests/cases/top_floorplan_*))

# One run of the check: $(1) DEF, $(2) settings files, $(3) wiring, $(4) log
TOP_FLOORPLAN_RUN = CHECK_DEF=$(1) CHECK_CONFIG="$(2)" CHECK_WIRING=$(3) \
  CHECK_PARTITION_LEF=$(TOP_FLOORPLAN_PARTITION_LEF) \
  openroad -exit -no_splash -threads $(TOP_FLOORPLAN_THREADS) scripts/check_top_floorplan.tcl > $(4) 2>&1

# Copy of the layout with a case's edit applied
define TOP_FLOORPLAN_EDIT_TEXT
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $::env(EDIT_FIFO_LEF)
read_lef $::env(EDIT_PARTITION_LEF)
read_def $::env(EDIT_DEF)
puts "editing with $::env(EDIT_SCRIPT)"
source $::env(EDIT_SCRIPT)
write_def $::env(EDIT_OUT)
endef
export TOP_FLOORPLAN_EDIT := $(value TOP_FLOORPLAN_EDIT_TEXT)

.PHONY: floorplan-check-deep floorplan-check-deep-test

floorplan-check-deep:
	@test -f $(TOP_FLOORPLAN_DEF) || { echo "top floorplan check: no layout at $(TOP_FLOORPLAN_DEF)"; exit 1; }
	@mkdir -p $(TOP_FLOORPLAN_OUT)
	@echo "top floorplan check on $(TOP_FLOORPLAN_DEF), log in $(TOP_FLOORPLAN_OUT)/deep.log"
	@status=0; \
	$(call TOP_FLOORPLAN_RUN,$(TOP_FLOORPLAN_DEF),$(TOP_FLOORPLAN_CONFIG),$(TOP_FLOORPLAN_WIRING),$(TOP_FLOORPLAN_OUT)/deep.log) \
	  || status=$$?; \
	grep -E "^(pass|FAIL|unchecked|top floorplan check|Error)" $(TOP_FLOORPLAN_OUT)/deep.log || true; \
	if [ $$status -ne 0 ] || ! grep -q "^top floorplan check: all passed" $(TOP_FLOORPLAN_OUT)/deep.log; then \
	  echo "FAIL top floorplan check (exit $$status)"; exit 1; \
	fi; \
	if grep -q "^unchecked" $(TOP_FLOORPLAN_OUT)/deep.log; then \
	  echo "PASS top floorplan check, with the unchecked items above"; \
	else \
	  echo "PASS top floorplan check"; \
	fi

# Each case edits a copy of the routed layout, or adds a settings file
# after the derivative's, and the check must fail with the case's own
# findings. The layout as it is must not give them.
floorplan-check-deep-test:
	@test -f $(TOP_FLOORPLAN_DEF) || { echo "top floorplan test: no layout at $(TOP_FLOORPLAN_DEF)"; exit 1; }
	@test -n "$(TOP_FLOORPLAN_CASES)" || { echo "top floorplan test: no cases in tests/cases"; exit 1; }
	@mkdir -p $(TOP_FLOORPLAN_OUT)/test
	@printf '%s\n' "$$TOP_FLOORPLAN_EDIT" > $(TOP_FLOORPLAN_OUT)/test/edit.tcl
	@echo "top floorplan test: the layout as it is, for reference"
	@$(call TOP_FLOORPLAN_RUN,$(TOP_FLOORPLAN_DEF),$(TOP_FLOORPLAN_CONFIG),routed,$(TOP_FLOORPLAN_OUT)/test/reference.log) || true
	@grep -q "^top floorplan check:" $(TOP_FLOORPLAN_OUT)/test/reference.log \
	  || { tail -5 $(TOP_FLOORPLAN_OUT)/test/reference.log; echo "FAIL top floorplan test: the reference run did not finish"; exit 1; }
	@faults=0; \
	for case in $(TOP_FLOORPLAN_CASES); do \
	  name=$$(basename $$case); out=$(TOP_FLOORPLAN_OUT)/test/$$name; \
	  rm -rf $$out; mkdir -p $$out; \
	  if [ ! -s $$case/expect ]; then echo "$$name: no expect file"; faults=1; continue; fi; \
	  layout=$(TOP_FLOORPLAN_DEF); \
	  if [ -f $$case/edit.tcl ]; then \
	    echo "top floorplan test: $$name, editing a copy of the layout"; \
	    layout=$$out/$(TOP).def; \
	    if ! EDIT_DEF=$(TOP_FLOORPLAN_DEF) EDIT_SCRIPT=$$case/edit.tcl EDIT_OUT=$$layout \
	      EDIT_FIFO_LEF=$(TOP_FLOORPLAN_FIFO_LEF) EDIT_PARTITION_LEF=$(TOP_FLOORPLAN_PARTITION_LEF) \
	      openroad -exit -no_splash -threads $(TOP_FLOORPLAN_THREADS) $(TOP_FLOORPLAN_OUT)/test/edit.tcl \
	      > $$out/edit.log 2>&1 || [ ! -s $$layout ]; then \
	      tail -5 $$out/edit.log; echo "$$name: the edit failed"; faults=1; continue; \
	    fi; \
	  fi; \
	  settings="$(TOP_FLOORPLAN_CONFIG)"; \
	  if [ -f $$case/settings.mk ]; then settings="$$settings $$case/settings.mk"; fi; \
	  echo "top floorplan test: $$name, which must fail"; \
	  missed=0; \
	  if $(call TOP_FLOORPLAN_RUN,$$layout,$$settings,routed,$$out/check.log); then \
	    echo "$$name: the check passed"; missed=1; \
	  fi; \
	  grep -E "^(FAIL|Error)" $$out/check.log | head -20 || true; \
	  while IFS= read -r pattern; do \
	    [ -n "$$pattern" ] || continue; \
	    grep -qE "$$pattern" $$out/check.log || { echo "$$name: missing finding: $$pattern"; missed=1; }; \
	    if grep -qE "$$pattern" $(TOP_FLOORPLAN_OUT)/test/reference.log; then \
	      echo "$$name: the layout as it is gives $$pattern too"; missed=1; \
	    fi; \
	  done < $$case/expect; \
	  if [ $$missed -eq 0 ]; then rm -f $$out/$(TOP).def; else faults=1; fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "FAIL top floorplan test"; exit 1; fi; \
	echo "PASS top floorplan test: $(words $(TOP_FLOORPLAN_CASES)) bad cases failed with their own findings"
