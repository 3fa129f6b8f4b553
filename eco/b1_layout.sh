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

# B1's RTL through the flow's own synthesis
"${flow[@]}" RTL_DIR="$rtl" synth

# the spare patch on A0's routed database, then its routing, written as the b1 variant's fill step. A route
# that fails next to a spare leaves the spot in avoid.txt, and the patch is chosen again without it. A new
# corner-spacing marker against a held net leaves that net in free.txt, routed as regular wiring next time
avoid=$work/objects/asap7/$level/b1/eco/avoid.txt
free=$work/objects/asap7/$level/b1/eco/free.txt
rm -f "$avoid" "$free"
for attempt in 1 2 3 4; do
  "${flow[@]}" orfs ORFS_TARGET=run ORFS_ARGS="RUN_SCRIPT=$PWD/eco/${level}_b1.tcl RUN_LOG_NAME_STEM=6_0_eco \
    ECO_BASE=$base ECO_NETLIST=$results/1_2_yosys.v"
  if "${flow[@]}" orfs ORFS_TARGET=run ORFS_ARGS="RUN_SCRIPT=$PWD/eco/b1_route.tcl RUN_LOG_NAME_STEM=6_0_eco_route \
    ECO_BASE=$base"; then
    break
  fi
  { [ -s "$avoid" ] || [ -s "$free" ]; } && [ $attempt -lt 4 ] || { echo "B1 routing of $level failed"; exit 1; }
done

# the stock final report and GDS on it
"${flow[@]}" orfs ORFS_TARGET="do-6_report do-gds"
ls -l "$results/6_final.odb" "$results/6_final.gds" "$results/6_final.v"
