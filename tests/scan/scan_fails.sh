#!/bin/bash
# Scan shift simulation on bad cases

# Both cases are copies of the stitched partition netlist with one scan flop
# spoiled. In the first its clock pin is tied low, so every chain still
# traces and exactly one must fail to shift. In the second its scan input is
# tied low, so the trace must find that chain open.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/channel/place/acq_channel.v}
out=${2:-$root/build/checks/scan_broken}
log=$(mktemp)
faults=0
if [ ! -f "$netlist" ]; then
  echo "no stitched partition netlist at $netlist"
  exit 1
fi
mkdir -p "$out"

echo "scan flush with one flop's clock tied low, which must fail"
python3 "$root/tests/cases/scan_broken/break_chain.py" clock "$netlist" "$out/clock.v" || exit 1
"$root/tools/scan_flush.sh" --top acq_channel --chains 4 --out "$out/clock" "$out/clock.v" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL)|^chains: [0-9]+ chains| [1-9][0-9]* wrong" "$log"
if [ $status -eq 0 ]; then
  echo "the flush passed a chain that cannot shift"
  faults=1
fi
if ! grep -q "^chains: 4 chains" "$log"; then
  echo "missing finding: the chains must still trace"
  faults=1
fi
if [ "$(grep -cE "^scan flush: chain [0-9]+ length [0-9]+, [0-9]+ bits compared, [1-9][0-9]* wrong" "$log")" -ne 1 ]; then
  echo "missing finding: exactly one chain with wrong bits"
  faults=1
fi

echo "scan flush with one flop's scan input tied low, which must fail"
python3 "$root/tests/cases/scan_broken/break_chain.py" cut "$netlist" "$out/cut.v" || exit 1
"$root/tools/scan_flush.sh" --top acq_channel --chains 4 --out "$out/cut" "$out/cut.v" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL)|is broken" "$log"
if [ $status -eq 0 ]; then
  echo "the flush passed an open chain"
  faults=1
fi
if ! grep -qE "^chains: chain [0-9]+ is broken after" "$log"; then
  echo "missing finding: an open chain"
  faults=1
fi

rm -f "$log"
if [ $faults -ne 0 ]; then
  exit 1
fi
echo "scan flush failed both bad cases as it must"
