#!/bin/bash
# Scan ECO guards on bad cases

# Usage: scan_eco_fails.sh OUT [LAYOUT]
#
# The ECO's stages run as its make include runs them, on a small layout
# that the test routes itself, since CI has no routed top. The good edit
# list must pass every stage first. Each bad case must then fail with its
# own message, and its log must lack the line that the make include greps
# for after that stage. The chain plan needs the top's chains, so it runs
# only when LAYOUT names release 1.1's routed top, as a stem without .v or
# .def.
set -u
root=$(cd "$(dirname "$0")/.." && pwd)
layout=$root/tests/cases/scan_eco_layout
edits=$root/tests/cases/scan_eco_edits
stages=$root/flow/quartz_acq
out=${1:?usage: scan_eco_fails.sh OUT [LAYOUT]}
released=${2:-}
rm -rf "$out"
mkdir -p "$out/flow"
out=$(cd "$out" && pwd)
faults=0

give_up() {
  echo "scan eco test: $1"
  echo "FAIL scan ECO bad cases"
  exit 1
}

# Read the line that the make include greps for after each stage
declare -A wrote
while read -r stage pattern; do
  wrote[$stage]=$pattern
done < <(sed -n 's/.*grep -q "\([^"]*\)" $(SCAN_WORK)\/\([a-z_]*\)\.log.*/\2 \1/p' "$root/tools/scan.mk")
for stage in scan_eco clear_route clear_finish scan_keep; do
  [ -n "${wrote[$stage]:-}" ] || give_up "tools/scan.mk greps for no line after $stage"
done

# Run a script in the flow: flow variant, script, work folder, settings.
# The log goes to the work folder under the script's name.
run_flow() {
  local variant=$1 script=$2 work=$3
  shift 3
  mkdir -p "$work"
  $flow -C "$out/flow" WORK_HOME="$out/flow" FLOW_VARIANT="$variant" run RUN_SCRIPT="$script" \
    RUN_LOG_NAME_STEM="$(basename "$script" .tcl)" CLEAR_WORK="$work" CLEAR_ROUTE_ARGS="$route_args" \
    CLEAR_WIRING_CHECK="$wiring_check" "$@" > "$work/$(basename "$script" .tcl).log" 2>&1
}

# Run a stage of the good case, which must pass: stage, settings
good_stage() {
  local stage=$1
  shift
  echo "scan eco test: good case, $stage"
  run_flow good "$stages/$stage.tcl" "$out/good" "$@" || give_up "$stage failed on the good case, see $out/good/$stage.log"
  grep -E "${wrote[$stage]}" "$out/good/$stage.log" || give_up "$stage printed no line ${wrote[$stage]}"
}

# Run a stage on a bad case: case, stage, finding, settings
bad_stage() {
  local name=$1 stage=$2 finding=$3
  shift 3
  local log=$out/$name/$stage.log
  echo "scan eco test: case $name, $stage must fail"
  run_flow "$name" "$stages/$stage.tcl" "$out/$name" "$@"
  local status=$?
  grep -m 1 -E "$finding" "$log"
  if [ $status -eq 0 ]; then
    echo "scan eco test: case $name passed $stage, it must fail"
    faults=1
  elif ! grep -qE "$finding" "$log"; then
    echo "scan eco test: case $name: missing finding: $finding"
    grep -m 3 "^Error" "$log"
    faults=1
  fi
  if grep -qE "${wrote[$stage]}" "$log"; then
    echo "scan eco test: case $name: the log holds ${wrote[$stage]}, which the make include takes for success"
    faults=1
  fi
}

# Run a check script on a bad case: case, finding, command
bad_check() {
  local name=$1 finding=$2
  shift 2
  local log=$out/$name.log
  echo "scan eco test: case $name, which must fail"
  "$@" > "$log" 2>&1
  local status=$?
  grep -m 1 -E "$finding" "$log" || tail -3 "$log"
  if [ $status -eq 0 ]; then
    echo "scan eco test: case $name passed, it must fail"
    faults=1
  elif ! grep -qE "$finding" "$log"; then
    echo "scan eco test: case $name: missing finding: $finding"
    faults=1
  fi
}

# Copy files of the good case's work folder into a case's own
copy_work() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  for file in "$@"; do
    cp "$out/good/$file" "$out/$name/" || give_up "the good case wrote no $file"
  done
}

# Report the faults and exit
finish() {
  if [ $faults -ne 0 ]; then
    echo "FAIL scan ECO bad cases"
    exit 1
  fi
  echo "PASS scan ECO bad cases: $1"
  exit 0
}

# Chain plan on release 1.1's routed top
if [ -n "$released" ]; then
  for file in "$released.v" "$released.def"; do
    [ -s "$file" ] || give_up "no release 1.1 layout file at $file"
  done
  echo "scan eco test: good case, the chain plan on $released"
  python3 "$root/scripts/scan_plan.py" --netlist "$released.v" --def "$released.def" --edits "$out/plan_edits.txt" \
    --report "$out/plan.rpt" > "$out/plan.log" 2>&1 || give_up "the plan failed on the good case, see $out/plan.log"
  grep "edits:" "$out/plan.log"
  python3 "$root/scripts/frozen_except.py" --edits "$out/plan_edits.txt" --config "$root/signoff/quartz_acq_scan.toml" \
    || give_up "the sign-off configuration does not list the cells that the good plan removes"
  python3 "$root/tests/cases/scan_broken/break_chain.py" cut "$released.v" "$out/cut.v" || give_up "no chain was cut"
  bad_check plan_cut "cannot read the start layout: a scan hop from .* reaches 0 scan inputs or outputs" \
    python3 "$root/scripts/scan_plan.py" --netlist "$out/cut.v" --def "$released.def" --edits "$out/cut_edits.txt" \
    --report "$out/cut.rpt"
  : > "$out/empty.def"
  bad_check plan_empty "cannot read the start layout: .*no placed components" \
    python3 "$root/scripts/scan_plan.py" --netlist "$released.v" --def "$out/empty.def" --edits "$out/empty_edits.txt" \
    --report "$out/empty.rpt"
  finish "the plan passed release 1.1's layout and failed each bad case with its finding"
fi

# The flow's make command and the router's settings, from the make include
flow=${SCAN_ECO_FLOW:?SCAN_ECO_FLOW must hold the make command of the layout flow}
wiring_check=${CLEAR_WIRING_CHECK:?CLEAR_WIRING_CHECK must name the wiring check of the router}
route_args=${CLEAR_ROUTE_ARGS-}

# Route the start layout and write it as DEF and database
echo "scan eco test: start layout from $layout/placed.def"
run_flow start "$layout/start.tcl" "$out/start" CASE_PLACED="$layout/placed.def" CASE_START="$out/start/start" \
  || give_up "the start layout failed, see $out/start/start.log"
start="CLEAR_START=$out/start/start.odb"
keep="SCAN_KEEP=$layout/kept_cells.txt"

# Good case: every stage as the make include runs it
good_stage scan_eco "$start" CLEAR_EDITS="$layout/edits.txt" "$keep"
good_stage clear_route CLEAR_EDITS="$layout/edits.txt"
python3 "$stages/clear_splice.py" --patched "$out/good/patched.def" --routed "$out/good/routed.def" \
  --nets "$out/good/changed_nets.txt" --out "$out/good/spliced.def" || give_up "the splice failed on the good case"
good_stage clear_finish CLEAR_EDITS="$layout/edits.txt"
good_stage scan_keep "$keep"
results=$out/flow/results/ihp-sg13g2/eco_case
run_flow good "$layout/convert.tcl" "$out/good" CASE_IN="$results/good/6_1_fill.odb" CASE_OUT="$out/good/final.def" \
  || give_up "no final DEF of the good case"
python3 "$stages/clear_compare.py" --start "$out/start/start.def" --final "$out/good/final.def" \
  --nets "$out/good/changed_nets.txt" --removed "$out/good/removed_nets.txt" > "$out/good/compare.txt" \
  || give_up "the comparison failed on the good case: $(tail -1 "$out/good/compare.txt")"

# Edits and kept cells on the start layout
bad_stage kept_none scan_eco "no cells listed in .*no_kept_cells.txt" \
  "$start" CLEAR_EDITS="$layout/edits.txt" SCAN_KEEP="$edits/no_kept_cells.txt"
bad_stage kept_missing scan_eco "the kept cell ghost_buf is missing" \
  "$start" CLEAR_EDITS="$layout/edits.txt" SCAN_KEEP="$edits/kept_missing.txt"
bad_stage no_cell scan_eco "no cell ghost_buf in the database" "$start" CLEAR_EDITS="$edits/no_cell.txt" "$keep"
bad_stage no_port scan_eco "no port ghost_out" "$start" CLEAR_EDITS="$edits/no_port.txt" "$keep"
bad_stage no_pin scan_eco "f1 has no pin GHOST" "$start" CLEAR_EDITS="$edits/no_pin.txt" "$keep"
bad_stage unknown_master scan_eco "edit list: cannot read 'buffer scan_repeater_1 sg13g2_ghost_2" \
  "$start" CLEAR_EDITS="$edits/unknown_master.txt" "$keep"
bad_stage short_line scan_eco "edit list: cannot read 'drive f1 SCD f0'" \
  "$start" CLEAR_EDITS="$edits/short_line.txt" "$keep"
bad_stage unknown_edit scan_eco "edit list: cannot read 'swap f1 f2'" \
  "$start" CLEAR_EDITS="$edits/unknown_edit.txt" "$keep"
bad_stage no_net scan_eco "idle_buf X drives no net" "$start" CLEAR_EDITS="$edits/no_net.txt" "$keep"
bad_stage kept_sink scan_eco "keep_buf is dont_touch and cannot be joined anew" \
  "$start" CLEAR_EDITS="$edits/kept_sink.txt" "$keep"
bad_stage kept_removal scan_eco "keep_buf is dont_touch and cannot be removed" \
  "$start" CLEAR_EDITS="$edits/kept_removal.txt" "$keep"
bad_stage no_shift_path scan_eco "no shift path ends at f0/SCD" "$start" CLEAR_EDITS="$edits/no_shift_path.txt" "$keep"
bad_stage late_hop scan_eco "the hop into f3 still has -?[0-9.]+ ns of hold slack after four delay cells" \
  "$start" CLEAR_EDITS="$edits/late_hop.txt" "$keep"
bad_stage clock_net scan_eco "the clock net clk_root would be routed again" \
  "$start" CLEAR_EDITS="$edits/clock_net.txt" "$keep"

# Held Metal1 over every row, so that the new repeater's pins are shut in
# wherever it lands
awk '/^DIEAREA/ { width = $7; height = $8 }
  /^NETS [0-9]+ ;/ {
    print "NETS " $2 + 1 " ;"
    print "    - blanket + USE SIGNAL"
    for (y = 150; y < height; y += 300)
      printf "      %s Metal1 ( 0 %d ) ( %d * )%s\n", (y == 150 ? "+ ROUTED" : "NEW"), y, width, (y + 300 < height ? "" : " ;")
    next }
  { print }' "$out/start/start.def" > "$out/start/blanket.def"
run_flow start "$layout/convert.tcl" "$out/start" CASE_IN="$out/start/blanket.def" CASE_OUT="$out/start/blanket.odb" \
  || give_up "no start layout with held Metal1 over the rows"
bad_stage shut_in scan_eco "new cells still have a pin shut in: scan_repeater_1" \
  CLEAR_START="$out/start/blanket.odb" CLEAR_EDITS="$layout/edits.txt" "$keep"

# Routing of a changed net that the patched layout lacks
copy_work changed_missing patched.def
{ cat "$out/good/changed_nets.txt"; echo ghost_net; } > "$out/changed_missing/changed_nets.txt"
bad_stage changed_missing clear_route "changed net ghost_net is not in the patched layout" CLEAR_EDITS="$layout/edits.txt"

# A start cell that the spliced layout lacks
copy_work start_missing spliced.def
{ cat "$out/good/start_cells.txt"; echo "ghost_buf sg13g2_buf_2 48000 18900 R0 PLACED"; } \
  > "$out/start_missing/start_cells.txt"
bad_stage start_missing clear_finish "start cell ghost_buf is missing and not on the edit list" \
  CLEAR_EDITS="$layout/edits.txt"

# A wiring check that gives no count
copy_work wiring_count spliced.def start_cells.txt
bad_stage wiring_count clear_finish "the wiring check gave 'no count', not a fault count" \
  CLEAR_EDITS="$layout/edits.txt" CLEAR_WIRING_CHECK="list no count"

# A changed net with one of its routed segments left out
copy_work open_wire start_cells.txt
net=$(head -1 "$out/good/changed_nets.txt")
awk -v net="$net" '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - / { current = $2 }
  inside && current == net && !done && /^      NEW Metal[0-9] \( [0-9]+ [0-9]+ \) \( / { done = 1; next }
  { print }' "$out/good/spliced.def" > "$out/open_wire/spliced.def"
cmp -s "$out/open_wire/spliced.def" "$out/good/spliced.def" && give_up "no segment of $net was left out"
bad_stage open_wire clear_finish \
  "the spliced layout has [0-9]+ router violations, [1-9][0-9]* wiring faults and [0-9]+ antenna violations" \
  CLEAR_EDITS="$layout/edits.txt"

# A kept cell that the filled database lacks
mkdir -p "$results/kept_lost"
cp "$results/good/6_1_fill.odb" "$results/kept_lost/"
bad_stage kept_lost scan_keep "the kept cell ghost_buf is missing" SCAN_KEEP="$edits/kept_missing.txt"

# A start cell moved in the router's DEF
awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 }
  inside && !done && /^    - f1 / { match($0, /\+ (PLACED|FIXED) \( [0-9]+/); split(substr($0, RSTART, RLENGTH), parts, " ");
    sub(/\+ (PLACED|FIXED) \( [0-9]+/, "+ " parts[2] " ( " (parts[4] + 480)); done = 1 }
  { print }' "$out/good/routed.def" > "$out/routed_moved.def"
cmp -s "$out/routed_moved.def" "$out/good/routed.def" && give_up "f1 was not moved"
bad_check splice_moved "cells moved in the routing session: f1" \
  python3 "$stages/clear_splice.py" --patched "$out/good/patched.def" --routed "$out/routed_moved.def" \
  --nets "$out/good/changed_nets.txt" --out "$out/spliced_moved.def"

# A held clock net's wire moved in the final DEF
awk '/^NETS/ { inside = 1 } /^END NETS/ { inside = 0 }
  inside && /^    - / { current = $2 }
  inside && current == "clk_root" && !done && /ROUTED Metal[0-9] \( [0-9]+ [0-9]+ \)/ {
    match($0, /ROUTED Metal[0-9] \( [0-9]+/); split(substr($0, RSTART, RLENGTH), parts, " ");
    sub(/ROUTED Metal[0-9] \( [0-9]+/, parts[1] " " parts[2] " ( " (parts[4] + 10)); done = 1 }
  { print }' "$out/good/final.def" > "$out/final_moved.def"
cmp -s "$out/final_moved.def" "$out/good/final.def" && give_up "no wire of clk_root was moved"
bad_check compare_held "held nets changed: clk_root" \
  python3 "$stages/clear_compare.py" --start "$out/start/start.def" --final "$out/final_moved.def" \
  --nets "$out/good/changed_nets.txt" --removed "$out/good/removed_nets.txt"

# A removed cell that the sign-off configuration does not list
bad_check except_other "lists 1 cells, .* removes 2" \
  python3 "$root/scripts/frozen_except.py" --edits "$edits/except_other.txt" --config "$root/signoff/quartz_acq_scan.toml"

finish "the good case passed every stage, each bad case failed with its finding"
