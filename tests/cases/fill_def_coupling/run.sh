#!/bin/bash
# Fill in a DEF copy, seen by the extraction

# Usage: run.sh OUT with TECH_LEF, SC_LEF and RCX_RULES set. The probe's
# Metal3 wire is extracted bare and with fill beside, under and over it,
# which must raise its capacitance by half at least, and the extraction must
# keep every fill shape, among them a box of odd width and height. The fill
# must not reach outside the die, the GDS must have the DEF's outline and
# some metal fill, and a DEF that holds the fill net already is refused.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$here/../../..
out=${1:?output folder}
mkdir -p "$out"
faults=0

# Extract one DEF into OUT/NAME.spef and print the wire's capacitance
extract() {
  local name=$1 def=$2
  TECH_LEF=$TECH_LEF SC_LEF=$SC_LEF ADDITIONAL_LEFS="" RCX_RULES=$RCX_RULES EXTRACT_DEF=$def \
    EXTRACT_SPEF=$out/$name.spef openroad -no_init -no_splash -exit -threads 1 \
    "$root/flow/quartz_acq/extract.tcl" > "$out/$name.log" 2>&1 || { tail -5 "$out/$name.log"; return 1; }
  awk '$1 == "*D_NET" { print $3 * 1000; found = 1 } END { exit !found }' "$out/$name.spef"
}

# Copy the probe's DEF with one fill variant: name, expected result
fill_case() {
  local name=$1 expected=$2 def=${3:-$here/probe.def}
  echo "fill def test: $name case, which must ${expected,,}"
  python3 "$here/draw_fill.py" "$name" "$out/$name.gds" > /dev/null || { echo "fill def test: no GDS for $name"; faults=1; return; }
  python3 "$root/scripts/fill_def.py" "$def" "$out/$name.gds" probe "$out/$name.def" > "$out/$name.fill.log" 2>&1
  local status=$?
  grep -E "^fill def: (FAIL|PASS|[0-9]+ shapes|.*reach|.*outline|.*already|.*no metal)" "$out/$name.fill.log"
  if [ "$expected" = PASS ] && { [ $status -ne 0 ] || ! grep -qx "fill def: PASS" "$out/$name.fill.log"; }; then
    echo "fill def test: the $name case was refused"
    faults=1
  fi
  if [ "$expected" = FAIL ] && { [ $status -eq 0 ] || ! grep -qx "fill def: FAIL" "$out/$name.fill.log"; }; then
    echo "fill def test: the $name case was passed"
    faults=1
  fi
}

# Compare the wire's capacitance: name, bare fF, filled fF, expected result
gain() {
  local verdict
  verdict=$(awk -v bare="$2" -v filled="$3" 'BEGIN { print (filled >= 1.5 * bare) ? "PASS" : "FAIL" }')
  echo "fill def test: $1, victim $2 fF bare, $3 fF with fill, $verdict"
  if [ "$verdict" != "$4" ]; then
    echo "fill def test: the gain check gave $verdict on the $1 case"
    faults=1
  fi
}

# Require the extraction to keep every shape: name, expected result
kept() {
  local verdict=PASS
  if grep -q "Ignored RECT" "$out/$1.log"; then verdict=FAIL; fi
  echo "fill def test: $1, every shape extracted, $verdict"
  if [ "$verdict" != "$2" ]; then
    echo "fill def test: the shape check gave $verdict on the $1 case"
    faults=1
  fi
}

fill_case normal PASS
bare=$(extract bare "$here/probe.def") || { echo "fill def test: extraction of the bare probe failed"; faults=1; }
filled=$(extract filled "$out/normal.def") || { echo "fill def test: extraction of the filled probe failed"; faults=1; }
if [ -n "${bare:-}" ] && [ -n "${filled:-}" ]; then
  gain "grounded fill" "$bare" "$filled" PASS
  gain "bare probe as its own fill" "$bare" "$bare" FAIL
  kept filled PASS
fi

# Undo the trim of the odd box, which the extraction must then drop
sed 's/( 10000 40000 ) ( 10725 40534 )/( 10000 40000 ) ( 10725 40535 )/' "$out/normal.def" > "$out/untrimmed.def"
if grep -q "( 10725 40535 )" "$out/untrimmed.def" && extract untrimmed "$out/untrimmed.def" > /dev/null; then
  kept untrimmed FAIL
else
  echo "fill def test: no untrimmed case"
  faults=1
fi

fill_case outside FAIL
fill_case other_die FAIL
fill_case empty FAIL
fill_case twice FAIL "$out/normal.def"

if [ $faults -ne 0 ]; then
  echo "fill def test: FAIL"
  exit 1
fi
echo "fill def test: PASS"
