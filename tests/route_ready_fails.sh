#!/bin/bash
# Detailed route gate on bad cases

# The bad case overflows and misses setup at the slow corner and hold at the
# fast one, and the truncated case lacks the overflow and fast-corner lines.
# The gate must refuse both and name each fault, and must pass the good case.
set -u
cases=$(dirname "$0")/cases/route_ready
gate=$(dirname "$0")/../flow/acq_channel/route_ready.sh
log=$(mktemp)
faults=0

echo "route gate on $cases/bad.rpt, which must fail"
if "$gate" "$cases/bad.rpt" > "$log" 2>&1; then
  echo "the gate passed the bad case"
  faults=1
fi
cat "$log"
for expected in "overflow 37" "setup -0.412 ns at slow" "hold -0.120 ns at fast"; do
  if ! grep -qF "$expected" "$log"; then
    echo "missing finding: $expected"
    faults=1
  fi
done

echo "route gate on $cases/truncated.rpt, which must fail"
if "$gate" "$cases/truncated.rpt" > "$log" 2>&1; then
  echo "the gate passed the truncated case"
  faults=1
fi
cat "$log"
for expected in "no overflow figure" "no hold figure at slow" "1 corners"; do
  if ! grep -qF "$expected" "$log"; then
    echo "missing finding: $expected"
    faults=1
  fi
done

echo "route gate on $cases/good.rpt, which must pass"
if ! "$gate" "$cases/good.rpt"; then
  echo "the gate refused the good case"
  faults=1
fi
rm -f "$log"
if [ $faults -ne 0 ]; then
  exit 1
fi
echo "route gate refused the bad cases and passed the good one"
