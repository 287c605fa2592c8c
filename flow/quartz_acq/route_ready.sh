#!/bin/sh
# Detailed route gate of the top

# Usage: route_ready.sh SUMMARY
# Detailed routing starts only from a global route in which every path group
# misses setup by no more than 2% of its clock period and hold by no more
# than 0.05 ns, in both modes at both corners, and without overflow. Up to
# five edges may stay one track over their adjusted capacity when the router
# reports that every one of them still has free tracks: the adjustment is
# the flow's own reserve for pin access, and on the frozen top such single
# edges moved between the partitions' pin gaps with every small change of
# the placement. A summary that lacks the overflow, the count of edges short
# of tracks, a mode or a corner fails.
set -eu
summary=$1
echo "route gate: reading $summary"
awk '
  BEGIN {
    split("ch_clk0 7.5 ch_clk1 7.5 ch_clk2 7.5 ch_clk3 7.5 mem_clk 10 hclk 20 scan_clk 40", pair, " ")
    for (i = 1; i < 16; i += 2) period[pair[i]] = pair[i + 1]
  }
  $1 == "overflow" { overflow = $2 }
  $1 == "overflow_short_of_tracks" { short = $2 }
  $1 == "corner" && $4 != "" {
    seen[$2] = 1
    group = $4
    limit = (group in period) ? -0.02 * period[group] : -0.15
    if ($5 == "setup" && $7 + 0 < limit) { print "route gate: setup " $7 " ns in " group " at " $2; faults++ }
    if ($5 == "hold" && $7 + 0 < -0.05) { print "route gate: hold " $7 " ns in " group " at " $2; faults++ }
  }
  END {
    if (overflow == "") { print "route gate: no overflow figure"; faults++ }
    else if (overflow + 0 > 0) {
      if (short == "" || short !~ /^[0-9]+$/) { print "route gate: overflow " overflow ", no count of edges short of tracks"; faults++ }
      else if (short + 0 > 0 || overflow + 0 > 5) { print "route gate: overflow " overflow ", " short " edges short of tracks"; faults++ }
      else print "route gate: overflow " overflow " over the adjusted capacity, every edge with free tracks"
    }
    split("slow fast shift_slow shift_fast", scenes, " ")
    for (i = 1; i <= 4; i++) if (!(scenes[i] in seen)) { print "route gate: no figures at " scenes[i]; faults++ }
    if (faults) { print "route gate: " faults " failed, detailed routing not started"; exit 1 }
    print "route gate: routing and timing within reach in both modes"
  }' "$summary"
