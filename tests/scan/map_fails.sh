#!/bin/bash
# Scan chain map on bad cases

# The map is written from the netlist and must pass the map-driven flush.
# Two copies are then spoiled: in the first two neighbouring flops of one
# chain are swapped, which the scan outputs cannot show, and in the second
# one chain is a flop short. The flush must fail on each, both in the
# comparison with the trace and in the simulation on its own.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
top=acq_channel
chains=4
out=$root/build/checks/scan_map
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) netlists+=("$1"); shift ;;
  esac
done
[ ${#netlists[@]} -gt 0 ] || netlists=("$root/build/channel/place/acq_channel.v")
for netlist in "${netlists[@]}"; do
  if [ ! -f "$netlist" ]; then
    echo "no netlist at $netlist"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
log=$out/flush.log
faults=0

flush() {
  "$root/tools/scan_flush.sh" --top "$top" --chains "$chains" --map "$out/$1.map" --out "$out/$1" \
    "${netlists[@]}" > "$log" 2>&1
}

expect() {
  if ! grep -qE "$1" "$log"; then
    echo "missing finding: $2"
    faults=1
  fi
}

# Write the map and check that it passes
echo "writing the map of $top from ${netlists[*]}"
python3 "$root/tests/scan/chains.py" --top "$top" --chains "$chains" --write-map "$out/good.map" \
  "${netlists[@]}" > "$out/map.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$out/map.log"
  echo "the map of $top cannot be written"
  exit 1
fi
grep -E "^chains: chain [0-9]+ has" "$out/map.log"
echo "scan flush with the map as written, which must pass"
flush good
status=$?
grep -E "^(PASS|FAIL)" "$log"
if [ $status -ne 0 ]; then
  cp "$log" "$out/good.log"
  echo "the flush failed its own map, see $out/good.log"
  exit 1
fi

# Swap two flops of one chain
echo "scan flush with two flops of a chain swapped in the map, which must fail"
change=$(python3 "$root/tests/cases/scan_map/spoil_map.py" swap "$out/good.map" "$out/swap.map") || exit 1
echo "$change"
read -r chain first second <<< "$(echo "$change" | sed -E 's/.*chain ([0-9]+) positions ([0-9]+) and ([0-9]+).*/\1 \2 \3/')"
flush swap
status=$?
cp "$log" "$out/swap.log"
grep -E "^(PASS|FAIL)|^chains: map differs|^scan flush: map: [^e]|scan flush: every chain|ERROR" "$log"
if [ $status -eq 0 ]; then
  echo "the flush passed a map with two flops swapped"
  faults=1
fi
expect "^chains: map differs: chain $chain: position $first of the map holds .*, which is at position $second " \
  "the trace must find the flop at position $first"
expect "^chains: map differs: chain $chain: position $second of the map holds .*, which is at position $first " \
  "the trace must find the flop at position $second"
expect "^scan flush: map: chain $chain position $first .* read wrong" "position $first must read wrong"
expect "^scan flush: map: chain $chain position $second .* read wrong" "position $second must read wrong"
expect "scan flush: map: 2 of [0-9]+ mapped flops read wrong" "exactly two flops must read wrong"

# Drop one flop from a chain
echo "scan flush with a chain one flop short in the map, which must fail"
change=$(python3 "$root/tests/cases/scan_map/spoil_map.py" short "$out/good.map" "$out/short.map") || exit 1
echo "$change"
read -r chain position length <<< "$(echo "$change" | sed -E 's/.*chain ([0-9]+) position ([0-9]+) dropped: .*, ([0-9]+) flops left.*/\1 \2 \3/')"
flush short
status=$?
cp "$log" "$out/short.log"
grep -E "^(PASS|FAIL)|^chains: map differs|^scan flush: map: [^e]|^scan flush: chain $chain length|ERROR" "$log"
if [ $status -eq 0 ]; then
  echo "the flush passed a map with a chain one flop short"
  faults=1
fi
expect "^chains: map differs: chain $chain has $length flops in the map and $((length + 1)) in the netlist" \
  "the trace must find chain $chain one flop longer"
expect "^chains: map differs: chain $chain: .* at position $position is missing from the map" \
  "the trace must find the flop left out"
expect "^scan flush: chain $chain length $length, [0-9]+ bits compared, [1-9][0-9]* wrong" \
  "chain $chain must shift wrong at scan_out"
expect "scan flush: map: $((length + 1 - position)) of [0-9]+ mapped flops read wrong" \
  "exactly the $((length + 1 - position)) flops after position $((position - 1)) must read wrong"
if [ "$(grep -cE "^scan flush: chain [0-9]+ length [0-9]+, [0-9]+ bits compared, [1-9][0-9]* wrong" "$log")" -ne 1 ]; then
  echo "missing finding: exactly one chain with wrong bits at scan_out"
  faults=1
fi

rm -f "$log"
if [ $faults -ne 0 ]; then
  echo "FAIL scan map test: logs in $out"
  exit 1
fi
echo "PASS scan map test: the map of $top passed, and the flush failed both bad copies as it must"
