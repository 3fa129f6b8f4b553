#!/bin/bash
# usage: eco/b1_designs.sh FOLDER
# B1's design descriptions for sign-off: A0's, with the RTL and bench read from B1's patched copies (B1_RTL and
# B1_TB, by default build/b1/rtl and build/b1/tb)
set -euo pipefail

folder=$1
mkdir -p "$folder"
for level in voq_slice voq_classifier voq_writer; do
  python3 - "$level" "$folder" "${B1_RTL:-build/b1/rtl}" "${B1_TB:-build/b1/tb}" <<'PY'
import json
import sys

level, folder, rtl, tb = sys.argv[1:]
design = json.load(open(f"designs/{level}.json"))

# sign-off takes twelve runs at most, as A0 has, so each B1 test runs after the A0 test of the same logic
# (+then) in that test's run
B1_TESTS = {"credits": "b1_class", "queue": "b1_hold", "bitmap": "b1_hold_groups", "map": "b1_flag"}


def b1(path):
    for a0, copy in (("rtl/", rtl), ("tb/", tb)):
        if path.startswith(a0):
            return copy.rstrip("/") + "/" + path[len(a0):]
    return path


design["files"] = [b1(path) for path in design["files"]]
design["bench"]["files"] = [b1(path) for path in design["bench"]["files"]]
plusargs = design["bench"]["plusargs"]
for a0, test in B1_TESTS.items():
    if f"+test={a0}" not in plusargs:
        sys.exit(f"b1_designs: A0's bench has no run +test={a0} to carry {test}")
    plusargs[plusargs.index(f"+test={a0}")] += f" +then={test}"
with open(f"{folder}/{level}.json", "w") as out:
    json.dump(design, out, indent=2)
    out.write("\n")
PY
done
