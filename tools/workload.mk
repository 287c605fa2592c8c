# Sustained workload in poppy: every channel stopped and restarted at random
# phase, over several seeds at RTL, once on the routed netlists of both
# levels, and on bad cases that it must fail. Everything is written under
# WORKLOAD, build/workload by default. WORKLOAD_RTL_DIR and
# WORKLOAD_BENCH_DIR can name a patched copy of rtl/ and tb/.
#
#   make workload-seeds    the workload at RTL, one run per seed of WORKLOAD_SEEDS
#   make workload-gates    the workload on WORKLOAD_TOP_NETLIST with WORKLOAD_PARTITION_NETLIST
#                          as every u_chanN, the kit's cell and SRAM models, scan held off
#   make workload-test     the bad cases tests/cases/workload_*, each of which must fail

WORKLOAD ?= build/workload
WORKLOAD_SEEDS ?= 1 2 3 4 5
WORKLOAD_GATE_SEED ?= 1
WORKLOAD_PERIOD_NS ?= 7.5
WORKLOAD_TIMEOUT ?= 3600
WORKLOAD_TOP_NETLIST ?= build/top/eco/$(TOP).v
WORKLOAD_PARTITION_NETLIST ?= $(CHANNEL)/final/$(PARTITION).v
WORKLOAD_CASES ?= $(sort $(wildcard tests/cases/workload_*))

WORKLOAD_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
WORKLOAD_MODELS := $(WORKLOAD_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(WORKLOAD_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(WORKLOAD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(sort $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist $(TOP_FIFO_MACRO),$(WORKLOAD_KIT)/sg13g2_sram/verilog/$(macro).v)) \
  $(WORKLOAD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(WORKLOAD_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
WORKLOAD_RTL_DIR ?= rtl
WORKLOAD_BENCH_DIR ?= tb
WORKLOAD_RTL := $(WORKLOAD_RTL_DIR)/acq_pkg.sv \
  $(filter-out $(WORKLOAD_RTL_DIR)/acq_pkg.sv,$(sort $(wildcard $(WORKLOAD_RTL_DIR)/*.sv)))
WORKLOAD_BENCH := $(addprefix $(WORKLOAD_BENCH_DIR)/,acq_model_pkg.sv acq_scoreboard_pkg.sv quartz_acq_tb.sv)
WORKLOAD_SIM = timeout $(WORKLOAD_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --top quartz_acq_tb

.PHONY: workload-seeds workload-gates workload-test

# File list of one run: the kit's models as libraries, then the design's
# files ($(1)), then the bench; written to $(2)
define WORKLOAD_FILE_LIST
for model in $(WORKLOAD_MODELS); do \
  test -f $$model || { echo "workload: no cell model at $$model (is PDK_ROOT set?)"; exit 1; }; \
  echo "-v $$model"; \
done > $(2); \
printf '%s\n' $(1) $(WORKLOAD_BENCH) >> $(2)
endef

# Judge the run logged in $$log: the simulator ended with exit 0, the
# bench's last BENCH line is BENCH PASS, it printed no BENCH FAIL and no
# ERROR line, and the workload printed its total line and its figure. The
# simulator may print lines of its own after the bench's. Sets $$verdict to
# PASS or FAIL and prints the run's total line and figure.
define WORKLOAD_JUDGE
verdict=PASS; \
if [ "$$status" -eq 124 ]; then echo "workload: $$what timed out after $(WORKLOAD_TIMEOUT) s"; verdict=FAIL; fi; \
if [ "$$status" -ne 0 ]; then echo "workload: the simulator ended with exit $$status"; verdict=FAIL; fi; \
bench_line=$$(grep "^BENCH " $$log | tail -n 1); \
if [ "$$bench_line" != "BENCH PASS" ]; then \
  echo "workload: $$what ended its bench with '$${bench_line:-no BENCH line}', not BENCH PASS"; verdict=FAIL; fi; \
if grep -q "^BENCH FAIL" $$log; then echo "workload: $$what printed BENCH FAIL"; verdict=FAIL; fi; \
if grep -m 5 "^ERROR" $$log; then echo "workload: $$what printed ERROR lines"; verdict=FAIL; fi; \
grep "^WORKLOAD total" $$log || { echo "workload: $$what printed no WORKLOAD total line"; verdict=FAIL; }; \
grep "^FIGURE input_msps" $$log || { echo "workload: $$what printed no FIGURE input_msps"; verdict=FAIL; }; \
grep -q "^WORKLOAD total .* PASS$$" $$log || verdict=FAIL
endef

# The workload at RTL over every seed. A failing seed does not stop the
# others, and any failing seed fails the target.
workload-seeds:
	@command -v poppy > /dev/null || { echo "workload: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(WORKLOAD)/seeds && mkdir -p $(WORKLOAD)/seeds
	@$(call WORKLOAD_FILE_LIST,$(WORKLOAD_RTL),$(WORKLOAD)/seeds/files.f)
	@misses=""; passes=0; \
	for seed in $(WORKLOAD_SEEDS); do \
	  log=$(WORKLOAD)/seeds/seed_$$seed.log; what="seed $$seed"; \
	  echo "workload: seed $$seed at RTL in poppy, log in $$log"; \
	  start=$$(date +%s%N); \
	  status=0; $(WORKLOAD_SIM) -f $(WORKLOAD)/seeds/files.f --seed $$seed \
	    +test=workload +seed=$$seed +period_ns=$(WORKLOAD_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	  $(WORKLOAD_JUDGE); \
	  echo "workload: seed $$seed $$verdict in $$seconds s"; \
	  echo "seed $$seed $$verdict $$seconds s" >> $(WORKLOAD)/seeds/summary.txt; \
	  if [ $$verdict = PASS ]; then passes=$$((passes + 1)); else misses="$$misses $$seed"; fi; \
	done; \
	if [ -n "$$misses" ]; then \
	  echo "FAIL workload at RTL: $$passes seeds passed, seeds$$misses failed"; exit 1; \
	fi; \
	echo "PASS workload at RTL: seeds $(WORKLOAD_SEEDS)"

# The workload on the routed netlists of both levels: the top's netlist with
# the partition's netlist for all four u_chanN, the kit's cell and SRAM
# models, no RTL. The bench holds scan_mode, scan_en and scan_in at 0 and
# scan_rst_n at 1, and judges the outputs from the block reset on.
workload-gates:
	@command -v poppy > /dev/null || { echo "workload: the simulator poppy is not installed"; exit 1; }
	@test -f $(WORKLOAD_TOP_NETLIST) || { echo "workload: no top netlist at $(WORKLOAD_TOP_NETLIST)"; \
	  echo "FAIL workload on the netlists"; exit 1; }
	@test -f $(WORKLOAD_PARTITION_NETLIST) || { echo "workload: no partition netlist at $(WORKLOAD_PARTITION_NETLIST)"; \
	  echo "FAIL workload on the netlists"; exit 1; }
	@rm -rf $(WORKLOAD)/gates && mkdir -p $(WORKLOAD)/gates
	@$(call WORKLOAD_FILE_LIST,$(abspath $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_PARTITION_NETLIST)),$(WORKLOAD)/gates/files.f)
	@sha256sum $(WORKLOAD_TOP_NETLIST) $(WORKLOAD_PARTITION_NETLIST) | tee $(WORKLOAD)/gates/netlists.sha
	@log=$(WORKLOAD)/gates/seed_$(WORKLOAD_GATE_SEED).log; what="the gate run"; \
	echo "workload: seed $(WORKLOAD_GATE_SEED) on $(WORKLOAD_TOP_NETLIST) with $(WORKLOAD_PARTITION_NETLIST) in poppy, log in $$log"; \
	start=$$(date +%s%N); \
	status=0; $(WORKLOAD_SIM) -f $(WORKLOAD)/gates/files.f --seed $(WORKLOAD_GATE_SEED) \
	  +test=workload +seed=$(WORKLOAD_GATE_SEED) +period_ns=$(WORKLOAD_PERIOD_NS) > $$log 2>&1 || status=$$?; \
	seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	$(WORKLOAD_JUDGE); \
	echo "seed $(WORKLOAD_GATE_SEED) $$verdict $$seconds s" > $(WORKLOAD)/gates/summary.txt; \
	if [ $$verdict != PASS ]; then echo "FAIL workload on the netlists, seed $(WORKLOAD_GATE_SEED), in $$seconds s"; exit 1; fi; \
	echo "PASS workload on the netlists, seed $(WORKLOAD_GATE_SEED), in $$seconds s"

# Bad cases. Each folder tests/cases/workload_NAME holds plusargs (the run's
# plusargs, one line), expect (patterns that the log must hold, one a line)
# and any RTL files that stand in for those of the same name. The run must
# end in BENCH FAIL with every expected line.
workload-test:
	@command -v poppy > /dev/null || { echo "workload: the simulator poppy is not installed"; exit 1; }
	@test -n "$(WORKLOAD_CASES)" || { echo "workload: no case under tests/cases/workload_*"; exit 1; }
	@rm -rf $(WORKLOAD)/test && mkdir -p $(WORKLOAD)/test
	@faults=0; \
	for case in $(WORKLOAD_CASES); do \
	  name=$$(basename $$case); out=$(WORKLOAD)/test/$$name; log=$$out/sim.log; mkdir -p $$out; \
	  test -f $$case/plusargs && test -f $$case/expect || { echo "workload: $$case lacks plusargs or expect"; faults=1; continue; }; \
	  files=""; \
	  for file in $(WORKLOAD_RTL); do \
	    if [ -f $$case/$$(basename $$file) ]; then files="$$files $$case/$$(basename $$file)"; \
	      echo "workload: $$case/$$(basename $$file) in place of $$file"; \
	    else files="$$files $$file"; fi; \
	  done; \
	  $(call WORKLOAD_FILE_LIST,$$files,$$out/files.f); \
	  echo "workload: case $$name, which must fail: $$(cat $$case/plusargs)"; \
	  $(WORKLOAD_SIM) -f $$out/files.f --seed 1 $$(cat $$case/plusargs) +period_ns=$(WORKLOAD_PERIOD_NS) > $$log 2>&1 || true; \
	  grep -m 3 "^ERROR" $$log || true; \
	  grep "^WORKLOAD total" $$log || echo "workload: no WORKLOAD total line"; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || ! grep -q "^BENCH FAIL" $$log; then \
	    echo "workload: case $$name passed the bench, it must fail"; faults=1; \
	  fi; \
	  while IFS= read -r pattern; do \
	    [ -n "$$pattern" ] || continue; \
	    grep -qE "$$pattern" $$log || { echo "workload: case $$name: missing finding: $$pattern"; faults=1; }; \
	  done < $$case/expect; \
	done; \
	if [ $$faults -ne 0 ]; then echo "FAIL workload bad cases"; exit 1; fi; \
	echo "PASS workload bad cases: each failed with its finding"

# The file list of a run of the bench alone, for other targets
.PHONY: workload-file-list
workload-file-list:
	@$(call WORKLOAD_FILE_LIST,$(WORKLOAD_LIST_DESIGN),$(WORKLOAD_LIST_OUT))
