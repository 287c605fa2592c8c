# Release 1.4.1 bench in poppy

LINK_BENCH_OUT ?= build/bench_link
LINK_BENCH_DESIGN := designs/quartz_acq_link.json
LINK_BENCH_SEEDS ?= $(shell seq 1 20)
LINK_BENCH_PERIODS ?= 6.666 7.5
LINK_BENCH_PERIOD_NS ?= 6.666
LINK_BENCH_WINDOW ?= +test=link_window +seed=13 +period_ns=$(LINK_BENCH_PERIOD_NS)
LINK_BENCH_CASE := tests/cases/link_window_release_1_4
LINK_BENCH_LIST_CASES ?= $(sort $(wildcard tests/cases/link_registers_*))
LINK_BENCH_TIMEOUT ?= 3600
LINK_BENCH_THREADS ?= 2
LINK_BENCH_VERILATOR_JOBS ?= 4

LINK_BENCH_RTL = $(LINK_BENCH_COPY)/rtl/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(LINK_BENCH_COPY)/rtl/*.sv)))
LINK_BENCH_FILL_RTL = $(FILL_BENCH_COPY)/rtl/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(FILL_BENCH_COPY)/rtl/*.sv)))
LINK_BENCH_DEEP_RTL = $(DEEP_BENCH_COPY)/rtl/acq_pkg.sv \
  $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(DEEP_BENCH_COPY)/rtl/*.sv)))

# The bench runs inside its harness, which lists the registers that take
# the falling link and checks the channel handshake in every run
LINK_BENCH_TB = $(addprefix $(LINK_BENCH_COPY)/tb/,acq_model_pkg.sv acq_scoreboard_pkg.sv quartz_acq_tb.sv \
  link_window_top.sv)
LINK_BENCH_MODELS = $(WORKLOAD_MODELS)
LINK_BENCH_SIM = timeout $(LINK_BENCH_TIMEOUT) poppy sim --threads 1 --build-threads $(LINK_BENCH_THREADS) \
  -nospecify --timescale 1ns/1ps --top link_window_top

# Cell and SRAM views that stand as black boxes when the RTL is read
LINK_BENCH_LIBERTY = $(WORKLOAD_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist $(DEEP_FIFO), \
    $(WORKLOAD_KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: link-window link-window-test link-window-deep link-registers-test link-bench-runs random-seeds-link \
  link-bench-verilator

link-window-deep: LINK_BENCH_TB = $(addprefix $(DEEP_BENCH_COPY)/tb/,acq_model_pkg.sv acq_scoreboard_pkg.sv \
  quartz_acq_tb.sv link_window_top.sv)
link-window-deep: LINK_BENCH_MODELS = $(DEEP_BENCH_MODELS)

# Registers of the RTL files $(1) that take the falling link, listed by
# scripts/link_registers.py into $(2)/link_registers.svh
define LINK_BENCH_REGISTERS
echo "link bench: registers that take the link, from $(firstword $(1)) and the rest, into $(2)"; \
rm -rf $(2) && mkdir -p $(2); \
for view in $(LINK_BENCH_LIBERTY); do \
  test -f $$view || { echo "link bench: no view at $$view (is PDK_ROOT set?)"; exit 1; }; \
done; \
TMPDIR=/tmp yosys -q -l $(2)/yosys.log -p "read_liberty -lib $(LINK_BENCH_LIBERTY); \
  read_slang --ignore-assertions --top quartz_acq $(1); proc; flatten; opt_clean; write_json $(2)/design.json" \
  > /dev/null || { echo "link bench: the RTL could not be read, see $(2)/yosys.log"; exit 1; }; \
scripts/link_registers.py $(2)/design.json --include $(2)/link_registers.svh --list $(2)/link_registers.txt
endef

# File list of one run: the kit's models as libraries, the register list's
# folder $(3), the RTL files $(1), then the bench; written to $(2)
define LINK_BENCH_FILE_LIST
for model in $(LINK_BENCH_MODELS); do \
  test -f $$model || { echo "link bench: no cell model at $$model (is PDK_ROOT set?)"; exit 1; }; \
  echo "-v $$model"; \
done > $(2); \
echo "+incdir+$(abspath $(3))" >> $(2); \
printf '%s\n' $(1) $(LINK_BENCH_TB) >> $(2)
endef

# Run the bench with plusargs $$plusargs and the file list $$files into
# $$log, and time it in $$seconds
define LINK_BENCH_RUN
start=$$(date +%s%N); \
status=0; $(LINK_BENCH_SIM) -f $$files --seed 1 $$plusargs > $$log 2>&1 || status=$$?; \
seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }')
endef

# Trials of a link-window log, with the failed ones
define LINK_BENCH_SUMMARY
echo "link bench: $$(grep -c '^WINDOW PASS' $$log || true) trials passed, $$(grep -c '^WINDOW FAIL' $$log || true) failed"; \
grep -m 12 "^WINDOW FAIL" $$log || true
endef

# The link-window run on the mended RTL
link-window: $(LINK_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "link bench: the simulator poppy is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "link bench: yosys is not installed"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/window && mkdir -p $(LINK_BENCH_OUT)/window
	@$(call LINK_BENCH_REGISTERS,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/window/registers)
	@$(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/window/files.f,$(LINK_BENCH_OUT)/window/registers)
	@files=$(LINK_BENCH_OUT)/window/files.f; log=$(LINK_BENCH_OUT)/window/sim.log; what="the link-window run"; \
	plusargs="$(LINK_BENCH_WINDOW)"; \
	echo "link bench: $$plusargs on $(LINK_BENCH_COPY)/rtl, log in $$log"; \
	$(LINK_BENCH_RUN); \
	$(LINK_BENCH_SUMMARY); \
	$(FILL_BENCH_JUDGE); \
	if [ $$verdict != PASS ]; then echo "FAIL link window on the mended RTL in $$seconds s"; exit 1; fi; \
	echo "PASS link window on the mended RTL in $$seconds s"

# The same run on release 1.4's RTL, which must fail with the findings of
# its case: a split at the edge of a coefficient access leaves the channel
# in load with the access timed out
link-window-test: $(FILL_BENCH_APPLIED) $(LINK_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "link bench: the simulator poppy is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "link bench: yosys is not installed"; exit 1; }
	@test -f $(LINK_BENCH_CASE)/plusargs && test -f $(LINK_BENCH_CASE)/expect || \
	  { echo "link bench: $(LINK_BENCH_CASE) lacks plusargs or expect"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/window_1_4 && mkdir -p $(LINK_BENCH_OUT)/window_1_4
	@$(call LINK_BENCH_REGISTERS,$(LINK_BENCH_FILL_RTL),$(LINK_BENCH_OUT)/window_1_4/registers)
	@$(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_FILL_RTL),$(LINK_BENCH_OUT)/window_1_4/files.f,$(LINK_BENCH_OUT)/window_1_4/registers)
	@files=$(LINK_BENCH_OUT)/window_1_4/files.f; log=$(LINK_BENCH_OUT)/window_1_4/sim.log; \
	expect=$(LINK_BENCH_CASE)/expect; what="the link-window run on release 1.4's RTL"; \
	plusargs="$$(cat $(LINK_BENCH_CASE)/plusargs) +period_ns=$(LINK_BENCH_PERIOD_NS)"; \
	echo "link bench: $$plusargs on $(FILL_BENCH_COPY)/rtl, which must fail, log in $$log"; \
	$(LINK_BENCH_RUN); \
	$(LINK_BENCH_SUMMARY); \
	$(FILL_BENCH_JUDGE_FAIL); \
	if [ $$verdict != PASS ]; then echo "FAIL link window test: release 1.4's RTL did not fail as it must, in $$seconds s"; exit 1; fi; \
	echo "PASS link window test: release 1.4's RTL failed with the findings of $(LINK_BENCH_CASE), in $$seconds s"

# The link-window run on the derivative's RTL, with its FIFO's model
link-window-deep: $(DEEP_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "link bench: the simulator poppy is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "link bench: yosys is not installed"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/window_deep && mkdir -p $(LINK_BENCH_OUT)/window_deep
	@$(call LINK_BENCH_REGISTERS,$(LINK_BENCH_DEEP_RTL),$(LINK_BENCH_OUT)/window_deep/registers)
	@$(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_DEEP_RTL),$(LINK_BENCH_OUT)/window_deep/files.f,$(LINK_BENCH_OUT)/window_deep/registers)
	@files=$(LINK_BENCH_OUT)/window_deep/files.f; log=$(LINK_BENCH_OUT)/window_deep/sim.log; \
	what="the link-window run on the derivative's RTL"; plusargs="$(LINK_BENCH_WINDOW)"; \
	echo "link bench: $$plusargs on $(DEEP_BENCH_COPY)/rtl, log in $$log"; \
	$(LINK_BENCH_RUN); \
	$(LINK_BENCH_SUMMARY); \
	$(FILL_BENCH_JUDGE); \
	if [ $$verdict != PASS ]; then echo "FAIL link window on the derivative's RTL in $$seconds s"; exit 1; fi; \
	echo "PASS link window on the derivative's RTL in $$seconds s"

# Bad register lists. Each folder tests/cases/link_registers_NAME holds
# expect (patterns that the output must hold, one a line) and either a
# design.json that the script must refuse, or a link_registers.svh that
# stands in for the generated one, with which the link-window run must
# fail. A folder with neither stands for a missing list.
link-registers-test: $(LINK_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "link bench: the simulator poppy is not installed"; exit 1; }
	@test -n "$(LINK_BENCH_LIST_CASES)" || { echo "link bench: no case under tests/cases/link_registers_*"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/list_test && mkdir -p $(LINK_BENCH_OUT)/list_test
	@faults=0; \
	for case in $(LINK_BENCH_LIST_CASES); do \
	  name=$$(basename $$case); out=$(LINK_BENCH_OUT)/list_test/$$name; log=$$out/sim.log; \
	  mkdir -p $$out/registers; status=0; seconds=0; \
	  test -f $$case/expect || { echo "link bench: $$case lacks expect"; faults=1; continue; }; \
	  if [ -f $$case/design.json ]; then \
	    echo "link bench: case $$name, a design that the script must refuse"; \
	    scripts/link_registers.py $$case/design.json --include $$out/registers/link_registers.svh > $$log 2>&1 || status=$$?; \
	  else \
	    if [ -f $$case/link_registers.svh ]; then cp $$case/link_registers.svh $$out/registers/; fi; \
	    $(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_RTL),$$out/files.f,$$out/registers); \
	    files=$$out/files.f; plusargs="$(LINK_BENCH_WINDOW)"; \
	    echo "link bench: case $$name, which must fail: $$plusargs"; \
	    $(LINK_BENCH_RUN); \
	  fi; \
	  verdict=PASS; \
	  if [ "$$status" -eq 0 ] && ! grep -q "^BENCH FAIL" $$log; then \
	    echo "link bench: case $$name passed, it must fail"; verdict=FAIL; fi; \
	  while IFS= read -r pattern; do \
	    [ -n "$$pattern" ] || continue; \
	    grep -qE -- "$$pattern" $$log || { echo "link bench: case $$name: missing finding: $$pattern"; verdict=FAIL; }; \
	  done < $$case/expect; \
	  if [ $$verdict = PASS ]; then echo "link bench: case $$name failed with its findings in $$seconds s"; \
	  else echo "link bench: case $$name did not fail as it must, in $$seconds s"; faults=1; fi; \
	done; \
	if [ $$faults -ne 0 ]; then echo "FAIL link register list bad cases"; exit 1; fi; \
	echo "PASS link register list bad cases: each failed with its finding"

# Every run of the design file on the mended RTL, one after the other
link-bench-runs: $(LINK_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "link bench: the simulator poppy is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "link bench: yosys is not installed"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/runs_rtl && mkdir -p $(LINK_BENCH_OUT)/runs_rtl
	@$(call LINK_BENCH_REGISTERS,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/runs_rtl/registers)
	@$(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/runs_rtl/files.f,$(LINK_BENCH_OUT)/runs_rtl/registers)
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LINK_BENCH_DESIGN) > $(LINK_BENCH_OUT)/runs_rtl/plusargs.txt
	@test -s $(LINK_BENCH_OUT)/runs_rtl/plusargs.txt || { echo "link bench: no plusargs in $(LINK_BENCH_DESIGN)"; exit 1; }
	@files=$(LINK_BENCH_OUT)/runs_rtl/files.f; misses=""; runs=0; total=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); what="run $$name"; \
	  log=$(LINK_BENCH_OUT)/runs_rtl/$$name.log; runs=$$((runs + 1)); \
	  echo "link bench: $$plusargs, log in $$log"; \
	  $(LINK_BENCH_RUN); \
	  $(FILL_BENCH_JUDGE); \
	  total=$$(awk -v a=$$total -v b=$$seconds 'BEGIN { printf "%.1f", a + b }'); \
	  echo "link bench: $$name $$verdict in $$seconds s"; \
	  echo "$$name $$verdict $$seconds s" >> $(LINK_BENCH_OUT)/runs_rtl/summary.txt; \
	  [ $$verdict = PASS ] || misses="$$misses $$name"; \
	done < $(LINK_BENCH_OUT)/runs_rtl/plusargs.txt; \
	echo "link bench: $$runs runs in $$total s"; \
	echo "total $$total s" >> $(LINK_BENCH_OUT)/runs_rtl/summary.txt; \
	if [ -n "$$misses" ]; then echo "FAIL link bench at RTL: failed$$misses"; exit 1; fi; \
	echo "PASS link bench at RTL: $$runs runs"

# The random test at RTL over every seed at both periods. A failing seed
# does not stop the others, and any failing seed fails the target.
random-seeds-link: $(LINK_BENCH_APPLIED)
	@command -v poppy > /dev/null || { echo "link bench: the simulator poppy is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "link bench: yosys is not installed"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/random && mkdir -p $(LINK_BENCH_OUT)/random
	@$(call LINK_BENCH_REGISTERS,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/random/registers)
	@$(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/random/files.f,$(LINK_BENCH_OUT)/random/registers)
	@files=$(LINK_BENCH_OUT)/random/files.f; misses=""; passes=0; \
	for period in $(LINK_BENCH_PERIODS); do \
	  for seed in $(LINK_BENCH_SEEDS); do \
	    log=$(LINK_BENCH_OUT)/random/seed_$${seed}_$${period}ns.log; what="seed $$seed at $$period ns"; \
	    plusargs="+test=random +seed=$$seed +period_ns=$$period"; \
	    echo "link bench: random, seed $$seed at $$period ns, log in $$log"; \
	    $(LINK_BENCH_RUN); \
	    $(FILL_BENCH_JUDGE); \
	    echo "link bench: random, seed $$seed at $$period ns $$verdict in $$seconds s"; \
	    echo "seed $$seed $$period ns $$verdict $$seconds s" >> $(LINK_BENCH_OUT)/random/summary.txt; \
	    if [ $$verdict = PASS ]; then passes=$$((passes + 1)); else misses="$$misses $$seed@$$period"; fi; \
	  done; \
	done; \
	if [ -n "$$misses" ]; then \
	  echo "FAIL random at RTL: $$passes runs passed, failed$$misses"; exit 1; \
	fi; \
	echo "PASS random at RTL: $$passes runs, seeds $(firstword $(LINK_BENCH_SEEDS)) to $(lastword $(LINK_BENCH_SEEDS)) at $(LINK_BENCH_PERIODS) ns"

# The bench in Verilator, as the sign-off command builds it, from the same
# file list: every run of the design file and the link-window run
link-bench-verilator: $(LINK_BENCH_APPLIED)
	@command -v verilator > /dev/null || { echo "link bench: verilator is not installed"; exit 1; }
	@command -v yosys > /dev/null || { echo "link bench: yosys is not installed"; exit 1; }
	@rm -rf $(LINK_BENCH_OUT)/verilator && mkdir -p $(LINK_BENCH_OUT)/verilator
	@$(call LINK_BENCH_REGISTERS,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/verilator/registers)
	@$(call LINK_BENCH_FILE_LIST,$(LINK_BENCH_RTL),$(LINK_BENCH_OUT)/verilator/files.f,$(LINK_BENCH_OUT)/verilator/registers)
	@echo "link bench: building the bench in Verilator, log in $(LINK_BENCH_OUT)/verilator/build.log"
	@verilator --binary --timing -Wno-fatal --top-module link_window_top --timescale 1ns/1ps \
	  -j $(LINK_BENCH_VERILATOR_JOBS) --build-jobs $(LINK_BENCH_VERILATOR_JOBS) -Mdir $(LINK_BENCH_OUT)/verilator/obj \
	  -f $(LINK_BENCH_OUT)/verilator/files.f > $(LINK_BENCH_OUT)/verilator/build.log 2>&1 || \
	  { grep -m 5 "%Error" $(LINK_BENCH_OUT)/verilator/build.log; echo "FAIL link bench in Verilator: no build"; exit 1; }
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' \
	  $(LINK_BENCH_DESIGN) > $(LINK_BENCH_OUT)/verilator/plusargs.txt
	@echo "$(LINK_BENCH_WINDOW)" >> $(LINK_BENCH_OUT)/verilator/plusargs.txt
	@misses=""; runs=0; \
	while IFS= read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); what="Verilator run $$name"; \
	  log=$(LINK_BENCH_OUT)/verilator/$$name.log; runs=$$((runs + 1)); \
	  echo "link bench: Verilator, $$plusargs, log in $$log"; \
	  start=$$(date +%s%N); status=0; \
	  timeout $(LINK_BENCH_TIMEOUT) $(LINK_BENCH_OUT)/verilator/obj/Vlink_window_top $$plusargs > $$log 2>&1 || status=$$?; \
	  seconds=$$(awk -v ns=$$(( $$(date +%s%N) - start )) 'BEGIN { printf "%.1f", ns / 1e9 }'); \
	  $(FILL_BENCH_JUDGE); \
	  echo "link bench: Verilator, $$name $$verdict in $$seconds s"; \
	  [ $$verdict = PASS ] || misses="$$misses $$name"; \
	done < $(LINK_BENCH_OUT)/verilator/plusargs.txt; \
	if [ -n "$$misses" ]; then echo "FAIL link bench in Verilator: failed$$misses"; exit 1; fi; \
	echo "PASS link bench in Verilator: $$runs runs"
