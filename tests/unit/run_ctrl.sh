#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/ctrl/unit}
rtl_dir=${UNIT_RTL:-$root/rtl}
slices=${*:-4 3 1}
status=0

for count in $slices; do
  dir="$build/tb_ctrl_$count"
  mkdir -p "$dir"
  # Large functions stay whole: when Verilator splits the bench's initial block, a fork
  # can lose its join counter.
  if ! verilator --binary --timing -j "${UNIT_JOBS:-4}" -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert --x-assign unique --x-initial unique \
       --output-split-cfuncs 0 \
       --top-module tb_ctrl -GSLICES="$count" -Mdir "$dir" \
       "$root/tests/unit/tb_ctrl.sv" "$rtl_dir/rre_pkg.sv" $(ls "$rtl_dir"/*.sv | grep -v rre_pkg.sv) \
       "$root"/models/*.sv > "$dir/build.log" 2>&1; then
    echo "FAIL tb_ctrl SLICES=$count: build, see $dir/build.log"
    status=1
    continue
  fi
  # Flops without reset and the macros start from random values.
  "$dir/Vtb_ctrl" +verilator+rand+reset+2 +verilator+seed+"${UNIT_SEED:-7}" > "$dir/run.log" 2>&1
  if grep -q "^PASS tb_ctrl" "$dir/run.log" && ! grep -q "ERROR" "$dir/run.log"; then
    grep -E "^(PASS|smoke|throughput|random|latency|registration|pool)" "$dir/run.log"
  else
    echo "FAIL tb_ctrl SLICES=$count, see $dir/run.log"
    grep -m 10 "ERROR" "$dir/run.log"
    status=1
  fi
done
exit $status
