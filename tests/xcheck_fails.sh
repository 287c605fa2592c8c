#!/bin/bash
# Four-state check on a bad case

# The case's memory port has lost the reset of its valid flop, so mem_wvalid
# is unknown until the memory side first takes a beat. The check must fail
# and must see the unknown valid after the reset release too.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
case_dir=$root/tests/cases/xcheck_valid_reset
out=${1:-$root/build/checks/xcheck_valid_reset}
log=$(mktemp)
faults=0

echo "four-state check on $case_dir, which must fail"
"$root/tools/xcheck.sh" --out "$out" --case "$case_dir" > "$log" 2>&1
status=$?
grep -m 2 "mem_wvalid x" "$log"
grep -E "^(PASS|FAIL)|samples of the control outputs" "$log"
if [ $status -eq 0 ] || ! grep -q "^FAIL xcheck" "$log"; then
  echo "the check passed the bad case"
  faults=1
fi
if ! grep -qE "unknown \([1-9][0-9]* after the reset release\)" "$log"; then
  echo "missing finding: an unknown control output after the reset release"
  faults=1
fi
rm -f "$log"
if [ $faults -ne 0 ]; then
  exit 1
fi
echo "four-state check failed the bad case as it must"
