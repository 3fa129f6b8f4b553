#!/bin/bash
# usage: eco/b1_top.sh A0_RESULTS B1_WORK_HOME B1_VIEWS
# the top's B1 GDS: A0's routed top, merged with the B1 partitions' GDS. Its own netlist and layout do not change,
# since its register bus passes all 32 bits of the classifier's read data
set -euo pipefail

base=$(realpath "$1")
work=$(realpath -m "$2")
views=$(realpath "$3")
results=$work/results/asap7/voq_writer/b1

for file in voq_slice.gds voq_classifier.gds voq_slice.lef voq_classifier.lef; do
  [ -f "$views/$file" ] || { echo "no B1 view $file in $views"; exit 1; }
done
# the stock GDS step writes its log without making the folder
mkdir -p "$results" "$work/logs/asap7/voq_writer/b1"
for file in 6_final.def 6_final.v 6_final.sdc 6_final.spef; do
  cp "$base/$file" "$results/"
done

# the database is read again from the DEF with B1's partition abstracts, as the GDS takes B1's partition GDS
make -f flow/flow.mk LEVEL=voq_writer WORK_HOME="$work" FLOW_VARIANT=b1 PARTITION_VIEWS="$views" orfs ORFS_TARGET=run \
  ORFS_ARGS="RUN_SCRIPT=$PWD/eco/b1_top_db.tcl RUN_LOG_NAME_STEM=6_final_db"

make -f flow/flow.mk LEVEL=voq_writer WORK_HOME="$work" FLOW_VARIANT=b1 PARTITION_VIEWS="$views" orfs ORFS_TARGET=do-gds
ls -l "$results/6_final.odb" "$results/6_final.gds"
