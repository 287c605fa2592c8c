# Release 1.5 bench in poppy

DEEP_BENCH_OUT ?= build/bench_deep
DEEP_BENCH_DESIGN := designs/quartz_acq_deep.json
DEEP_RANDOM_SEEDS ?= $(shell seq 1 20)
DEEP_RANDOM_PERIODS ?= 6.666 7.5
DEEP_BENCH_PERIOD_NS ?= 6.666
DEEP_STALL_EXTRA_NS ?= 1000
DEEP_CONTRACT_GOAL_US ?= 12.8
DEEP_BENCH_CASES ?= $(sort $(wildcard tests/cases/bench_deep_*))

DEEP_BENCH_RTL = $(DEEP_BENCH_COPY)/rtl/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(DEEP_BENCH_COPY)/rtl/*.sv)))

# The fill bench's macros run the derivative's bench, with its FIFO's model
# among the kit's models once. Include this file after tools/workload.mk.
DEEP_BENCH_TARGETS := deep-bench-runs random-seeds-deep contract-phase-deep contract-stall-test-deep \
  deep-bench-test contract-grade-test
DEEP_BENCH_MODELS := $(WORKLOAD_MODELS) \
  $(filter-out $(WORKLOAD_MODELS),$(WORKLOAD_KIT)/sg13g2_sram/verilog/$(DEEP_FIFO).v)
$(DEEP_BENCH_TARGETS): FILL_BENCH_TB = $(addprefix $(DEEP_BENCH_COPY)/tb/,acq_model_pkg.sv acq_scoreboard_pkg.sv quartz_acq_tb.sv)
$(DEEP_BENCH_TARGETS): WORKLOAD_MODELS = $(DEEP_BENCH_MODELS)

.PHONY: $(DEEP_BENCH_TARGETS)

# Every run of the design file, one after the other. The contract phase
# runs within one of them, whose figure line the goal takes.
deep-bench-runs: $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "deep bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(DEEP_BENCH_OUT)/runs_rtl && mkdir -p $(DEEP_BENCH_OUT)/runs_rtl
	@$(call FILL_BENCH_FILE_LIST,$(DEEP_BENCH_RTL),$(DEEP_BENCH_OUT)/runs_rtl/files.f)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(DEEP_BENCH_DESIGN) > $(DEEP_BENCH_OUT)/runs_rtl/plusargs.txt
	@test -s $(DEEP_BENCH_OUT)/runs_rtl/plusargs.txt || { echo "deep bench: no plusargs in $(DEEP_BENCH_DESIGN)"; exit 1; }
	@files=$(DEEP_BENCH_OUT)/runs_rtl/files.f; misses=""; runs=0; total=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); what="deep run $$name"; \
	  log=$(DEEP_BENCH_OUT)/runs_rtl/$$name.log; runs=$$((runs + 1)); \
	  echo "deep bench: $$plusargs, log in $$log"; \
	  $(FILL_BENCH_RUN); \
	  $(FILL_BENCH_JUDGE); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.1f", a + b }'); \
	  grep "^FIGURE " $$log || true; \
	  echo "deep bench: $$name $$verdict in $$seconds s"; \
	  echo "$$name $$verdict $$seconds s" >> $(DEEP_BENCH_OUT)/runs_rtl/summary.txt; \
	  [ $$verdict = PASS ] || misses="$$misses $$name"; \
	done < $(DEEP_BENCH_OUT)/runs_rtl/plusargs.txt; \
	echo "deep bench: $$runs runs in $$total s"; \
	echo "total $$total s" >> $(DEEP_BENCH_OUT)/runs_rtl/summary.txt; \
	if ! grep -q "^FIGURE contract_stall_us " $(DEEP_BENCH_OUT)/runs_rtl/*.log; then \
	  echo "deep bench: no run printed the contract phase's figure"; misses="$$misses contract_stall_us"; fi; \
	if [ -n "$$misses" ]; then echo "FAIL deep bench at RTL: failed$$misses"; exit 1; fi; \
	echo "PASS deep bench at RTL: $$runs runs"

# The random test at RTL over every seed at both periods. A failing seed
# does not stop the others, and any failing seed fails the target.
random-seeds-deep: $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "deep bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(DEEP_BENCH_OUT)/random && mkdir -p $(DEEP_BENCH_OUT)/random
	@$(call FILL_BENCH_FILE_LIST,$(DEEP_BENCH_RTL),$(DEEP_BENCH_OUT)/random/files.f)
	@files=$(DEEP_BENCH_OUT)/random/files.f; misses=""; passes=0; \
	for period in $(DEEP_RANDOM_PERIODS); do \
	  for seed in $(DEEP_RANDOM_SEEDS); do \
	    log=$(DEEP_BENCH_OUT)/random/seed_$${seed}_$${period}ns.log; what="deep seed $$seed at $$period ns"; \
	    plusargs="+test=random +seed=$$seed +period_ns=$$period"; \
	    echo "deep bench: random, seed $$seed at $$period ns, log in $$log"; \
	    $(FILL_BENCH_RUN); \
	    $(FILL_BENCH_JUDGE); \
	    echo "deep bench: random, seed $$seed at $$period ns $$verdict in $$seconds s"; \
	    echo "seed $$seed $$period ns $$verdict $$seconds s" >> $(DEEP_BENCH_OUT)/random/summary.txt; \
	    if [ $$verdict = PASS ]; then passes=$$((passes + 1)); else misses="$$misses $$seed@$$period"; fi; \
	  done; \
	done; \
	if [ -n "$$misses" ]; then \
	  echo "FAIL deep random at RTL: $$passes runs passed, failed$$misses"; exit 1; \
	fi; \
	echo "PASS deep random at RTL: $$passes runs, seeds $(firstword $(DEEP_RANDOM_SEEDS)) to $(lastword $(DEEP_RANDOM_SEEDS)) at $(DEEP_RANDOM_PERIODS) ns"

# The memory's contract with a 12.8 us stall, alone. It must pass and give
# its figure, at least the goal.
contract-phase-deep: $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "deep bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(DEEP_BENCH_OUT)/contract && mkdir -p $(DEEP_BENCH_OUT)/contract
	@$(call FILL_BENCH_FILE_LIST,$(DEEP_BENCH_RTL),$(DEEP_BENCH_OUT)/contract/files.f)
	@files=$(DEEP_BENCH_OUT)/contract/files.f; log=$(DEEP_BENCH_OUT)/contract/sim.log; what="the deep contract phase"; \
	plusargs="+test=contract +seed=6 +period_ns=$(DEEP_BENCH_PERIOD_NS)"; \
	echo "deep bench: $$plusargs, log in $$log"; \
	$(FILL_BENCH_RUN); \
	grep "contract phase" $$log || true; \
	$(FILL_BENCH_JUDGE); \
	figure=$$(sed -n 's/^FIGURE contract_stall_us //p' $$log | tail -n 1); \
	echo "deep bench: contract_stall_us $${figure:-missing}"; \
	if [ -z "$$figure" ]; then echo "deep bench: $$what printed no figure"; verdict=FAIL; \
	elif ! awk -v x="$$figure" -v goal=$(DEEP_CONTRACT_GOAL_US) 'BEGIN { exit !(x + 0 >= goal) }'; then \
	  echo "deep bench: $$what covered $$figure us, the goal is $(DEEP_CONTRACT_GOAL_US) us"; verdict=FAIL; fi; \
	if [ $$verdict != PASS ]; then echo "FAIL deep contract phase in $$seconds s"; exit 1; fi; \
	echo "PASS deep contract phase: a $$figure us stall dropped nothing, in $$seconds s"

# The contract phase with its stall DEEP_STALL_EXTRA_NS too long, by default
# 13.8 us in all. It must fail on the beats dropped in the stall and on
# nothing else, so the bound on a run of drops holds, and give no figure.
contract-stall-test-deep: $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "deep bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(DEEP_BENCH_OUT)/contract_stall && mkdir -p $(DEEP_BENCH_OUT)/contract_stall
	@$(call FILL_BENCH_FILE_LIST,$(DEEP_BENCH_RTL),$(DEEP_BENCH_OUT)/contract_stall/files.f)
	@printf '%s\n' "the stall is [0-9]+ cycles longer than the contract allows" \
	  "^ERROR .*ch[0-3]: [1-9][0-9]* beats dropped in the contract phase" \
	  "^ERROR .*ch[0-3]: DROPS reads [1-9][0-9]* after the contract phase" > $(DEEP_BENCH_OUT)/contract_stall/expect
	@files=$(DEEP_BENCH_OUT)/contract_stall/files.f; log=$(DEEP_BENCH_OUT)/contract_stall/sim.log; \
	expect=$(DEEP_BENCH_OUT)/contract_stall/expect; what="the deep contract phase with a long stall"; \
	plusargs="+test=contract +seed=6 +period_ns=$(DEEP_BENCH_PERIOD_NS) +stall_extra_ns=$(DEEP_STALL_EXTRA_NS)"; \
	echo "deep bench: $$plusargs, which must fail, log in $$log"; \
	$(FILL_BENCH_RUN); \
	$(FILL_BENCH_JUDGE_FAIL); \
	others=$$(grep "^ERROR" $$log | grep -cvE "beats dropped in the contract phase|DROPS reads [0-9]+ after the contract phase" || true); \
	if [ "$$others" -ne 0 ]; then \
	  echo "deep bench: $$what: $$others other ERROR lines"; \
	  grep "^ERROR" $$log | grep -vE "beats dropped in the contract phase|DROPS reads [0-9]+ after the contract phase" | head -5; \
	  verdict=FAIL; \
	fi; \
	if grep "^FIGURE contract_stall_us" $$log; then echo "deep bench: $$what gave a figure"; verdict=FAIL; fi; \
	if [ $$verdict != PASS ]; then echo "FAIL deep contract stall test in $$seconds s"; exit 1; fi; \
	echo "PASS deep contract stall test: a stall $(DEEP_STALL_EXTRA_NS) ns too long dropped beats and failed the bench, in $$seconds s"

# The derivative's contract phase on the grade's RTL, whose 64-beat FIFOs
# cannot cover the stall. It must drop beats, fail and give no figure.
contract-grade-test: $(FILL_BENCH_APPLIED) $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "deep bench: the simulator poppy is not installed"; exit 1; }
	@rm -rf $(DEEP_BENCH_OUT)/contract_grade && mkdir -p $(DEEP_BENCH_OUT)/contract_grade
	@$(call FILL_BENCH_FILE_LIST,$(FILL_BENCH_RTL),$(DEEP_BENCH_OUT)/contract_grade/files.f)
	@printf '%s\n' "^ERROR .*ch[0-3]: [1-9][0-9]* beats dropped in the contract phase" \
	  "^ERROR .*ch[0-3]: DROPS reads [1-9][0-9]* after the contract phase" > $(DEEP_BENCH_OUT)/contract_grade/expect
	@files=$(DEEP_BENCH_OUT)/contract_grade/files.f; log=$(DEEP_BENCH_OUT)/contract_grade/sim.log; \
	expect=$(DEEP_BENCH_OUT)/contract_grade/expect; what="the deep contract phase on the grade's RTL"; \
	plusargs="+test=contract +seed=6 +period_ns=$(DEEP_BENCH_PERIOD_NS)"; \
	echo "deep bench: $$plusargs on $(FILL_BENCH_COPY)/rtl, which must fail, log in $$log"; \
	$(FILL_BENCH_RUN); \
	$(FILL_BENCH_JUDGE_FAIL); \
	if grep "^FIGURE contract_stall_us" $$log; then echo "deep bench: $$what gave a figure"; verdict=FAIL; fi; \
	if [ $$verdict != PASS ]; then echo "FAIL deep contract on the grade's RTL in $$seconds s"; exit 1; fi; \
	echo "PASS deep contract on the grade's RTL: beats dropped and the bench failed, in $$seconds s"

# Bad cases. Each folder tests/cases/bench_deep_NAME holds plusargs (one
# line), expect (patterns that the log must hold, one a line) and any RTL
# files that stand in for those of the same name.
deep-bench-test: $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "deep bench: the simulator poppy is not installed"; exit 1; }
	@test -n "$(DEEP_BENCH_CASES)" || { echo "deep bench: no case under tests/cases/bench_deep_*"; exit 1; }
	@rm -rf $(DEEP_BENCH_OUT)/test && mkdir -p $(DEEP_BENCH_OUT)/test
	@faults=0; \
	for case in $(DEEP_BENCH_CASES); do \
	  name=$$(basename $$case); out=$(DEEP_BENCH_OUT)/test/$$name; log=$$out/sim.log; mkdir -p $$out; \
	  what="case $$name"; expect=$$case/expect; \
	  test -f $$case/plusargs && test -f $$expect || { echo "deep bench: $$case lacks plusargs or expect"; faults=1; continue; }; \
	  design=""; \
	  for file in $(DEEP_BENCH_RTL); do \
	    if [ -f $$case/$$(basename $$file) ]; then design="$$design $$case/$$(basename $$file)"; \
	      echo "deep bench: $$case/$$(basename $$file) in place of $$file"; \
	    else design="$$design $$file"; fi; \
	  done; \
	  $(call FILL_BENCH_FILE_LIST,$$design,$$out/files.f); \
	  files=$$out/files.f; plusargs="$$(cat $$case/plusargs) +period_ns=$(DEEP_BENCH_PERIOD_NS)"; \
	  echo "deep bench: case $$name, which must fail: $$plusargs"; \
	  $(FILL_BENCH_RUN); \
	  $(FILL_BENCH_JUDGE_FAIL); \
	  if [ $$verdict = PASS ]; then echo "deep bench: case $$name failed with its findings in $$seconds s"; \
	  else echo "deep bench: case $$name did not fail as it must, in $$seconds s"; faults=1; fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "FAIL deep bench bad cases"; exit 1; fi; \
	echo "PASS deep bench bad cases: each failed with its finding"
