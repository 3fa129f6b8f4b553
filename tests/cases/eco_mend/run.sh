#!/bin/sh
# the ECO route's mend (flow.mk eco_mend) reads a routing report before it touches a database: a report with
# a line of another form must stop it, and a well-formed one must be read in full; both cases run in an
# empty work folder, where the mend then stops for want of a routed database
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build/eco_mend_test}
rm -rf "$work"
mkdir -p "$work"
status=0
run_case() {
  make -s -f "$root/flow/flow.mk" LEVEL=voq_slice WORK_HOME="$work/flow" ECO_MEND_FROM="$root/tests/cases/eco_mend/$1.txt" \
    eco_mend > "$work/$1.log" 2>&1 && echo "$1: the mend ran to the end in an empty work folder" && status=1
  if grep -q "$2" "$work/$1.log"; then
    echo "$1: PASS ($2)"
  else
    echo "$1: FAIL, no '$2' in $work/$1.log"
    status=1
  fi
}
run_case bad "1 unparsed lines in"
run_case good "report read: 2 markers"
if grep -q "unparsed" "$work/good.log"; then
  echo "good: FAIL, a well-formed line was not parsed"
  status=1
fi
exit $status
