#!/bin/bash
# Mutant equivalence proof
set -euo pipefail

[ $# -eq 3 ] && [ -n "$3" ] || { echo "usage: prove.sh CASE RTL OUT" >&2; exit 5; }
case_dir=$1
design_rtl=$(realpath "$2")
out=$3
tools=$(cd "$(dirname "$0")" && pwd)
threads=${MUTANT_THREADS:-4}
wall=${MUTANT_WALL_S:-600}
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
name=$(basename "$case_dir")
rm -rf "$out"

fail() {
  echo "mutant proof $name: $*" >&2
  exit 5
}

# Read the unit
top=""
files=()
harness=()
clocks=()
resets=()
while read -r key rest; do
  case $key in
    ''|'#'*) ;;
    top) top=$rest ;;
    files) read -r -a files <<< "$rest" ;;
    harness) read -r -a harness <<< "$rest" ;;
    clock) clocks+=("'$rest'") ;;
    reset)
      read -r port level <<< "$rest"
      [[ $level == [01] ]] || fail "reset level of $port is not 0 or 1"
      resets+=("$port: $level") ;;
    *) fail "unit.conf: unknown line '$key $rest'" ;;
  esac
done < "$case_dir/unit.conf"
[ -n "$top" ] && [ ${#files[@]} -gt 0 ] && [ ${#clocks[@]} -gt 0 ] && [ ${#resets[@]} -gt 0 ] \
  || fail "unit.conf needs top, files, clock and reset"
echo "mutant proof $name: unit $top (${files[*]})"

# Apply the mutant to a copy of the design
mkdir -p "$out/eqcheck/in"
cp -r "$design_rtl" "$out/rtl"
patch -p1 --forward --no-backup-if-mismatch -d "$out/rtl" -i "$(realpath "$case_dir/mutant.patch")" \
  > "$out/patch.log" || { cat "$out/patch.log"; fail "the patch does not apply"; }
changed=0
for file in "${files[@]}"; do
  cmp -s "$design_rtl/$file" "$out/rtl/$file" || changed=1
done
[ $changed -eq 1 ] || fail "the patch changes no file of the unit"
sed -n 's/^patching file /mutant proof '"$name"': mutated /p' "$out/patch.log"

# Add the case's harness to copies of both designs, after the patch
reference_rtl=$design_rtl
if [ ${#harness[@]} -gt 0 ]; then
  reference_rtl=$out/reference_rtl
  cp -r "$design_rtl" "$reference_rtl"
  for file in "${harness[@]}"; do
    [ -f "$case_dir/$file" ] || fail "harness $file is not in the case"
    [ ! -e "$design_rtl/$(basename "$file")" ] || fail "harness $file has the name of a design file"
    cp "$case_dir/$file" "$out/rtl/"
    cp "$case_dir/$file" "$reference_rtl/"
    files+=("$(basename "$file")")
  done
  echo "mutant proof $name: harness ${harness[*]}, top $top"
fi

# Synthesize the mutant
gatesyn "$tools/synth.tcl" "$top" "$out/eqcheck/in" "$threads" "${files[@]/#/$out/rtl/}" \
  > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; fail "synthesis failed"; }
grep -q "PROOF-001.*proved" "$out/synth.log" || fail "synthesis did not prove its netlist against the mutant"

# Write the design's reference and its ports
gatesyn ref --top "$top" --lib "$library" -o "$out/eqcheck/in/reference.v" "${files[@]/#/$reference_rtl/}" \
  > "$out/reference.log" 2>&1 || { tail -20 "$out/reference.log"; fail "the reference was not written"; }
gatesyn ports --top "$top" -o "$out/ports.json" "${files[@]/#/$reference_rtl/}" \
  > "$out/ports.log" 2>&1 || { tail -20 "$out/ports.log"; fail "the ports were not written"; }

# Fill in the job
clock_list=$(IFS=,; echo "${clocks[*]}")
reset_list=$(IFS=,; echo "${resets[*]}")
sed -e "s|@TOP@|$top|g" -e "s|@LIB@|$library|" -e "s|@RESET@|$reset_list|" -e "s|@CLOCKS@|$clock_list|" \
  -e "s|@THREADS@|$threads|" -e "s|@WALL@|$wall|" "$tools/job.yaml" > "$out/eqcheck/job.yaml"

# Prove the mutant's netlist against the design. eqcheck refuses a path
# through a link, so it runs in the real folder.
echo "mutant proof $name: eqcheck, mode reset, $wall s budget, $threads threads"
status=0
(cd "$(realpath "$out/eqcheck")" && eqcheck --config job.yaml) > "$out/eqcheck/run.log" 2>&1 || status=$?

# Summarize, and hold a pass to every output bit of the unit
python3 "$tools/summary.py" --name "$name" --top "$top" --status $status \
  --ports "$out/ports.json" --report "$out/eqcheck/report.json" > "$out/result.txt" || {
  cat "$out/result.txt"; fail "no summary of the run"; }
cat "$out/result.txt"
if [ $status -ne 0 ]; then
  exit $status
fi
grep -q "^outputs all$" "$out/result.txt" || fail "the proof leaves output bits out"
