# Project checks in poppy: control outputs from an unknown start, scan shift

CHECKS := build/checks
CHANNEL_CHAINS := 4
TOP_CHAINS := 22

# Inputs, each of which can be named on the command line
XCHECK_CASE ?=
XCHECK_PARTITION ?= $(CHANNEL_NETLIST)
XCHECK_TOP_NETLIST ?= build/top/synth/$(TOP).v
SCAN_CHANNEL_NETLIST ?= $(CHANNEL_PLACED_NETLIST)
SCAN_TOP_NETLIST ?= $(firstword $(wildcard build/top/eco/$(TOP).v) build/top/place/$(TOP).v)
SCAN_TOP_PARTITION ?= $(firstword $(wildcard $(CHANNEL)/final/$(PARTITION).v) $(CHANNEL_PLACED_NETLIST))

.PHONY: checks xcheck xcheck-netlist xcheck-gates xcheck-test scan-channel scan-top scan-test scan-map-test

checks: xcheck xcheck-netlist xcheck-test scan-channel scan-test

# Top RTL from an unknown start, or a bad case of it
xcheck:
	tools/xcheck.sh --out $(CHECKS)/xcheck$(if $(XCHECK_CASE),_$(notdir $(XCHECK_CASE))) \
	  $(if $(XCHECK_CASE),--case $(XCHECK_CASE))

# Top RTL with the partition's netlist
xcheck-netlist: $(XCHECK_PARTITION)
	tools/xcheck.sh --out $(CHECKS)/xcheck_netlist --partition $(XCHECK_PARTITION)

# Top and partition netlists together
xcheck-gates: $(XCHECK_PARTITION)
	@test -f $(XCHECK_TOP_NETLIST) || { echo "xcheck: no top netlist at $(XCHECK_TOP_NETLIST)"; \
	  echo "FAIL xcheck"; exit 1; }
	tools/xcheck.sh --out $(CHECKS)/xcheck_gates --partition $(XCHECK_PARTITION) --top-netlist $(XCHECK_TOP_NETLIST)

xcheck-test:
	tests/xcheck_fails.sh $(CHECKS)/xcheck_valid_reset

# Scan shift through the chains of each level
scan-channel: $(SCAN_CHANNEL_NETLIST)
	tools/scan_flush.sh --top $(PARTITION) --chains $(CHANNEL_CHAINS) --out $(CHECKS)/scan_channel $<

scan-top:
	@test -f $(SCAN_TOP_NETLIST) || { echo "scan flush: no stitched top netlist at $(SCAN_TOP_NETLIST)"; \
	  echo "FAIL scan flush of $(TOP)"; exit 1; }
	@test -f "$(SCAN_TOP_PARTITION)" || { echo "scan flush: no partition netlist at $(SCAN_TOP_PARTITION)"; \
	  echo "FAIL scan flush of $(TOP)"; exit 1; }
	tools/scan_flush.sh --top $(TOP) --chains $(TOP_CHAINS) --out $(CHECKS)/scan_top \
	  $(SCAN_TOP_NETLIST) $(SCAN_TOP_PARTITION)

scan-test: $(SCAN_CHANNEL_NETLIST)
	tests/scan/scan_fails.sh $< $(CHECKS)/scan_broken

# Chain map of the partition, as written and with two bad copies
scan-map-test: $(SCAN_CHANNEL_NETLIST)
	tests/scan/map_fails.sh --top $(PARTITION) --chains $(CHANNEL_CHAINS) --out $(CHECKS)/scan_map $<
