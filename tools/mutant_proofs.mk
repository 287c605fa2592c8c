# Equivalence proofs of surviving mutants

MUTANT_PROOFS := build/mutant_proofs
MUTANT_RTL := $(GRADE_BENCH_COPY)/rtl
MUTANT_APPLIED := $(GRADE_BENCH_APPLIED)
MUTANT_CASES := mutant_12 mutant_102
MUTANT_BAD_CASES := mutant_1 mutant_drain_wait mutant_complete_reset
MUTANT_SETTINGS := MUTANT_THREADS=4 MUTANT_WALL_S=600

# The derivative's survivors and bad cases, against its own RTL
MUTANT_DEEP := MUTANT_PROOFS=build/mutant_proofs_deep MUTANT_RTL=$(DEEP_BENCH_COPY)/rtl \
  MUTANT_APPLIED=$(DEEP_BENCH_APPLIED)
MUTANT_DEEP_CASES := mutant_12 mutant_102

# Mutant 112 takes new taps while a withdrawn run request still starts the
# channel, which the bench's cfg_race run catches. Under the CFG access rule
# as the harness applies it, it is not equivalent either.
MUTANT_DEEP_BAD_CASES := mutant_1 mutant_drain_wait mutant_complete_reset mutant_112 mutant_112_no_copy

.PHONY: mutant-proofs mutant-proofs-test mutant-proofs-deep mutant-proofs-deep-test

# Prove one mutant's netlist against the design's RTL
$(MUTANT_PROOFS)/%/equivalent: tests/cases/%/mutant.patch tests/cases/%/unit.conf $(MUTANT_APPLIED) \
    $(wildcard tools/mutant_proofs/*)
	$(MUTANT_SETTINGS) tools/mutant_proofs/prove.sh tests/cases/$* $(MUTANT_RTL) $(@D)
	touch $@

# Cases with a harness also follow its file
$(MUTANT_PROOFS)/mutant_112/equivalent $(MUTANT_PROOFS)/mutant_112_no_copy/equivalent: \
    tests/cases/mutant_112/configuration_rule.sv

# Run the proofs one after another, so that they keep to four threads
.NOTPARALLEL: mutant-proofs
mutant-proofs: $(MUTANT_CASES:%=$(MUTANT_PROOFS)/%/equivalent)
	@echo "mutant proofs: $(MUTANT_CASES) proved equivalent to the design"

# Each bad case changes an output of its unit, so its proof must fail with a
# difference. A refused job or a run out of budget does not count.
mutant-proofs-test: $(MUTANT_APPLIED)
	@for case in $(MUTANT_BAD_CASES); do \
	  echo "mutant proofs test: $$case must not be proved"; \
	  rm -rf $(MUTANT_PROOFS)/$$case; \
	  if $(MAKE) --no-print-directory $(MUTANT_PROOFS)/$$case/equivalent; then \
	    echo "FAIL mutant proofs test: $$case was proved"; exit 1; \
	  fi; \
	  grep -qx "exit 1" $(MUTANT_PROOFS)/$$case/result.txt \
	    || { echo "FAIL mutant proofs test: $$case ended without a difference"; exit 1; }; \
	done
	@echo "mutant proofs test: $(MUTANT_BAD_CASES) came out not equivalent, as they must"

# The same targets on the derivative's RTL
mutant-proofs-deep: $(DEEP_BENCH_APPLIED)
	$(MAKE) --no-print-directory mutant-proofs $(MUTANT_DEEP) MUTANT_CASES="$(MUTANT_DEEP_CASES)"

mutant-proofs-deep-test: $(DEEP_BENCH_APPLIED)
	$(MAKE) --no-print-directory mutant-proofs-test $(MUTANT_DEEP) MUTANT_BAD_CASES="$(MUTANT_DEEP_BAD_CASES)"
