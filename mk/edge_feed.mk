# Static IR drop of the top fed at its west and east edges

EDGE_FEED := build/signoff/$(TOP)_fill_edge
EDGE_FEED_CONFIG := signoff/$(TOP)_fill_edge.toml
EDGE_FEED_DEF ?= $(DECAP)/$(TOP).def
EDGE_FEED_CORES := 4
EDGE_FEED_NETS := VDD,VSS
EDGE_SOURCES_CASES := tests/cases

# Read the rails' drops from the report. An IR item over the limit is a
# result here, since the edge feed is a measurement and not a sign-off.
# Anything else that failed, or a drop that was not measured, fails the
# target.
define EDGE_FEED_READ
import json
import re
import sys

path, status, nets = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
faults = []
try:
    with open(path) as stream:
        report = json.load(stream)
except (OSError, ValueError) as error:
    print(f"edge feed: no report: {error}")
    print("edge feed: FAIL")
    sys.exit(1)
checks = report.get("checks", {})

# power and ir only
if sorted(checks) != ["ir", "power"]:
    faults.append(f"the report holds the checks {sorted(checks)}, not power and ir")
power = checks.get("power", {})
if power.get("status") != "pass":
    missed = [item for item in power.get("items", []) if item["status"] != "pass"]
    faults.append(f"power check {power.get('status')}" + "".join(f"; {item['name']}: {item['text']}" for item in missed[:3]))

# one measured drop for each rail
ir = checks.get("ir", {})
items = {item["name"]: item for item in ir.get("items", [])}
notes = " ".join(ir.get("notes", []))
drops = {}
for net in nets:
    item = items.pop(f"drop/{net}", None)
    found = item and re.fullmatch(r"(\S+) % \(at most (\S+)\), (\S+) mV at (.+) \((\S+), (\S+)\)", item["text"])
    if not found or item["status"] not in ("pass", "fail"):
        faults.append(f"no drop measured for {net}" + (f" ({item['status']}: {item['text']})" if item else ""))
        continue
    if not re.search(rf"\b{net} at the \d+ points of power\.sources", notes):
        faults.append(f"{net} was not fed at its power.sources ({notes or 'no note'})")
    drops[net] = (item["status"], *found.groups())
for name, item in items.items():
    faults.append(f"ir item {name}: {item['status']} {item['text']}")
for figure in ("ir_drop_pct", "ir_drop_mv"):
    if not isinstance(ir.get("figures", {}).get(figure, {}).get("value"), (int, float)):
        faults.append(f"no figure {figure}")

# the verdict and exit status must follow the drops alone
over = [net for net, (state, *_) in drops.items() if state == "fail"]
if report.get("verdict") != ("FAIL" if over else "PARTIAL") or status not in ("-", "1" if over else "0"):
    ended = f"the verdict {report.get('verdict')}" + (f" and the exit status {status}" if status != "-" else "")
    faults.append(f"the drops do not match {ended}")

if len(drops) == len(nets):
    print("edge feed: release 1.4 top, " + ", ".join(f"{net} {mv} mV ({pct}%)" for net, (_, pct, _, mv, *_) in drops.items()))
    for net, (state, pct, limit, mv, where, x, y) in drops.items():
        print(f"edge feed: {net} worst at {where} ({x}, {y}) um, {'over' if state == 'fail' else 'within'} the limit of {limit}%")
for fault in faults:
    print(f"edge feed: {fault}")
if faults:
    print("edge feed: FAIL")
    sys.exit(1)
print(f"edge feed: figures read, {len(over)} of {len(nets)} rails over the limit")
endef
export EDGE_FEED_READ

.PHONY: edge-feed-released edge-feed-figures edge-sources-test

# The configuration must hold exactly the points that the script gives for
# the DEF, so that the run measures the layout it names.
edge-feed-released:
	@echo "edge feed: checking the sources of $(EDGE_FEED_CONFIG) against $(EDGE_FEED_DEF)"
	@sources=$$(scripts/edge_sources.py $(EDGE_FEED_DEF)) || { echo "edge feed: FAIL"; exit 1; }; \
	diff <(echo "$$sources") <(sed '1,/^\[power\]/d' $(EDGE_FEED_CONFIG)) \
	  || { echo "edge feed: $(EDGE_FEED_CONFIG) has other [power] sources than $(EDGE_FEED_DEF)"; echo "edge feed: FAIL"; exit 1; }
	@rm -f $(EDGE_FEED)/report.json
	@status=0; \
	signoff run $(EDGE_FEED_CONFIG) --only power,ir -j $(EDGE_FEED_CORES) --out $(EDGE_FEED) || status=$$?; \
	python3 -c "$$EDGE_FEED_READ" $(EDGE_FEED)/report.json $$status $(EDGE_FEED_NETS)

# Read the figures of an earlier run, whose exit status is not known
edge-feed-figures:
	@python3 -c "$$EDGE_FEED_READ" $(EDGE_FEED)/report.json - $(EDGE_FEED_NETS)

# The full case must give its expected points. Each other case must fail
# with its own finding.
edge-sources-test:
	@faults=0; \
	echo "edge sources on the case edge_sources_full, which must pass"; \
	points=$$(scripts/edge_sources.py $(EDGE_SOURCES_CASES)/edge_sources_full/grid.def) \
	  || { echo "the case edge_sources_full failed"; faults=1; }; \
	diff <(echo "$$points") $(EDGE_SOURCES_CASES)/edge_sources_full/expected.toml \
	  || { echo "the case edge_sources_full gave other points"; faults=1; }; \
	for case in short:"VSS has no TopMetal2 strap" nodie:"no DIEAREA" garbled:"line 14: cannot read the TopMetal2 path"; do \
	  name=edge_sources_$${case%%:*}; finding=$${case#*:}; \
	  echo "edge sources on the case $$name, which must fail"; \
	  if log=$$(scripts/edge_sources.py $(EDGE_SOURCES_CASES)/$$name/grid.def 2>&1 >/dev/null); then \
	    echo "the case $$name passed"; faults=1; \
	  fi; \
	  grep "FAIL" <<< "$$log" || true; \
	  grep -q "FAIL $$finding" <<< "$$log" || { echo "the case $$name: missing finding: $$finding"; faults=1; }; \
	done; \
	if [ $$faults -ne 0 ]; then echo "FAIL edge sources test"; exit 1; fi; \
	echo "PASS edge sources test: the full case gave its points and the bad cases failed as they must"
