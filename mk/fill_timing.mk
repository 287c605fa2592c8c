# Timing of release 1.4 with its fill

FILL_TIMING := build/fill_timing
FILL_TIMING_THREADS := 4
FILL_TIMING_NET := FILL_GND
FILL_TIMING_GDS := build/fill
FILL_TIMING_CHANNEL := $(GRADE)/build/channel/final
FILL_TIMING_TOP := $(GRADE)/build/top/eco
FILL_TIMING_TOP_DEF := $(DECAP)/$(TOP).def
FILL_TIMING_VIEW := $(GRADE)/build/channel/views/$(PARTITION).lef
FILL_TIMING_COPY := $(GRADE)

# The grade's checks across the levels, run in its copy on the DEF copies
# with fill. The sub-make runs one job at a time, so no more than one timer
# of four threads runs.
FILL_TIMING_MAKE = $(MAKE) --no-print-directory -j1 -C $(FILL_TIMING_COPY) HIER=$(abspath $(FILL_TIMING))/hier \
  HIER_THREADS=$(FILL_TIMING_THREADS) HIER_TOP_STAGE=eco \
  HIER_PARTITION_DEF=$(abspath $(FILL_TIMING))/channel/$(PARTITION).def \
  HIER_PARTITION_NETLIST=build/channel/final/$(PARTITION).v HIER_PARTITION_SPEF=build/channel/final/$(PARTITION).spef \
  HIER_TOP_FINAL=$(abspath $(FILL_TIMING))/top

FILL_TIMING_CHECK_FILES := $(addprefix $(FILL_TIMING_COPY)/,tools/hier.mk flow/quartz_acq/extract.tcl \
  scripts/flat_timing.tcl scripts/flat_design.tcl scripts/clock_check.tcl \
  constraints/$(TOP)_func.sdc constraints/$(TOP)_shift.sdc) \
  $(FILL_TIMING_CHANNEL)/$(PARTITION).v $(FILL_TIMING_TOP)/$(TOP).v

# Fail plainly on a missing input: $(1) files, $(2) the step's name
FILL_TIMING_NEED = for file in $(1); do \
  test -s $$file || { echo "$(2): no file at $$file"; echo "$(2): FAIL"; exit 1; }; done

.PHONY: fill-timing fill-def-test

fill-timing: $(FILL_TIMING)/summary.txt
	@cat $<
	@echo "fill timing: PASS"

# Stamp each level's inputs and the checks' own
$(FILL_TIMING)/channel/inputs.sha: FORCE
	@$(call FILL_TIMING_NEED,$(FILL_TIMING_GDS)/$(PARTITION).gds $(FILL_TIMING_CHANNEL)/$(PARTITION).def,fill timing)
	@STAMP_TEXT="net=$(FILL_TIMING_NET)" \
	  scripts/stamp.sh $@ $(FILL_TIMING_GDS)/$(PARTITION).gds $(FILL_TIMING_CHANNEL)/$(PARTITION).def scripts/fill_def.py

$(FILL_TIMING)/top/inputs.sha: FORCE
	@$(call FILL_TIMING_NEED,$(FILL_TIMING_GDS)/$(TOP).gds $(FILL_TIMING_TOP_DEF) $(FILL_TIMING_VIEW),fill timing)
	@STAMP_TEXT="net=$(FILL_TIMING_NET) plates=sg13g2_decap_4" \
	  scripts/stamp.sh $@ $(FILL_TIMING_GDS)/$(TOP).gds $(FILL_TIMING_TOP_DEF) $(FILL_TIMING_VIEW) scripts/fill_def.py

$(FILL_TIMING)/checks.sha: FORCE
	@$(call FILL_TIMING_NEED,$(FILL_TIMING_CHECK_FILES),fill timing)
	@STAMP_TEXT="$$(openroad -version) threads=$(FILL_TIMING_THREADS)" scripts/stamp.sh $@ $(FILL_TIMING_CHECK_FILES)

# Copy each routed DEF with its fill as a grounded special net. The top takes
# only its own fill, since each partition instance is extracted from the
# partition's copy, and the Metal1 plates of its decap cells, which the
# extraction does not see inside a cell.
$(FILL_TIMING)/channel/$(PARTITION).def: $(FILL_TIMING)/channel/inputs.sha
	python3 scripts/fill_def.py --net $(FILL_TIMING_NET) $(FILL_TIMING_CHANNEL)/$(PARTITION).def \
	  $(FILL_TIMING_GDS)/$(PARTITION).gds $(PARTITION) $@.part > $(@D)/fill_def.log 2>&1 \
	  || { cat $(@D)/fill_def.log; exit 1; }
	@grep "^fill def: " $(@D)/fill_def.log
	mv $@.part $@

# The checks find the top's netlist and SPEF beside its DEF. Timing reads
# the wires extracted with fill, not that SPEF.
$(FILL_TIMING)/top/$(TOP).def: $(FILL_TIMING)/top/inputs.sha
	python3 scripts/fill_def.py --net $(FILL_TIMING_NET) --plate-cell sg13g2_decap_4 $(FILL_TIMING_TOP_DEF) \
	  $(FILL_TIMING_GDS)/$(TOP).gds $(TOP) $@.part > $(@D)/fill_def.log 2>&1 \
	  || { cat $(@D)/fill_def.log; exit 1; }
	@grep "^fill def: " $(@D)/fill_def.log
	ln -sfn $(abspath $(FILL_TIMING_TOP))/$(TOP).v $(@D)/$(TOP).v
	ln -sfn $(abspath $(FILL_TIMING_TOP))/$(TOP).spef $(@D)/$(TOP).spef
	mv $@.part $@

# Extract, scale and time both levels, then check insertion and skew. Both
# checks run even after a failing one, and the summary is kept only when
# both pass and the extraction kept every shape of the DEF copies.
FILL_TIMING_LINES := ^(flat timing|clock check) [a-z]+ at [a-z]+: (PASS|FAIL|FAIL .*|.*(insertion|skew|inside) .*)$$|^(session|extraction) |^(flat timing|clock check): .*

$(FILL_TIMING)/summary.txt: $(FILL_TIMING)/checks.sha $(FILL_TIMING)/channel/$(PARTITION).def \
  $(FILL_TIMING)/top/$(TOP).def
	@rm -f $@ $@.part
	@status=0; \
	for check in flat-timing clock-check; do \
	  log=$(FILL_TIMING)/$$check.log; \
	  echo "fill timing: $$check with fill, log in $$log"; \
	  if $(FILL_TIMING_MAKE) $$check > $$log 2>&1; then code=0; else code=$$?; status=1; fi; \
	  grep -E "$(FILL_TIMING_LINES)" $$log >> $@.part || true; \
	  if [ $$code -ne 0 ]; then echo "fill timing: $$check FAIL (exit $$code)" >> $@.part; fi; \
	done; \
	for log in $(FILL_TIMING)/hier/wires/*_nominal.log; do \
	  if grep -q "Ignored RECT" $$log; then status=1; \
	    echo "fill timing: the extraction dropped $$(grep -c 'Ignored RECT' $$log) or more shapes, see $$log" >> $@.part; fi; \
	done; \
	if [ $$status -ne 0 ]; then cat $@.part; echo "fill timing: FAIL"; exit 1; fi
	mv $@.part $@

# The DEF copy on a small case, and the extraction's view of its fill
fill-def-test:
	TECH_LEF=$(HIER_PLATFORM_LEF)/sg13g2_tech.lef SC_LEF=$(HIER_PLATFORM_LEF)/sg13g2_stdcell.lef RCX_RULES=$(HIER_RULES) \
	  tests/cases/fill_def_coupling/run.sh $(FILL_TIMING)/test_fill_def
