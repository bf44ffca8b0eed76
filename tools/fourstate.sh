#!/bin/sh
# Four-state run of the top-level bench in poppy: no control output of the
# engine may be unknown after reset. Usage: tools/fourstate.sh [TEST [SEED [PLUSARGS...]]]
# Passes only when poppy exits 0 and the last line of the run is BENCH PASS.
# FOURSTATE_OUT names the output folder (default build/fourstate), FOURSTATE_DESIGN
# the design file (default design.json), whose bench defines are passed on.
set -u
cd "$(dirname "$0")/.." || exit 1
test=${1:-fourstate}
seed=${2:-1}
[ $# -gt 0 ] && shift
[ $# -gt 0 ] && shift
out=${FOURSTATE_OUT:-build/fourstate}
design=${FOURSTATE_DESIGN:-design.json}
mkdir -p "$out"

if ! command -v poppy > /dev/null; then
  echo "FOURSTATE FAIL: poppy not found"
  exit 1
fi

# design.json gives the RTL and the bench in compile order; the simulator takes the
# instantiated kit cells from the project's models
python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
defines = ["+define+%s=%s" % item for item in d["bench"].get("defines", {}).items()]
print("\n".join(defines + d["files"] + ["models/kit_cells.sv"] + d["bench"]["files"]))' "$design" > "$out/files.f" || {
  echo "FOURSTATE FAIL: $design unreadable"
  exit 1
}

log="$out/$test.seed$seed.log"
poppy sim -f "$out/files.f" --top rre_tb --timescale 1ns/1ps --threads 4 --seed "$seed" \
  +test="$test" +seed="$seed" +period_ns=0.714 "$@" > "$log" 2>&1
status=$?
grep -E "^(BENCH|FIGURE)|Error|error:" "$log" | head -20
last=$(grep -v "^$" "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "FOURSTATE FAIL: $test seed $seed (poppy exit $status), see $log"
  exit 1
fi
echo "FOURSTATE PASS: $test seed $seed"
