#!/bin/bash
# Stand-alone constraints against the project's

# Usage: handoff_sdc_compare.sh OUT LEVEL MODE:PROJECT_SDC:HANDOFF_SDC...
# with the routed level in HANDOFF_NETLIST, HANDOFF_SPEF_SLOW, _TYP and
# _FAST, and for the top HANDOFF_CHANNEL_VIEWS.
set -u
here=$(cd "$(dirname "$0")" && pwd)
out=$1
level=$2
shift 2
timer=${HANDOFF_TIMER:-openroad -no_init -no_splash -threads 4 -exit}

# Bind the slacks at the slow and fast corners, where the plan meets setup
# and hold, and show the typical corner for information
binding_corners=${HANDOFF_BINDING_CORNERS:-slow fast}
information_corners=${HANDOFF_INFORMATION_CORNERS-typ}
tolerance_ps=1.0
mkdir -p "$out"
faults=0

# Fail one session: name, reason
fault() {
  echo "sdc compare: $1: $2"
  faults=$((faults + 1))
}

# Time one file: mode, corner, form, file, further settings
session() {
  local mode=$1 corner=$2 form=$3 file=$4
  shift 4
  local name=${level}_${mode}_${corner}_$form
  local log=$out/$name.log
  echo "sdc compare: timing $level $mode at $corner with the $form constraints $file"
  if [ ! -r "$file" ]; then
    fault "$name" "no file at $file"
    return
  fi
  env HANDOFF_LEVEL=$level HANDOFF_CORNERS=$corner HANDOFF_FORM=$form HANDOFF_SDC=$file "$@" \
    timeout 1800 $timer "$here/handoff_slacks.tcl" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -qx "slacks: done" "$log"; then
    fault "$name" "the timer ended with $status before its last line, see $log"
  fi

  # Refuse any message while the constraints are read
  local messages
  messages=$(sed -n '/^slacks: reading constraints$/,/^slacks: constraints read$/p' "$log" \
    | grep -E "^\[(WARNING|ERROR)|^(Error|Warning)")
  if [ -n "$messages" ]; then
    fault "$name" "$(echo "$messages" | wc -l) messages while reading the constraints"
    echo "$messages" | head -5 | sed 's/^/    /'
  fi
  if grep -q "^\[ERROR" "$log"; then
    fault "$name" "the timer reported an error, see $log"
  fi
  grep -E "^(slack|reference|mean|candidate) " "$log" > "$out/$name.slacks"
  if ! grep -q "^slack " "$out/$name.slacks"; then
    fault "$name" "no path was timed"
  fi
}

# Compare the worst slack of each group and side at one corner
# A difference of more than 1 ps on a path from or to a port is explained
# up to the offset between the two files' reference pins of its clocks,
# late for setup and early for hold, and beyond that it differs.
compare() {
  local mode=$1 corner=$2 binding=$3
  local project=$out/${level}_${mode}_${corner}_project.slacks
  local handoff=$out/${level}_${mode}_${corner}_handoff.slacks
  grep -q "^slack " "$project" 2> /dev/null && grep -q "^slack " "$handoff" 2> /dev/null || return
  awk -v level="$level" -v mode="$mode" -v corner="$corner" -v binding="$binding" \
      -v tolerance="$tolerance_ps" -v pins="$out/${level}_pins.txt" '
    FNR == 1 { file++ }
    $1 == "reference" && file == 1 { early[$2] = -$3; late[$2] = -$4; chosen[$2] = $5 }
    $1 == "reference" && file == 2 { early[$2] += $3; late[$2] += $4; given[$2] = $5 }
    $1 == "slack" {
      key = $2 " " $3; keys[key] = 1; role[key] = $4
      if ($6 == "port") port[key] = 1
      clocks[key] = clocks[key] " " $7 " " $8
      if (file == 1) project[key] = $5; else handoff[key] = $5
    }
    END {
      for (clock in chosen) {
        printf "%-11s %-5s %-4s %-9s %8.2f %8.2f  %s  %s\n", level, mode, corner, clock, \
          late[clock] * 1000, early[clock] * 1000, chosen[clock], given[clock] >> pins
      }
      for (key in keys) {
        split(key, part, " ")
        if (!(key in project) || !(key in handoff)) {
          printf "%-11s %-5s %-4s %-13s %-14s %10s %10s %8s  %s\n", level, mode, corner, part[1], role[key], \
            (key in project) ? project[key] : "-", (key in handoff) ? handoff[key] : "-", "-", "MISSING"
          continue
        }
        difference = (handoff[key] - project[key]) * 1000
        magnitude = difference < 0 ? -difference : difference
        offset = 0
        if (key in port) {
          count = split(clocks[key], names, " ")
          for (i = 1; i <= count; i++) {
            shift = (part[2] == "max") ? late[names[i]] : early[names[i]]
            shift = (shift < 0 ? -shift : shift) * 1000
            if (names[i] in chosen && shift > offset) offset = shift
          }
        }
        if (magnitude <= tolerance) verdict = "same"
        else if (magnitude <= offset + tolerance) verdict = "pin offset"
        else verdict = "DIFFERS"
        if (binding == "information" && verdict == "DIFFERS") verdict = "differs, information"
        printf "%-11s %-5s %-4s %-13s %-14s %10.4f %10.4f %8.2f  %s\n", level, mode, corner, part[1], role[key], \
          project[key], handoff[key], difference, verdict
      }
    }' "$project" "$handoff" | sort
}

# Check that each stand-alone pin is as near the mean at both binding
# corners as the pin that the project's constraints take at either
# The sign-off command's pin of each corner is the one nearest that
# corner's mean. The stand-alone pin must then be at least as near at the
# worse of the two corners as each of those, or its offset is no
# explanation of a difference.
check_pins() {
  local mode=$1
  local files=()
  for corner in $binding_corners; do
    files+=("$out/${level}_${mode}_${corner}_project.slacks" "$out/${level}_${mode}_${corner}_handoff.slacks")
  done
  awk -v level="$level" -v mode="$mode" '
    function gap(time, clock) { time -= mean[corner, clock]; return (time < 0 ? -time : time) * 1000 }
    FNR == 1 { corner = FILENAME; sub(/_(project|handoff)\.slacks$/, "", corner); sub(/.*_/, "", corner) }
    $1 == "mean" { mean[corner, $2] = $3 }
    $1 == "reference" && FILENAME ~ /_handoff\.slacks$/ { given[$2] = $5; at[corner, $2, $5] = ($3 + $4) / 2 }
    $1 == "candidate" { candidates[$2, $5] = 1; at[corner, $2, $5] = ($3 + $4) / 2; corners[corner] = 1 }
    END {
      for (clock in given) {
        worst = 0
        for (corner in corners) { g = gap(at[corner, clock, given[clock]], clock); if (g > worst) worst = g }
        best = -1; nearest = ""
        for (key in candidates) {
          split(key, part, SUBSEP)
          if (part[1] != clock) continue
          candidate = 0
          for (corner in corners) { g = gap(at[corner, clock, part[2]], clock); if (g > candidate) candidate = g }
          if (best < 0 || candidate < best) { best = candidate; nearest = part[2] }
        }
        verdict = (best < 0 || worst <= best + 0.05) ? "nearest" : "FARTHER"
        printf "%-11s %-5s %-9s %8.2f %8.2f  %s  %s\n", level, mode, clock, worst, best, verdict, given[clock]
      }
    }' "${files[@]}"
}

for pair in "$@"; do
  IFS=: read -r mode project_sdc handoff_sdc <<< "$pair"
  for corner in $binding_corners $information_corners; do
    session "$mode" "$corner" project "$project_sdc"
  done
  candidates=$(for corner in $binding_corners; do
    awk '$1 == "reference" { print $2, $5 }' "$out/${level}_${mode}_${corner}_project.slacks" 2> /dev/null
  done | sort -u | tr '\n' ' ')
  for corner in $binding_corners $information_corners; do
    session "$mode" "$corner" handoff "$handoff_sdc" HANDOFF_CANDIDATE_PINS="$candidates"
  done
done

# Print the tables
table=$out/${level}_compare.txt
rm -f "$out/${level}_pins.txt"
{
  printf "%-11s %-5s %-4s %-13s %-14s %10s %10s %8s  %s\n" level mode corner group check \
    "project" "stand-alone" "diff ps" verdict
  for pair in "$@"; do
    IFS=: read -r mode project_sdc handoff_sdc <<< "$pair"
    for corner in $binding_corners; do
      compare "$mode" "$corner" binding
    done
    for corner in $information_corners; do
      compare "$mode" "$corner" information
    done
  done
} > "$table"
cat "$table"
if [ -s "$out/${level}_pins.txt" ]; then
  echo
  echo "Reference pins, and the stand-alone pin's arrival less the project's in ps:"
  printf "%-11s %-5s %-4s %-9s %8s %8s  %s\n" level mode corner clock late early "project pin, stand-alone pin"
  cat "$out/${level}_pins.txt"
fi
echo
echo "Stand-alone pins against the project's, greatest gap to the mean at the slow and fast corners in ps:"
printf "%-11s %-5s %-9s %8s %8s  %-8s %s\n" level mode clock "pin" project verdict "stand-alone pin"
pins=$out/${level}_nearest.txt
for pair in "$@"; do
  IFS=: read -r mode project_sdc handoff_sdc <<< "$pair"
  check_pins "$mode"
done | tee "$pins"
farther=$(grep -c " FARTHER " "$pins")
if [ "$farther" -gt 0 ]; then
  fault "$level" "$farther stand-alone reference pins are farther from the mean than the project's"
fi
differing=$(grep -cE "(DIFFERS|MISSING)$" "$table")
if [ "$differing" -gt 0 ]; then
  fault "$level" "$differing worst slacks differ by more than $tolerance_ps ps and their pin offset, or are missing"
fi

if [ $faults -ne 0 ]; then
  echo "sdc compare $level: FAIL"
  exit 1
fi
echo "sdc compare $level: PASS"
