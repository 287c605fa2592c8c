#!/bin/bash
# LEF comparison on bad cases

# Each case is a copy of the reference LEF. In the first, mem_wvalid is
# moved 2.4 um east along the north edge by tests/cases/lef_pin_moved, and
# the second is cut short after its pins. Both must fail, and the first must
# name the pin. A copy with only its comment line changed must pass.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
reference=${1:?usage: lef_compare_fails.sh REFERENCE_LEF [OUT]}
out=${2:-$(mktemp -d)}
compare=$root/scripts/lef_compare.py
rm -rf "$out"
mkdir -p "$out"
faults=0

[ -s "$reference" ] || { echo "no reference LEF at $reference"; exit 1; }

# Run one case: name, expected result, LEF, expected findings
run_case() {
  local name=$1 expected=$2 lef=$3
  shift 3
  local log=$out/$name.log
  echo "lef compare on the case $name, which must ${expected,,}"
  "$compare" "$reference" "$lef" > "$log" 2>&1
  local status=$?
  grep -m 4 -E "^lef compare: (pin|macro|obstructions|[^ ]+ (holds|does))" "$log"
  grep -E "^lef compare: (PASS|FAIL)$" "$log"
  if ! grep -qx "lef compare: $expected" "$log" || { [ $expected = FAIL ] && [ $status -eq 0 ]; } \
     || { [ $expected = PASS ] && [ $status -ne 0 ]; }; then
    echo "the case $name did not end in $expected (exit $status)"
    faults=1
  fi
  for finding in "$@"; do
    grep -qE "$finding" "$log" || { echo "the case $name: missing finding: $finding"; faults=1; }
  done
}

# Build the cases from the reference
mkdir -p "$out/moved"
cp "$reference" "$out/moved/quartz_acq.lef"
patch --quiet --no-backup-if-mismatch -d "$out/moved" -p1 < "$root/tests/cases/lef_pin_moved/move_pin.patch" \
  || { echo "the pin move does not apply to $reference"; exit 1; }
sed '/^  OBS$/,$d' "$reference" > "$out/short.lef"
sed '1s/.*/# another writer/' "$reference" > "$out/comment.lef"

run_case moved FAIL "$out/moved/quartz_acq.lef" "^lef compare: pin mem_wvalid differs in shapes$" "^  \+ +RECT  3508\.19 916\.24"
run_case short FAIL "$out/short.lef" "does not end in END LIBRARY"
run_case comment PASS "$out/comment.lef"

if [ $faults -ne 0 ]; then
  exit 1
fi
echo "lef compare failed the bad cases as it must"
