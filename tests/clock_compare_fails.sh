#!/bin/bash
# Clock comparison on bad cases

# Each case is a copy of a clock check run with one fault: a clock without
# its skew line, a line that the comparison does not know, a session that
# failed, and a missing log. Each must fail with its finding, and the run
# against itself must pass.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
run=${1:?usage: clock_compare_fails.sh CLOCK_CHECK_DIR [OUT]}
out=${2:-$(mktemp -d)}
compare=$root/scripts/clock_compare.py
rm -rf "$out"
mkdir -p "$out"
faults=0

for log in func_slow shift_slow func_fast shift_fast; do
  [ -s "$run/$log.log" ] || { echo "no clock check log at $run/$log.log"; exit 1; }
done

# Run one case: name, expected result, expected finding
run_case() {
  local name=$1 expected=$2 finding=${3:-}
  local log=$out/$name.log
  echo "clock compare on the case $name, which must ${expected,,}"
  "$compare" "$run" "$out/$name" > "$log" 2>&1
  local status=$?
  grep -E "^clock compare: " "$log" | grep -v " from "
  if ! grep -qx "clock compare: $expected" "$log" || { [ $expected = FAIL ] && [ $status -eq 0 ]; } \
     || { [ $expected = PASS ] && [ $status -ne 0 ]; }; then
    echo "the case $name did not end in $expected (exit $status)"
    faults=1
  fi
  if [ -n "$finding" ] && ! grep -qE "$finding" "$log"; then
    echo "the case $name: missing finding: $finding"
    faults=1
  fi
}

# Build the cases from the run
for name in same no_skew unknown failed missing; do
  cp -r "$run" "$out/$name"
done
sed -i '/^clock check func at slow: mem_clk .* skew /d' "$out/no_skew/func_slow.log"
sed -i 's/^\(clock check shift at slow: \)PASS$/\1scan_clk latency 4.359 ns\n\1PASS/' "$out/unknown/shift_slow.log"
sed -i 's/^\(clock check func at fast: \)PASS$/\1FAIL/' "$out/failed/func_fast.log"
rm "$out/missing/shift_fast.log"

run_case same PASS
run_case no_skew FAIL "lacks the insertion or skew of mem_clk"
run_case unknown FAIL "unparsed line: scan_clk latency"
run_case failed FAIL "func at fast ended in FAIL"
run_case missing FAIL "cannot read .*shift_fast.log"

if [ $faults -ne 0 ]; then
  exit 1
fi
echo "clock compare failed the bad cases as it must"
