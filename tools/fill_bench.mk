# Release 1.4 bench in poppy

FILL_BENCH_OUT ?= build/bench_fill
FILL_BENCH_DESIGN := designs/quartz_acq_fill.json
FILL_RANDOM_SEEDS ?= $(shell seq 1 20)
FILL_RANDOM_PERIODS ?= 6.666 7.5
FILL_BENCH_PERIOD_NS ?= 6.666
FILL_STALL_EXTRA_NS ?= 210
FILL_BENCH_TIMEOUT ?= 3600
FILL_BENCH_CASES ?= $(sort $(wildcard tests/cases/bench_fill_*))

FILL_BENCH_RTL = $(FILL_BENCH_COPY)/rtl/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(FILL_BENCH_COPY)/rtl/*.sv)))
FILL_BENCH_TB := $(addprefix $(FILL_BENCH_COPY)/tb/,acq_model_pkg.sv acq_scoreboard_pkg.sv quartz_acq_tb.sv)
FILL_BENCH_SIM = timeout $(FILL_BENCH_TIMEOUT) poppy sim -nospecify --timescale 1ns/1ps --top quartz_acq_tb

.PHONY: fill-bench-runs random-seeds-fill contract-phase contract-stall-test fill-bench-test

# File list of one run: the kit's models as libraries, then the RTL files
# $(1), then the bench; written to $(2)
define FILL_BENCH_FILE_LIST
test -n "$(strip $(WORKLOAD_MODELS))" || { echo "fill bench: no cell models named (tools/workload.mk)"; exit 1; }; \
for model in $(WORKLOAD_MODELS); do \
  test -f $$model || { echo "fill bench: no cell model at $$model (is PDK_ROOT set?)"; exit 1; }; \
  echo "-v $$model"; \
done > $(2); \
printf '%s\n' $(1) $(FILL_BENCH_TB) >> $(2)
endef

# Run the bench with plusargs $$plusargs and the file list $$files into
# $$log, and time it in $$seconds
define FILL_BENCH_RUN
start=$$(date +%s%N); \
status=0; $(FILL_BENCH_SIM) -f $$files --seed 1 $$plusargs > $$log 2>&1 || status=$$?; \
seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
endef

# Judge the run in $$log: exit 0, the last BENCH line BENCH PASS, no BENCH
# FAIL and no ERROR line. Sets $$verdict.
define FILL_BENCH_JUDGE
verdict=PASS; \
if [ "$$status" -eq 124 ]; then echo "fill bench: $$what timed out after $(FILL_BENCH_TIMEOUT) s"; fi; \
if [ "$$status" -ne 0 ]; then echo "fill bench: $$what: the simulator ended with exit $$status"; verdict=FAIL; fi; \
bench_line=$$(grep "^BENCH " $$log | tail -n 1 || true); \
if [ "$$bench_line" != "BENCH PASS" ]; then \
  echo "fill bench: $$what ended with '$${bench_line:-no BENCH line}'"; verdict=FAIL; fi; \
if grep -q "^BENCH FAIL" $$log; then verdict=FAIL; fi; \
if grep -m 5 "^ERROR" $$log; then verdict=FAIL; fi
endef

# Judge a run that must fail: BENCH FAIL, and every line of the file
# $$expect found in $$log as an extended pattern. Sets $$verdict.
define FILL_BENCH_JUDGE_FAIL
verdict=PASS; \
grep -m 3 "^ERROR" $$log || true; \
if [ "$$status" -eq 124 ]; then echo "fill bench: $$what timed out after $(FILL_BENCH_TIMEOUT) s"; verdict=FAIL; fi; \
if [ "$$(grep "^BENCH " $$log | tail -n 1 || true)" = "BENCH PASS" ] || ! grep -q "^BENCH FAIL" $$log; then \
  echo "fill bench: $$what passed the bench, it must fail"; verdict=FAIL; fi; \
while IFS= read -r pattern; do \
  [ -n "$$pattern" ] || continue; \
  grep -qE -- "$$pattern" $$log || { echo "fill bench: $$what: missing finding: $$pattern"; verdict=FAIL; }; \
done < $$expect
endef

# Every run of the design file, one after the other
fill-bench-runs: $(FILL_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "fill bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(FILL_BENCH_OUT)/runs_rtl && mkdir -p $(FILL_BENCH_OUT)/runs_rtl
	@$(call FILL_BENCH_FILE_LIST,$(FILL_BENCH_RTL),$(FILL_BENCH_OUT)/runs_rtl/files.f)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(FILL_BENCH_DESIGN) > $(FILL_BENCH_OUT)/runs_rtl/plusargs.txt
	@test -s $(FILL_BENCH_OUT)/runs_rtl/plusargs.txt || { echo "fill bench: no plusargs in $(FILL_BENCH_DESIGN)"; exit 1; }
	@files=$(FILL_BENCH_OUT)/runs_rtl/files.f; misses=""; runs=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); what="run $$name"; \
	  log=$(FILL_BENCH_OUT)/runs_rtl/$$name.log; runs=$$((runs + 1)); \
	  echo "fill bench: $$plusargs, log in $$log"; \
	  $(FILL_BENCH_RUN); \
	  $(FILL_BENCH_JUDGE); \
	  echo "fill bench: $$name $$verdict in $$seconds s"; \
	  echo "$$name $$verdict $$seconds s" >> $(FILL_BENCH_OUT)/runs_rtl/summary.txt; \
	  [ $$verdict = PASS ] || misses="$$misses $$name"; \
	done < $(FILL_BENCH_OUT)/runs_rtl/plusargs.txt; \
	if [ -n "$$misses" ]; then echo "FAIL fill bench at RTL: failed$$misses"; exit 1; fi; \
	echo "PASS fill bench at RTL: $$runs runs"

# The random test at RTL over every seed at both periods. A failing seed
# does not stop the others, and any failing seed fails the target.
random-seeds-fill: $(FILL_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "fill bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(FILL_BENCH_OUT)/random && mkdir -p $(FILL_BENCH_OUT)/random
	@$(call FILL_BENCH_FILE_LIST,$(FILL_BENCH_RTL),$(FILL_BENCH_OUT)/random/files.f)
	@files=$(FILL_BENCH_OUT)/random/files.f; misses=""; passes=0; \
	for period in $(FILL_RANDOM_PERIODS); do \
	  for seed in $(FILL_RANDOM_SEEDS); do \
	    log=$(FILL_BENCH_OUT)/random/seed_$${seed}_$${period}ns.log; what="seed $$seed at $$period ns"; \
	    plusargs="+test=random +seed=$$seed +period_ns=$$period"; \
	    echo "fill bench: random, seed $$seed at $$period ns, log in $$log"; \
	    $(FILL_BENCH_RUN); \
	    $(FILL_BENCH_JUDGE); \
	    echo "fill bench: random, seed $$seed at $$period ns $$verdict in $$seconds s"; \
	    echo "seed $$seed $$period ns $$verdict $$seconds s" >> $(FILL_BENCH_OUT)/random/summary.txt; \
	    if [ $$verdict = PASS ]; then passes=$$((passes + 1)); else misses="$$misses $$seed@$$period"; fi; \
	  done; \
	done; \
	if [ -n "$$misses" ]; then \
	  echo "FAIL random at RTL: $$passes runs passed, failed$$misses"; exit 1; \
	fi; \
	echo "PASS random at RTL: $$passes runs, seeds $(firstword $(FILL_RANDOM_SEEDS)) to $(lastword $(FILL_RANDOM_SEEDS)) at $(FILL_RANDOM_PERIODS) ns"

# The memory's contract at full rate, as the integration notes give it
contract-phase: $(FILL_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "fill bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(FILL_BENCH_OUT)/contract && mkdir -p $(FILL_BENCH_OUT)/contract
	@$(call FILL_BENCH_FILE_LIST,$(FILL_BENCH_RTL),$(FILL_BENCH_OUT)/contract/files.f)
	@files=$(FILL_BENCH_OUT)/contract/files.f; log=$(FILL_BENCH_OUT)/contract/sim.log; what="the contract phase"; \
	plusargs="+test=contract +seed=6 +period_ns=$(FILL_BENCH_PERIOD_NS)"; \
	echo "fill bench: $$plusargs, log in $$log"; \
	$(FILL_BENCH_RUN); \
	grep "contract phase" $$log || true; \
	$(FILL_BENCH_JUDGE); \
	if [ $$verdict != PASS ]; then echo "FAIL contract phase in $$seconds s"; exit 1; fi; \
	echo "PASS contract phase in $$seconds s"

# The contract phase with its stall FILL_STALL_EXTRA_NS too long, by
# default 3.41 us in all, the stall that release 1.3's notes allowed. It
# must fail on the beats dropped in the stall, and on nothing else: the
# bound on a run of drops must hold.
contract-stall-test: $(FILL_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "fill bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(FILL_BENCH_OUT)/contract_stall && mkdir -p $(FILL_BENCH_OUT)/contract_stall
	@$(call FILL_BENCH_FILE_LIST,$(FILL_BENCH_RTL),$(FILL_BENCH_OUT)/contract_stall/files.f)
	@printf '%s\n' "the stall is [0-9]+ cycles longer than the contract allows" \
	  "^ERROR .*ch[0-3]: [1-9][0-9]* beats dropped in the contract phase" \
	  "^ERROR .*ch[0-3]: DROPS reads [1-9][0-9]* after the contract phase" > $(FILL_BENCH_OUT)/contract_stall/expect
	@files=$(FILL_BENCH_OUT)/contract_stall/files.f; log=$(FILL_BENCH_OUT)/contract_stall/sim.log; \
	expect=$(FILL_BENCH_OUT)/contract_stall/expect; what="the contract phase with a long stall"; \
	plusargs="+test=contract +seed=6 +period_ns=$(FILL_BENCH_PERIOD_NS) +stall_extra_ns=$(FILL_STALL_EXTRA_NS)"; \
	echo "fill bench: $$plusargs, which must fail, log in $$log"; \
	$(FILL_BENCH_RUN); \
	$(FILL_BENCH_JUDGE_FAIL); \
	others=$$(grep "^ERROR" $$log | grep -cvE "beats dropped in the contract phase|DROPS reads [0-9]+ after the contract phase" || true); \
	if [ "$$others" -ne 0 ]; then \
	  echo "fill bench: $$what: $$others other ERROR lines"; \
	  grep "^ERROR" $$log | grep -vE "beats dropped in the contract phase|DROPS reads [0-9]+ after the contract phase" | head -5; \
	  verdict=FAIL; \
	fi; \
	if [ $$verdict != PASS ]; then echo "FAIL contract stall test in $$seconds s"; exit 1; fi; \
	echo "PASS contract stall test: a stall $(FILL_STALL_EXTRA_NS) ns too long dropped beats and failed the bench, in $$seconds s"

# Bad cases. Each folder tests/cases/bench_fill_NAME holds plusargs (one
# line), expect (patterns that the log must hold, one a line) and any RTL
# files that stand in for those of the same name.
fill-bench-test: $(FILL_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "fill bench: the simulator poppy is not installed"; exit 1; }
	@test -n "$(FILL_BENCH_CASES)" || { echo "fill bench: no case under tests/cases/bench_fill_*"; exit 1; }
	@rm -rf $(FILL_BENCH_OUT)/test && mkdir -p $(FILL_BENCH_OUT)/test
	@faults=0; \
	for case in $(FILL_BENCH_CASES); do \
	  name=$$(basename $$case); out=$(FILL_BENCH_OUT)/test/$$name; log=$$out/sim.log; mkdir -p $$out; \
	  what="case $$name"; expect=$$case/expect; \
	  test -f $$case/plusargs && test -f $$expect || { echo "fill bench: $$case lacks plusargs or expect"; faults=1; continue; }; \
	  design=""; \
	  for file in $(FILL_BENCH_RTL); do \
	    if [ -f $$case/$$(basename $$file) ]; then design="$$design $$case/$$(basename $$file)"; \
	      echo "fill bench: $$case/$$(basename $$file) in place of $$file"; \
	    else design="$$design $$file"; fi; \
	  done; \
	  $(call FILL_BENCH_FILE_LIST,$$design,$$out/files.f); \
	  files=$$out/files.f; plusargs="$$(cat $$case/plusargs) +period_ns=$(FILL_BENCH_PERIOD_NS)"; \
	  echo "fill bench: case $$name, which must fail: $$plusargs"; \
	  $(FILL_BENCH_RUN); \
	  $(FILL_BENCH_JUDGE_FAIL); \
	  if [ $$verdict = PASS ]; then echo "fill bench: case $$name failed with its findings in $$seconds s"; \
	  else echo "fill bench: case $$name did not fail as it must, in $$seconds s"; faults=1; fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "FAIL fill bench bad cases"; exit 1; fi; \
	echo "PASS fill bench bad cases: each failed with its finding"
