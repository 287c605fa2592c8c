#!/bin/bash
# Utilization check on bad cases

# The low case fills 29% of its core, and the band case 50.7%. Both carry
# fill cells, which would lift either above the band if they were counted.
set -u
here=$(cd "$(dirname "$0")" && pwd)
case_dir=$here/cases/utilization
out=${1:-$(mktemp -d)}
layout=${HIER_LAYOUT:-openroad -exit -no_splash -threads 4}
lefs="$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
mkdir -p "$out"
faults=0

# Run one case: name, DEF, expected result, expected figure
check() {
  local log=$out/$1.log
  echo "utilization check on the $1 case, which must ${3,,}"
  UTILIZATION_DEF=$2 UTILIZATION_LEFS="$lefs" $layout "$here/../scripts/partition_utilization.tcl" > "$log" 2>&1
  local status=$?
  grep "^utilization" "$log"
  if ! grep -qx "utilization: $3" "$log" || { [ "$3" = FAIL ] && [ $status -eq 0 ]; } \
     || { [ "$3" = PASS ] && [ $status -ne 0 ]; }; then
    echo "the check did not end in $3 on the $1 case"
    faults=1
  fi
  if ! grep -qF "$4" "$log"; then
    echo "missing finding in the $1 case: $4"
    faults=1
  fi
}

check low "$case_dir/low.def" FAIL "29.0% of the core"
check band "$case_dir/band.def" PASS "50.7% of the core"
check missing "$case_dir/absent.def" FAIL "no file at"

if [ $faults -ne 0 ]; then
  exit 1
fi
echo "utilization check failed the bad cases and passed the one in the band"
