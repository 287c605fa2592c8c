#!/bin/bash
# Stand-alone constraints on bad cases

# Usage: handoff_sdc_fails.sh OUT, with the routed partition in
# HANDOFF_NETLIST and HANDOFF_SPEF_SLOW, _TYP and _FAST. The first case
# misspells one port, which the timer reports while it reads the file. The
# second counts the port budgets from a register far from the mean clock
# arrival. The comparison must fail on both, each for its own reason.
set -u
here=$(cd "$(dirname "$0")" && pwd)
case_dir=$here/cases/handoff_sdc_bad
out=${1:-$(mktemp -d)}
mkdir -p "$out"
faults=0

# Compare one bad file with the project's: case name, file, expected finding
bad_case() {
  local name=$1 file=$2 finding=$3
  local log=$out/$name.log
  echo "sdc compare on the $name case, which must fail"
  HANDOFF_INFORMATION_CORNERS="" "$here/../scripts/handoff_sdc_compare.sh" "$out/$name" acq_channel \
    "func:$here/../constraints/acq_channel_func.sdc:$file" > "$log" 2>&1
  local status=$?
  grep -E "^sdc compare( acq_channel)?: " "$log"
  if [ $status -eq 0 ] || ! grep -qx "sdc compare acq_channel: FAIL" "$log"; then
    echo "the comparison passed the $name case"
    faults=1
  fi
  if ! grep -qE "$finding" "$log"; then
    echo "missing finding in the $name case: $finding"
    faults=1
  fi
}

bad_case misspelt "$case_dir/acq_channel_func.sdc" "port 'adc_vaild' not found"
bad_case far_pin "$case_dir/acq_channel_func_far_pin.sdc" " FARTHER "

if [ $faults -ne 0 ]; then
  exit 1
fi
echo "sdc compare failed both bad cases"
