#!/bin/bash
# ECO checks on bad cases

# Each case damages one input of the release 1.1 ECO's own checks, built
# from the ECO's outputs: a register missing from the routed netlist for
# the edit list, a start cell moved in the router's DEF for the splice, a
# held clock net's wire moved in the final DEF for the comparison, and a
# removed cell missing from the frozen except list. Each must fail with its
# finding.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
clear=${1:?usage: clear_layout_fails.sh CLEAR_BUILD [OUT]}
out=${2:-$(mktemp -d)}
work=$clear/eco/work
rm -rf "$out"
mkdir -p "$out"
faults=0

for file in "$clear/eco/edits.txt" "$work/patched.def" "$work/routed.def" "$work/changed_nets.txt" \
            "$work/removed_nets.txt" "$clear/final/quartz_acq.def" "$root/build/top/eco/quartz_acq.def" \
            "$root/build/top/eco/quartz_acq.v" "$root/build/top/synth/quartz_acq.v" "$clear/synth/quartz_acq.v"; do
  [ -s "$file" ] || { echo "clear layout test: no file at $file"; echo "FAIL clear layout bad cases"; exit 1; }
done

# Run one case: name, expected finding, command
run_case() {
  local name=$1 finding=$2
  shift 2
  local log=$out/$name.log
  echo "clear layout test: case $name, which must fail"
  "$@" > "$log" 2>&1
  local status=$?
  grep -m 2 "FAIL" "$log"
  if [ $status -eq 0 ]; then
    echo "clear layout test: case $name passed, it must fail"
    faults=1
  elif ! grep -qE "$finding" "$log"; then
    echo "clear layout test: case $name: missing finding: $finding"
    faults=1
  fi
}

# Drop one changed register from the routed netlist
register=$(awk '$1 == "register" { print $2; exit }' "$clear/eco/edits.txt")
python3 - "$register" "$root/build/top/eco/quartz_acq.v" "$out/routed.v" <<'EOF_PY'
import re, sys
register, source, target = sys.argv[1:]
text = open(source).read()
renamed, count = re.subn(r"\\" + re.escape(register) + r"\$\S* ", r"\\renamed_register ", text, count=1)
open(target, "w").write(renamed)
sys.exit(0 if count == 1 else 1)
EOF_PY
[ $? -eq 0 ] || { echo "clear layout test: could not rename $register"; faults=1; }
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
run_case edits_missing_register "registers differ" \
  python3 "$root/scripts/eco_cones.py" --old "$root/build/top/synth/quartz_acq.v" --new "$clear/synth/quartz_acq.v" \
  --routed "$out/routed.v" --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" \
  --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib" \
  --liberty "$root/build/channel/views/acq_channel_slow.lib" --edits "$out/edits.txt"

# Move one start cell in the router's DEF
awk 'BEGIN { done = 0 } /^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && !done && /sg13g2_sdfrbp_1 \+ FIXED \( [0-9]+ [0-9]+ \)/ {
    match($0, /FIXED \( [0-9]+/); x = substr($0, RSTART + 8, RLENGTH - 8);
    sub(/FIXED \( [0-9]+/, "FIXED ( " (x + 480)); done = 1 } { print }' "$work/routed.def" > "$out/routed.def"
cmp -s "$out/routed.def" "$work/routed.def" && { echo "clear layout test: no cell was moved"; faults=1; }
run_case splice_moved_cell "moved" \
  python3 "$root/flow/quartz_acq/clear_splice.py" --patched "$work/patched.def" --routed "$out/routed.def" \
  --nets "$work/changed_nets.txt" --out "$out/spliced.def"

# Move a wire of a held clock net in the final DEF
awk 'BEGIN { done = 0 } /^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - clknet_/ { clock = 1 } inside && /^    - / && !/^    - clknet_/ { clock = 0 }
  inside && clock && !done && /ROUTED Metal[0-9] \( [0-9]+ [0-9]+ \)/ {
    match($0, /ROUTED Metal[0-9] \( [0-9]+/); head = substr($0, RSTART, RLENGTH);
    split(head, parts, " "); sub(/ROUTED Metal[0-9] \( [0-9]+/, parts[1] " " parts[2] " ( " (parts[4] + 10)); done = 1 }
  { print }' "$clear/final/quartz_acq.def" > "$out/final.def"
cmp -s "$out/final.def" "$clear/final/quartz_acq.def" && { echo "clear layout test: no clock wire was moved"; faults=1; }
run_case compare_held_clock "held" \
  python3 "$root/flow/quartz_acq/clear_compare.py" --start "$root/build/top/eco/quartz_acq.def" --final "$out/final.def" \
  --nets "$work/changed_nets.txt" --removed "$work/removed_nets.txt"

# Leave one removed cell out of the except list
removed=$(awk '$1 == "remove" { print $2; exit }' "$clear/eco/edits.txt")
grep -v "\"$removed\"" "$root/signoff/quartz_acq_clear.toml" > "$out/quartz_acq_clear.toml"
cmp -s "$out/quartz_acq_clear.toml" "$root/signoff/quartz_acq_clear.toml" && { echo "clear layout test: $removed is not listed"; faults=1; }
run_case except_missing_cell "lists" \
  python3 "$root/scripts/frozen_except.py" --edits "$clear/eco/edits.txt" --config "$out/quartz_acq_clear.toml"

if [ $faults -ne 0 ]; then
  echo "FAIL clear layout bad cases"
  exit 1
fi
echo "PASS clear layout bad cases: each failed with its finding"
