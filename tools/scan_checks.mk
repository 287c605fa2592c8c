# Release 1.2 checks, sign-off and hand-off on the ECO'd top

SCAN_TOP ?= $(SCAN)/final
SCAN_CHECKS := $(SCAN)/checks
SCAN_PARTITION_NETLIST ?= $(CHANNEL)/final/$(PARTITION).v
SCAN_MAP := $(SCAN_CHECKS)/chains.map
SCAN_LONGEST := 570
SCAN_SDC_STEM := constraints/$(TOP)_scan_
SCAN_RELEASE_CLOCKS := build/clear/hier/clock_check
SCAN_TOP_VIEWS := $(abspath $(SCAN)/views)

# The rules of release 1.0's checks and views, pointed at the ECO'd top by
# its absolute path, which no rule makes, so that a check never starts the
# ECO itself. The checks take the top as it stands when make starts.
SCAN_TOP_PATH = $(abspath $(SCAN_TOP))
SCAN_HIER_SETTINGS = HIER=$(SCAN)/hier HIER_TOP_STAGE=eco HIER_TOP_FINAL=$(SCAN_TOP_PATH) \
  HIER_SDC_STEM=$(SCAN_SDC_STEM)
SCAN_VIEW_SETTINGS = TOP_VIEWS_DIR=$(SCAN_TOP_VIEWS) TOP_VIEWS_FINAL=$(SCAN_TOP_PATH) \
  TOP_VIEWS_LAYOUT=$(SCAN_TOP_PATH)/$(TOP).def TOP_VIEWS_WIRES=$(SCAN)/hier/wires

.PHONY: signoff-scan early-scan scan-checks scan-map scan-flush scan-top-map-test scan-flat-timing \
        scan-clock-check scan-xcheck-gates scan-clock-compare views-scan scan-lef-check handoff-scan picture-scan

# Full sign-off of the release 1.2 top
signoff-scan: eco-scan $(SCAN_APPLIED)
	flow/quartz_acq/wait_whole_signoff.sh
	signoff run signoff/$(TOP)_scan.toml --out build/signoff/$(TOP)_scan $(SIGNOFF_FLAGS)

early-scan: $(CLEAR_NETLIST) $(SCAN_APPLIED)
	signoff run signoff/$(TOP)_scan.toml --early $(abspath $(CLEAR_NETLIST))

# Every check on the ECO'd top. Each runs even after a failing one, so that
# every failure is reported. The four-state check of the RTL is release
# 1.1's, whose RTL this release keeps.
SCAN_CHECK_TARGETS := scan-flush scan-top-map-test scan-flat-timing scan-clock-check scan-xcheck-gates \
  scan-clock-compare

scan-checks:
	@failed=""; \
	for check in $(SCAN_CHECK_TARGETS); do \
	  echo "scan checks: $$check on $(SCAN_TOP)"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check; then verdict=passed; else verdict=failed; failed="$$failed $$check"; fi; \
	  echo "scan checks: $$check $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL scan checks:$$failed"; exit 1; fi; \
	echo "PASS scan checks: $(SCAN_CHECK_TARGETS)"

# Chain map from the routed netlists, held to the longest-chain target, and
# the shift through every chain checked against it
scan-map:
	@$(call HIER_NEED,$(SCAN_TOP)/$(TOP).v $(SCAN_PARTITION_NETLIST),chain map)
	@mkdir -p $(SCAN_CHECKS)
	python3 tests/scan/chains.py --top $(TOP) --chains $(TOP_CHAINS) --write-map $(SCAN_MAP) \
	  --longest $(SCAN_LONGEST) $(SCAN_TOP)/$(TOP).v $(SCAN_PARTITION_NETLIST) > $(SCAN_CHECKS)/map.log \
	  || { cat $(SCAN_CHECKS)/map.log; exit 1; }
	grep -E "crosses|longest|^chains: [0-9]+ chains" $(SCAN_CHECKS)/map.log

scan-flush: scan-map
	tools/scan_flush.sh --top $(TOP) --chains $(TOP_CHAINS) --map $(SCAN_MAP) --longest $(SCAN_LONGEST) \
	  --out $(SCAN_CHECKS)/scan_top $(SCAN_TOP)/$(TOP).v $(SCAN_PARTITION_NETLIST)

# The map check on its bad cases, on the ECO'd top
scan-top-map-test:
	tests/scan/map_fails.sh --top $(TOP) --chains $(TOP_CHAINS) --out $(SCAN_CHECKS)/scan_map \
	  $(SCAN_TOP)/$(TOP).v $(SCAN_PARTITION_NETLIST)

# Flat timing and the clock check, on wires extracted from the ECO'd top's
# DEF into build/scan/hier/wires, and the four-state check of its netlist
scan-flat-timing:
	@$(call HIER_NEED,$(SCAN_TOP)/$(TOP).def,flat timing)
	@$(MAKE) --no-print-directory flat-timing $(SCAN_HIER_SETTINGS)

scan-clock-check:
	@$(call HIER_NEED,$(SCAN_TOP)/$(TOP).def,clock check)
	@$(MAKE) --no-print-directory clock-check $(SCAN_HIER_SETTINGS)

scan-xcheck-gates:
	tools/xcheck.sh --out $(SCAN_CHECKS)/xcheck_gates --partition $(SCAN_PARTITION_NETLIST) \
	  --top-netlist $(SCAN_TOP)/$(TOP).v

# Insertion and skew of every clock before and after, at both corners
scan-clock-compare:
	@mkdir -p $(SCAN)
	scripts/clock_compare.py --labels 1.1 1.2 $(SCAN_RELEASE_CLOCKS) $(SCAN)/hier/clock_check | tee $(SCAN)/clock_compare.txt

# Views of the ECO'd top, whose LEF must stay release 1.0's
views-scan:
	@$(call HIER_NEED,$(SCAN_TOP)/$(TOP).def,views)
	@$(MAKE) --no-print-directory views-top $(SCAN_HIER_SETTINGS) $(SCAN_VIEW_SETTINGS)
	@$(MAKE) --no-print-directory clear-lef-check CLEAR_VIEWS=$(SCAN_TOP_VIEWS)

# Release 1.2's hand-off beside the earlier ones, with the chain description
# for test that the shift simulation checked
SCAN_HANDOFF := build/handoff/release-1.2
SCAN_HANDOFF_RUN ?= $(HANDOFF_RUN)

handoff-scan: scan-flush views-scan
	@$(call HIER_NEED,$(addprefix $(SCAN_TOP)/$(TOP).,def gds v spef),hand-off)
	@$(MAKE) --no-print-directory handoff-views $(SCAN_HIER_SETTINGS) $(SCAN_VIEW_SETTINGS) HANDOFF=$(SCAN_HANDOFF) \
	  HANDOFF_WORK=$(SCAN)/handoff_work HANDOFF_TOP_FINAL=$(SCAN_TOP) HANDOFF_TOP_VIEWS=$(SCAN_TOP_VIEWS) \
	  HANDOFF_WIRES=$(SCAN)/hier/wires HANDOFF_RUN=$(SCAN_HANDOFF_RUN) HANDOFF_LAYOUT_RUN=$(SCAN_HANDOFF_RUN) \
	  HANDOFF_SDC_STEM_$(TOP)=$(SCAN_SDC_STEM)
	cp $(SCAN_MAP) $(SCAN_HANDOFF)/$(TOP)/$(TOP)_chains.txt
	printf "%-34s %-16s %-12s %s\n" $(TOP)/$(TOP)_chains.txt \
	  $$(sha256sum $(SCAN_HANDOFF)/$(TOP)/$(TOP)_chains.txt | cut -c1-16) $(SCAN_HANDOFF_RUN) $(HANDOFF_COMMIT) \
	  >> $(SCAN_HANDOFF)/MANIFEST
	tail -1 $(SCAN_HANDOFF)/MANIFEST

# Picture of the new chains for the run record
picture-scan: scan-map
	python3 scripts/chain_picture.py --map $(SCAN_MAP) --def $(SCAN_TOP)/$(TOP).def --out $(SCAN_CHECKS)/chains.png
	convert $(SCAN_CHECKS)/chains.png -resize 1400x runs/eco-2.png

# DRC of release 1.2's top with the kit's extra rule decks as well, which
# its configuration leaves out. Run it alone, in the background.
SCAN_DRC_EXTRA := $(SCAN)/drc_extra
.PHONY: drc-extra-scan
drc-extra-scan:
	@$(call HIER_NEED,$(SCAN_TOP)/$(TOP).gds,extra DRC)
	rm -rf $(SCAN_DRC_EXTRA)
	mkdir -p $(SCAN_DRC_EXTRA)
	cp $(SCAN_TOP)/$(TOP).def $(SCAN_TOP)/$(TOP).gds $(SCAN_DRC_EXTRA)/
	sed -e 's|^extra_rules = false|extra_rules = true|' \
	  -e 's|build/scan/final/$(TOP)\.|$(SCAN_DRC_EXTRA)/$(TOP).|' \
	  -e '1i patience = $(TOP_DRC_PATIENCE)' signoff/$(TOP)_scan.toml > $(SCAN_DRC_EXTRA)/$(TOP)_scan.toml
	grep -qx "extra_rules = true" $(SCAN_DRC_EXTRA)/$(TOP)_scan.toml
	signoff run $(SCAN_DRC_EXTRA)/$(TOP)_scan.toml --only drc --out build/signoff/$(TOP)_scan_drc_extra
