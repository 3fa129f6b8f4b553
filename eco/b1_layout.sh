#!/bin/bash
# usage: eco/b1_layout.sh LEVEL A0_RESULTS B1_WORK_HOME
set -euo pipefail

level=$1
base=$(realpath "$2")
work=$(realpath -m "$3")
rtl=$(realpath "${B1_RTL:-build/b1/rtl}")
threads=${B1_THREADS:-4}
results=$work/results/asap7/$level/b1
flow=(make -f flow/flow.mk LEVEL=$level WORK_HOME=$work FLOW_VARIANT=b1 NUM_CORES=$threads)

for file in 6_final.odb 6_final.sdc; do
  [ -f "$base/$file" ] || { echo "no A0 $file in $base"; exit 1; }
done

# B1_ROUTE_ONLY=1 takes the edit of an earlier run (its 6_0_eco_edited.odb) and runs the route attempts alone.
# B1_RESUME=1 goes on from the last failed attempt's database and markers instead, after a route that was
# stopped from outside (the kernel ended the slice's second attempt once while other routes ran beside it)
resume=${B1_RESUME:-0}
route_only=${B1_ROUTE_ONLY:-$resume}

# B1's RTL through the flow's own synthesis
[ "$route_only" = 1 ] || "${flow[@]}" RTL_DIR="$rtl" synth

# the spare patch on A0's routed database (eco/LEVEL_b1.tcl), then its route by the closure ECO's route session
# (flow/scripts/eco_route.tcl: the patch's nets get guides of their own and every other net stays regular
# wiring that the router may move beside a marker, the clock nets held as built) and the corner-spacing
# check over the patch's window (eco/b1_check.tcl), written as the b1 variant's fill step. With held signal
# wiring, B1's slice route had stalled at a held wire in four attempts (layout_9). A failed attempt hands
# the nets of its markers to the next one, which routes them afresh from its database
objects=$work/objects/asap7/$level/b1/eco
if [ "$route_only" != 1 ]; then
  rm -f "$objects/avoid.txt"
  "${flow[@]}" orfs ORFS_TARGET=run ORFS_ARGS="RUN_SCRIPT=$PWD/eco/${level}_b1.tcl RUN_LOG_NAME_STEM=6_0_eco \
    ECO_BASE=$base ECO_NETLIST=$results/1_2_yosys.v"
  cp "$objects/5_eco_edited.odb" "$results/6_0_eco_edited.odb"
fi
from=$(realpath --relative-to="$results" "$base")
route_args="ECO_FROM=$from ECO_BASE=$base ECO_ROUTE_ITERATIONS=${B1_ROUTE_ITERATIONS:-40} ECO_CHECK_THREADS=${B1_CHECK_THREADS:-2}"
first=1
if [ "$resume" = 1 ]; then
  [ -f "$results/6_0_eco_partial.odb" ] || { echo "no failed attempt to resume in $results"; exit 1; }
  last=$(ls "$work"/logs/asap7/$level/b1/6_0_eco_route_*.log | sed 's/.*_//; s/\.log$//' | sort -n | tail -1)
  # a check that failed left the markers' nets for the next attempt; an attempt that was stopped had already
  # taken them, and runs again
  if [ -f "$objects/release.txt" ]; then
    first=$((last + 1))
  else
    first=$last
    [ ! -f "$objects/release_done.txt" ] || cp "$objects/release_done.txt" "$objects/release.txt"
  fi
else
  rm -f "$results/6_0_eco_partial.odb" "$objects/release.txt" "$objects/afresh.txt" "$objects/attempt_failed"
fi
# B1_LAST_ATTEMPT (default 6) bounds the attempts; a resume past it stops here rather than finishing an older route
last_attempt=${B1_LAST_ATTEMPT:-6}
[ "$first" -le "$last_attempt" ] || { echo "attempt $first is past B1_LAST_ATTEMPT=$last_attempt"; exit 1; }
for attempt in $(seq $first $last_attempt); do
  rm -f "$objects/attempt_failed"
  "${flow[@]}" orfs ORFS_TARGET=run ORFS_ARGS="RUN_SCRIPT=$PWD/flow/scripts/eco_route.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_route_$attempt $route_args" \
    && "${flow[@]}" orfs ORFS_TARGET=run ORFS_ARGS="RUN_SCRIPT=$PWD/eco/b1_check.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_check_$attempt $route_args" \
    && break
  [ $attempt -lt $last_attempt ] && [ -f "$objects/attempt_failed" ] || { echo "B1 routing of $level failed"; exit 1; }
done

# the stock final report and GDS on it
"${flow[@]}" orfs ORFS_TARGET="do-6_report do-gds"
ls -l "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v"
