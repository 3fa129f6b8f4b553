#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_slice}
source_dir=${RTL_DIR:-$root/rtl}
mkdir -p "$build"

rtl=""
for name in voq_sync voq_reset_sync voq_clock_gate queue_state_ram slice_fifo slice_update slice_bank slice_scan slice_registers voq_slice; do
  rtl="$rtl $source_dir/$name.sv"
done
models="$root/sim/models/ICGx1_ASAP7_75t_R.sv $root/sim/models/fakeregfile_128x64.sv"

verilator --lint-only -Wall "$root/tests/unit/slice/lint.vlt" "$source_dir/voq_pkg.sv" $rtl $models --top-module voq_slice

# the package's own depth, then 5 and 8 from a copy of the package, because a pop can meet the return of the
# initial credits only at depths above 4
status=0
for depth in package 5 8; do
  if [ "$depth" = package ]; then
    package="$source_dir/voq_pkg.sv"
    objects="$build/obj"
    log="$build/slice_tb.log"
  else
    mkdir -p "$build/depth$depth"
    package="$build/depth$depth/voq_pkg.sv"
    sed "s/ENQ_FIFO_DEPTH = [0-9]*;/ENQ_FIFO_DEPTH = $depth;/" "$source_dir/voq_pkg.sv" > "$package"
    grep -q "ENQ_FIFO_DEPTH = $depth;" "$package"
    objects="$build/obj_depth$depth"
    log="$build/slice_tb_depth$depth.log"
    echo "ENQ_FIFO_DEPTH $depth"
  fi

  verilator --binary --timing --assert -j 1 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$objects" --top-module slice_tb \
    "$package" $rtl $models "$root/tests/unit/slice/slice_tb.sv" -o slice_tb
  "$objects/slice_tb" | tee "$log"
  if ! grep -q '^PASS' "$log" || grep -q '^TEST .* FAIL' "$log"; then
    status=1
  fi
done
exit $status
