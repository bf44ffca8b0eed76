#!/bin/bash
# Usage: tools/scan_shift.sh NETLIST SCAN_CHAINS OUT_DIR
# Runs tests/scan/scan_shift_tb.sv in poppy on a placed or final netlist. Exit 0
# only when the bench ran to its end and printed its pass line.
set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: tools/scan_shift.sh NETLIST SCAN_CHAINS OUT_DIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath -e "$1" 2>/dev/null) || { echo "scan_shift: FAIL, netlist $1 is missing" >&2; exit 1; }
chains=$(realpath -e "$2" 2>/dev/null) || { echo "scan_shift: FAIL, chain report $2 is missing" >&2; exit 1; }
out=$3
seed=${SCAN_SEED:-1}
threads=${SCAN_THREADS:-4}
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
mkdir -p "$out/cells"
out=$(realpath "$out")

# CELL MODELS
# The kit has behavioural models of the RVT cells only. The LVT and SLVT cells
# share their function, so each file is copied with the suffix renamed.
models=$(ls "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v 2>/dev/null)
if [ -z "$models" ]; then
  echo "scan_shift: FAIL, no cell models in $stdcell" >&2
  exit 1
fi
rm -f "$out"/cells/*.v
for model in $models; do
  name=$(basename "$model" .v)
  cp "$model" "$out/cells/$name.v"
  for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$out/cells/${name}_$flavour.v"
  done
done

# CHAIN VIEW
if ! python3 "$root/scripts/scan_chain_include.py" "$netlist" "$chains" "$out/scan_chains.svh"; then
  echo "scan_shift: FAIL, no chain view of $netlist" >&2
  exit 1
fi

# SIMULATION
{
  for model in "$root"/models/fakeram*.sv "$out"/cells/*.v; do
    echo "-v $model"
  done
  echo "$netlist"
  echo "$root/tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

start=$(date +%s)
timeout 3600 poppy sim -f "$out/files.f" +incdir+"$out" --top scan_shift_tb --seed "$seed" \
  --timescale 1ns/1ps -nospecify --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
status=$?
echo "scan_shift: poppy exit $status after $(( $(date +%s) - start )) s, log in $out/sim.log"

sed -n '/^chain clock/,/^ *15 /p' "$out/sim.log"
if [ $status -eq 0 ] && grep -q "^scan_shift: PASS" "$out/sim.log" && ! grep -qE "^(ERROR|FATAL)" "$out/sim.log"; then
  grep "^scan_shift: PASS" "$out/sim.log"
  exit 0
fi
grep -iE "error|fatal" "$out/sim.log" | head -40 >&2
echo "scan_shift: FAIL on $netlist" >&2
exit 1
