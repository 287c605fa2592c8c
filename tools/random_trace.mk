# Waveform of the random test's first failure on the grade's bench (run
# bench-6): the bench under tests/cases/random_trace/trace_top.sv, seed 4 at
# 6.666 ns, in poppy, then channel 0's events printed from the dump
RANDOM_TRACE := build/random_trace

.PHONY: random-trace
random-trace: $(GRADE_BENCH_APPLIED)
	rm -rf $(RANDOM_TRACE) && mkdir -p $(RANDOM_TRACE)
	$(MAKE) --no-print-directory workload-file-list WORKLOAD_BENCH_DIR=$(abspath $(GRADE_BENCH_COPY))/tb \
	  WORKLOAD_LIST_DESIGN="$(abspath $(GRADE_BENCH_COPY)/rtl/acq_pkg.sv $(filter-out %/acq_pkg.sv,$(sort $(wildcard $(GRADE_BENCH_COPY)/rtl/*.sv))))" \
	  WORKLOAD_LIST_OUT=$(abspath $(RANDOM_TRACE))/files.f
	echo $(abspath tests/cases/random_trace/trace_top.sv) >> $(RANDOM_TRACE)/files.f
	cd $(RANDOM_TRACE) && timeout 900 poppy sim -nospecify --timescale 1ns/1ps --top trace_top -f files.f \
	  --seed 4 +test=random +seed=4 +period_ns=6.666 > sim.log 2>&1
	grep -E "^ERROR|^BENCH" $(RANDOM_TRACE)/sim.log
	scripts/vcd_events.py $(RANDOM_TRACE)/random_trace.vcd ch_clk0 mem_wvalid,mem_wready,mem_wtag | tee $(RANDOM_TRACE)/events.txt
