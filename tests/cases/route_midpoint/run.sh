#!/bin/bash
# the repeater points of the closure ECO (flow/scripts/route_midpoint.py) on a small routed DEF: a net that
# runs round a macro gets its point halfway along the detour and keeps the load before it; an escaped name
# is found; a net without wire and an unparsed request line fail
set -u
cd "$(dirname "$0")/../../.."
python=${PYTHON_EXE:-python3}
case_dir=tests/cases/route_midpoint
work=build/route_midpoint/tests
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0
check() {
  if [ "$2" = 1 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "FAILED: $1"
    cat "$work/$1.log"
  fi
}

# the macro fills the middle; the route from the north edge runs west, down and east to the south edge
printf '%s\n' 'macro 10000 10000 90000 90000' \
  'net around 50000 95000 north/A 20000 97000 south/A 50000 5000' \
  'net bad\[1\] 50000 98000 far/A 95000 2000' > "$work/good.txt"
$python flow/scripts/route_midpoint.py $case_dir/detour.def "$work/good.txt" "$work/good.out" > "$work/good.log" 2>&1
code=$?
ok=0
[ $code = 0 ] && grep -qx 'around 5000 50000 90.0 180.0 south/A' "$work/good.out" \
  && grep -qxF 'bad\[1\] 95000 72500 70.5 141.0 far/A' "$work/good.out" && ok=1
check good $ok

printf '%s\n' 'net missing 0 0 x/A 10 10' > "$work/missing.txt"
$python flow/scripts/route_midpoint.py $case_dir/detour.def "$work/missing.txt" "$work/missing.out" > "$work/missing.log" 2>&1
code=$?
ok=0
[ $code = 1 ] && grep -q 'net missing has no wire' "$work/missing.log" && ok=1
check missing $ok

printf '%s\n' 'macro 1 2 3' > "$work/unparsed.txt"
$python flow/scripts/route_midpoint.py $case_dir/detour.def "$work/unparsed.txt" "$work/unparsed.out" > "$work/unparsed.log" 2>&1
code=$?
ok=0
[ $code = 1 ] && grep -q 'unparsed line' "$work/unparsed.log" && ok=1
check unparsed $ok

echo "route_midpoint: $passed passed, $failed failed"
[ $failed = 0 ]
