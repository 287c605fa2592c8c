#!/bin/bash
# Floorplan check on a bad case

# The case holds a turned history SRAM, a coefficient SRAM with its pins to
# the south, an ADC pin on the north edge, no keep-outs, no supply pins,
# signal layers up to TopMetal1 and a chain that an AND gate breaks behind a
# hold delay cell. The check must fail, and name each of these. Naming the
# gate shows that it stepped over the delay cell.
set -u
case_dir=$(dirname "$0")/cases/floorplan_bad
log=$(mktemp)
echo "floorplan check on $case_dir, which must fail"
CHECK_DEF=$case_dir/floorplan.def CHECK_CONFIG=$case_dir/config.mk \
  openroad -exit -no_splash -threads 4 "$(dirname "$0")/../scripts/check_floorplan.tcl" > "$log" 2>&1
status=$?
grep -E "^(FAIL|pass)" "$log"
if [ $status -eq 0 ]; then
  echo "the check passed a bad floorplan"
  exit 1
fi
missing=0
for expected in "u_history0 is R180, not R0" "u_coef is R0, not MX" "adc_data[0] at x 400.00 is not on the south edge" \
                "chain 0 is broken: passes scan_gate (sg13g2_and2_1) after 1 flops" "no keep-out" "no supply pins" "signal layers Metal2 to TopMetal1"; do
  if ! grep -qF "$expected" "$log"; then
    echo "missing finding: $expected"
    missing=1
  fi
done
rm -f "$log"
if [ $missing -ne 0 ]; then
  exit 1
fi
echo "floorplan check failed the bad case as it must"
