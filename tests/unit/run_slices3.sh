#!/bin/sh
# Builds and runs the SLICES = 3 unit bench; the last line is BENCH PASS or BENCH FAIL.
set -e
cd "$(dirname "$0")/../.."
out=${UNIT_BUILD:-build}/tb/unit
mkdir -p "$out"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=$(ls models/*.sv)
verilator --binary --timing -j "${UNIT_JOBS:-4}" -Wno-fatal --top-module rre_slices3_tb -Mdir "$out/obj" -o rre_slices3_tb \
  $rtl $models tb/rre_ref.sv tests/unit/rre_slices3_tb.sv > "$out/build.log" 2>&1 || {
  grep -E "^%Error" "$out/build.log" | head
  echo "BENCH FAIL build"
  exit 1
}
"$out/obj/rre_slices3_tb" | tee "$out/run.log" | grep -v "^- "
tail -n 5 "$out/run.log" | grep -q "^BENCH PASS" 
