#!/bin/bash
# Flat timing on bad cases

# The case links two instances of a small channel into a small top, each
# with its own parasitics. At 2 ns its register path misses setup by about
# 2 ns, and at 10 ns it meets timing. A channel SPEF without one net and a
# missing top SPEF must fail too.
set -u
here=$(cd "$(dirname "$0")" && pwd)
case_dir=$here/cases/flat_timing_bad
out=${1:-$(mktemp -d)}
timer=${HIER_TIMER:-sta -no_splash -exit -threads 4}
mkdir -p "$out"
faults=0

# Run one session: name, expected result, settings
session() {
  local name=$1 expected=$2
  shift 2
  local log=$out/$name.log
  echo "flat timing on the $name case, which must ${expected,,}"
  env FLAT_TOP=slow_top FLAT_PARTITION=slow_channel FLAT_CORNER=slow FLAT_MODE=$name \
    FLAT_TOP_NETLIST=$case_dir/top.v FLAT_PARTITION_NETLIST=$case_dir/channel.v \
    FLAT_TOP_SPEF=$case_dir/top.spef FLAT_PARTITION_SPEF=$case_dir/channel.spef "$@" \
    $timer "$here/../scripts/flat_timing.tcl" > "$log" 2>&1
  local status=$?
  grep "^flat timing" "$log"
  if [ "$expected" = PASS ] && { [ $status -ne 0 ] || ! grep -qx "flat timing $name at slow: PASS" "$log"; }; then
    echo "the check refused the $name case"
    faults=1
  fi
  if [ "$expected" = FAIL ] && { [ $status -eq 0 ] || ! grep -qx "flat timing $name at slow: FAIL" "$log"; }; then
    echo "the check passed the $name case"
    faults=1
  fi
}

# Expect a finding in the last session's log
finding() {
  if ! grep -qE "$2" "$out/$1.log"; then
    echo "missing finding in the $1 case: $2"
    faults=1
  fi
}

session short FAIL FLAT_SDC=$case_dir/func.sdc
finding short "FAIL clk +setup +wns +-2\.[0-9]+"
finding short "pass clk +hold"

session relaxed PASS FLAT_SDC=$case_dir/relaxed.sdc
finding relaxed "pass clk +recovery"
finding relaxed "pass clk +removal"

session unannotated FAIL FLAT_SDC=$case_dir/relaxed.sdc FLAT_PARTITION_SPEF=$case_dir/channel_missing_net.spef
finding unannotated "2 loaded nets have no parasitics"

session missing FAIL FLAT_SDC=$case_dir/relaxed.sdc FLAT_TOP_SPEF=$case_dir/absent.spef
finding missing "FLAT_TOP_SPEF: no file at"

if [ $faults -ne 0 ]; then
  exit 1
fi
echo "flat timing failed the bad cases and passed the good one"
