#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/dp/unit}
rtl_dir=${UNIT_RTL:-$root/rtl}
rtl="$rtl_dir/rre_sram.sv $rtl_dir/rre_sync.sv $rtl_dir/rre_reset_sync.sv $rtl_dir/rre_rotate.sv
     $rtl_dir/rre_payload.sv $rtl_dir/rre_ring_node.sv $rtl_dir/rre_csr.sv"
model_dir=${UNIT_MODELS:-$root/models}
models="$model_dir/fakeram7_64x28.sv $model_dir/fakeram7_64x256.sv $model_dir/fakeram7_256x256.sv
        $model_dir/fakeram_256x128.sv $model_dir/kit_cells.sv"
benches=${*:-tb_wrappers tb_rotate tb_datapath tb_csr}
status=0

for bench in $benches; do
  mkdir -p "$build/$bench"
  if ! verilator --binary --timing -j "${UNIT_JOBS:-4}" -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
       --x-assign unique --x-initial unique \
       -I"$root/tests/unit" --top-module "$bench" -Mdir "$build/$bench" \
       "$root/tests/unit/$bench.sv" $rtl $models > "$build/$bench/build.log" 2>&1; then
    echo "FAIL $bench: build, see $build/$bench/build.log"
    status=1
    continue
  fi
  # Registers and memories start from random values
  timeout 1200 "$build/$bench/V$bench" +verilator+rand+reset+2 +verilator+seed+"${UNIT_SEED:-1}" \
    > "$build/$bench/run.log" 2>&1
  if grep -q "^PASS $bench" "$build/$bench/run.log" && ! grep -q "ERROR" "$build/$bench/run.log"; then
    grep "^PASS" "$build/$bench/run.log"
  else
    echo "FAIL $bench, see $build/$bench/run.log"
    grep -m 5 "ERROR" "$build/$bench/run.log"
    status=1
  fi
done
exit $status
