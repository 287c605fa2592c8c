#!/bin/sh
# Detailed route gate

# Usage: route_ready.sh SUMMARY
# Detailed routing starts only from a global route without overflow whose
# setup misses by no more than 2% of the 7.5 ns period and whose hold misses
# by no more than 0.05 ns, at every corner. A summary without these lines
# fails.
set -eu
summary=$1
echo "route gate: reading $summary"
awk '
  $1 == "overflow" { overflow = $2 }
  $1 == "corner" && $3 == "setup" { setup[$2] = $5 }
  $1 == "corner" && $3 == "hold" { hold[$2] = $5 }
  END {
    faults = 0
    if (overflow == "") { print "route gate: no overflow figure"; faults++ }
    else if (overflow + 0 > 0) { print "route gate: overflow " overflow; faults++ }
    corners = 0
    for (corner in setup) {
      corners++
      if (setup[corner] + 0 < -0.15) { print "route gate: setup " setup[corner] " ns at " corner; faults++ }
      if (!(corner in hold)) { print "route gate: no hold figure at " corner; faults++ }
      else if (hold[corner] + 0 < -0.05) { print "route gate: hold " hold[corner] " ns at " corner; faults++ }
    }
    if (corners < 2) { print "route gate: " corners " corners, expected slow and fast"; faults++ }
    if (faults) { print "route gate: " faults " failed, detailed routing not started"; exit 1 }
    print "route gate: no overflow, timing within reach at " corners " corners"
  }' "$summary"
