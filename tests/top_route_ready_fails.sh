#!/bin/bash
# Top detailed route gate on bad cases

# The bad case overflows, misses setup in ch_clk0 at the slow corner and
# hold in ch_clk2 and in shift. The truncated case lacks the overflow and the
# shift mode. The short case has two edges over their adjusted capacity, one
# of them short of tracks. The gate must refuse all three, name each fault,
# and pass the good case, whose misses lie within reach, and the tight case,
# whose two edges over their adjusted capacity still have free tracks.
set -u
cases=$(dirname "$0")/cases/top_route_ready
gate=$(dirname "$0")/../flow/quartz_acq/route_ready.sh
log=$(mktemp)
faults=0

check() {
  local name=$1
  shift
  echo "top route gate on $cases/$name.rpt, which must fail"
  if "$gate" "$cases/$name.rpt" > "$log" 2>&1; then
    echo "the gate passed the $name case"
    faults=1
  fi
  cat "$log"
  for expected in "$@"; do
    if ! grep -qF "$expected" "$log"; then
      echo "missing finding: $expected"
      faults=1
    fi
  done
}

check bad "overflow 37" "setup -0.412 ns in ch_clk0 at slow" "hold -0.120 ns in ch_clk2 at fast" \
  "hold -0.300 ns in scan_clk at shift_fast"
check truncated "no overflow figure" "no figures at shift_slow" "no figures at shift_fast"
check short "overflow 2, 1 edges short of tracks"

for name in good tight; do
  echo "top route gate on $cases/$name.rpt, which must pass"
  if ! "$gate" "$cases/$name.rpt"; then
    echo "the gate refused the $name case"
    faults=1
  fi
done
rm -f "$log"
if [ $faults -ne 0 ]; then
  exit 1
fi
echo "top route gate refused the bad cases and passed the good one"
