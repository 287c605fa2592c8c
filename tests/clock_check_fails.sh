#!/bin/bash
# Clock check on a bad case

# One register of the channel sits behind six delay cells on its clock
# branch, about 3.6 ns at the slow corner and 1.5 ns at the fast one. At the
# slow corner the check must fail on the skew and on the part inside the
# partition. At the fast corner the same figures are for information only.
set -u
here=$(cd "$(dirname "$0")" && pwd)
case_dir=$here/cases/clock_skew_bad
out=${1:-$(mktemp -d)}
timer=${HIER_TIMER:-sta -no_splash -exit -threads 4}
mkdir -p "$out"
faults=0

for corner in slow fast; do
  log=$out/$corner.log
  binding=limit
  expected=FAIL
  if [ $corner = fast ]; then
    binding=information
    expected=PASS
  fi
  echo "clock check on $case_dir at the $corner corner, which must ${expected,,}"
  FLAT_TOP=skew_top FLAT_PARTITION=skew_channel FLAT_CORNER=$corner FLAT_MODE=func FLAT_SDC=$case_dir/func.sdc \
    FLAT_TOP_NETLIST=$case_dir/top.v FLAT_TOP_SPEF=$case_dir/top.spef \
    FLAT_PARTITION_NETLIST=$case_dir/channel.v FLAT_PARTITION_SPEF=$case_dir/channel.spef CLOCK_BINDING=$binding \
    $timer "$here/../scripts/clock_check.tcl" > "$log" 2>&1
  status=$?
  grep "^clock check" "$log"
  if ! grep -qx "clock check func at $corner: $expected" "$log" || { [ $expected = FAIL ] && [ $status -eq 0 ]; } \
     || { [ $expected = PASS ] && [ $status -ne 0 ]; }; then
    echo "the check did not end in $expected at the $corner corner"
    faults=1
  fi
done

for expected in "ch_clk0 skew 3\.[0-9]+ ns is over 0\.6 ns$" "ch_clk0 inside u_chan0 3\.[0-9]+ ns is over 2\.7 ns$"; do
  if ! grep -qE "$expected" "$out/slow.log"; then
    echo "missing finding at the slow corner: $expected"
    faults=1
  fi
done
if ! grep -qE "ch_clk0 skew 1\.[0-9]+ ns is over 0\.6 ns \(for information\)" "$out/fast.log"; then
  echo "missing figure for information at the fast corner"
  faults=1
fi

if [ $faults -ne 0 ]; then
  exit 1
fi
echo "clock check failed the bad case at the slow corner and reported it at the fast one"
