#!/bin/bash
# Link-up register ECO guards on bad cases

# Usage: eco_fails.sh LINK_BUILD OUT
#
# LINK_LAYPNR holds the command that runs a layout script on a database,
# and LINK_START the start database of the ECO. The synthesis check and the
# summary check take the cases of tests/cases alone. The edit list check
# takes the bad lists of tests/cases/link_eco_edits on the start database,
# and the ECO's own list on the ECO's filled database, which is mended
# already. The wire check, the splice and the held-wire comparison take
# damaged copies of the ECO's outputs. Each case must fail with its finding.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
link=${1:?usage: eco_fails.sh LINK_BUILD OUT}
out=${2:?usage: eco_fails.sh LINK_BUILD OUT}
cases=$root/tests/cases
work=$link/eco/work
eco=$root/flow/quartz_acq
checks=$root/flow/quartz_acq_link
rm -rf "$out"
mkdir -p "$out"
faults=0

: "${LINK_LAYPNR:?the command that runs a layout script}"
: "${LINK_START:?the start database of the ECO}"
: "${LINK_FILLED:?the ECO's filled database}"
: "${LINK_LIBERTY:?the cell library's slow Liberty}"
: "${LINK_START_DEF:?the start DEF of the ECO}"
for file in "$LINK_START" "$LINK_FILLED" "$LINK_LIBERTY" "$LINK_START_DEF" "$link/eco/edits.txt" \
            "$link/eco/summary.rpt" "$link/final/quartz_acq.def" "$work/patched.def" "$work/routed.def" \
            "$work/changed_nets.txt" "$work/removed_nets.txt"; do
  [ -s "$file" ] || { echo "link eco test: no file at $file"; echo "FAIL link ECO bad cases"; exit 1; }
done

# Run one case: name, expected finding, command
run_case() {
  local name=$1 finding=$2
  shift 2
  local log=$out/$name.log
  echo "link eco test: case $name, which must fail"
  "$@" > "$log" 2>&1
  local status=$?
  grep -m 2 "FAIL" "$log"
  if [ $status -eq 0 ]; then
    echo "link eco test: case $name passed, it must fail"
    faults=1
  elif ! grep -qE "$finding" "$log"; then
    echo "link eco test: case $name: missing finding: $finding"
    faults=1
  fi
}

edits_check() {
  LINK_DB=$1 LINK_LIBERTY=$LINK_LIBERTY LINK_EDITS=$2 $LINK_LAYPNR "$checks/link_edits.tcl"
}

# Synthesis with both link-up flops still on the link's clear
run_case synthesis_unmended "reset by _clear0_, not by the control reset" \
  python3 "$checks/link_synthesis.py" "$cases/link_eco_synthesis/unmended.v"

# Bad edit lists on the start database
while read -r name finding; do
  run_case "edits_$name" "$finding" edits_check "$LINK_START" "$cases/link_eco_edits/$name.txt"
done <<'EOF_CASES'
other_channel is not on channel 0's control reset tree
full_leaf one more is over the fanout limit
inner_net is on channel 0's control reset tree but not a leaf
inverted carries channel 3's control reset inverted
ahead_of_mux ahead of the scan mode multiplexer
missing_channel no edit for channel 3
first_flop moves another pin than the reset
removal is no edit of this ECO
EOF_CASES

# The ECO's own list on a start that is mended already
run_case edits_start_mended "the start is mended already" edits_check "$LINK_FILLED" "$link/eco/edits.txt"

# Summaries with one fault each
while read -r name finding; do
  run_case "summary_$name" "$finding" python3 "$checks/link_summary.py" "$cases/link_eco_summary/$name.rpt" \
    --edits "$cases/link_eco_summary/edits.txt" --fanout-limit 8
done <<'EOF_CASES'
removal_missed misses removal in fast by 0.012 ns
over_partition 2 shapes of 280 lie over the 4 partitions
over_fanout net6259 has 9 loads, over the limit of 8
untimed_scene was not timed in shift_fast after the ECO
other_net is on _09362_ after the ECO, not on net6055
cell_moved cells_moved is 1
EOF_CASES

# A changed net with a pin on partition 0, whose wires must be counted over
# it and then refused by the summary check
net=$(awk '/^NETS / { inside = 1 } inside && /^    - .*\( u_chan0 / { print $2; exit }' "$link/final/quartz_acq.def")
[ -n "$net" ] || { echo "link eco test: no net with a pin on u_chan0"; faults=1; }
echo "$net" > "$out/partition_net.txt"
LINK_DB=$LINK_FILLED LINK_NETS=$out/partition_net.txt $LINK_LAYPNR "$checks/link_wires.tcl" > "$out/partition_wires.log" 2>&1
over=$(sed -n 's/^link: \(changed nets .*\)$/\1/p' "$out/partition_wires.log")
echo "link eco test: $net gives '$over'"
grep -v "^changed nets " "$link/eco/summary.rpt" > "$out/partition_summary.rpt"
echo "$over" >> "$out/partition_summary.rpt"
run_case wires_over_partition "shapes of [0-9]+ lie over the 4 partitions" \
  python3 "$checks/link_summary.py" "$out/partition_summary.rpt" --edits "$link/eco/edits.txt" --fanout-limit 8

# Move one start cell in the router's DEF
awk 'BEGIN { done = 0 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && !done && /sg13g2_sdfrbp_1 \+ FIXED \( [0-9]+ [0-9]+ \)/ {
    match($0, /FIXED \( [0-9]+/); x = substr($0, RSTART + 8, RLENGTH - 8);
    sub(/FIXED \( [0-9]+/, "FIXED ( " (x + 480)); done = 1 } { print }' "$work/routed.def" > "$out/routed.def"
cmp -s "$out/routed.def" "$work/routed.def" && { echo "link eco test: no cell was moved"; faults=1; }
run_case splice_moved_cell "moved" \
  python3 "$eco/clear_splice.py" --patched "$work/patched.def" --routed "$out/routed.def" \
  --nets "$work/changed_nets.txt" --out "$out/spliced.def"

# Move a wire of a held clock net in the final DEF
awk 'BEGIN { done = 0 } /^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - clknet_/ { clock = 1 } inside && /^    - / && !/^    - clknet_/ { clock = 0 }
  inside && clock && !done && /ROUTED Metal[0-9] \( [0-9]+ [0-9]+ \)/ {
    match($0, /ROUTED Metal[0-9] \( [0-9]+/); head = substr($0, RSTART, RLENGTH);
    split(head, parts, " "); sub(/ROUTED Metal[0-9] \( [0-9]+/, parts[1] " " parts[2] " ( " (parts[4] + 10)); done = 1 }
  { print }' "$link/final/quartz_acq.def" > "$out/final.def"
cmp -s "$out/final.def" "$link/final/quartz_acq.def" && { echo "link eco test: no clock wire was moved"; faults=1; }
run_case compare_held_clock "held" \
  python3 "$eco/clear_compare.py" --start "$LINK_START_DEF" --final "$out/final.def" \
  --nets "$work/changed_nets.txt" --removed "$work/removed_nets.txt"

if [ $faults -ne 0 ]; then
  echo "FAIL link ECO bad cases"
  exit 1
fi
echo "PASS link ECO bad cases: each failed with its finding"
