#!/usr/bin/env bash
# Sector unit test
#
# Usage: tests/unit/sector/run.sh [event|verilator|both] [seed]
# Runs the bench in the event-driven simulator (through tools/simulate.sh) and
# in Verilator, with builds under build/sector_unit/. Exits non-zero on any
# failure.

set -euo pipefail

cd "$(dirname "$0")/../../.."
simulator=${1:-both}
seed=${2:-1}
out=build/sector_unit
files=tests/unit/sector/files.f
cell_models=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

echo "sector unit: vectors from the model, seed $seed"
python3 tests/unit/sector/gen_vectors.py --out "$out/vectors" --seed "$seed"

status=0

# judge a run by its closing lines
judge() {
  local name=$1 log=$2
  grep -E "passed, .* failed|FIGURE" "$log" || true
  if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo "sector unit: $name passed"
  else
    echo "sector unit: $name FAILED, see $log"
    status=1
  fi
}

if [[ $simulator == event || $simulator == both ]]; then
  echo "sector unit: event-driven simulation"
  tools/simulate.sh tb_jsu_sector "$seed" "$out/event.log" -f "$files" "$cell_models" \
    +vectors="$out/vectors" || true
  judge event "$out/event.log"
fi

if [[ $simulator == verilator || $simulator == both ]]; then
  echo "sector unit: Verilator build"
  rm -rf "$out/verilator"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_jsu_sector --Mdir "$out/verilator" \
    -f "$files" "$cell_models" > "$out/verilate.log" 2>&1 \
    || { echo "sector unit: Verilator build failed, see $out/verilate.log"; exit 1; }
  echo "sector unit: Verilator run"
  "$out/verilator/Vtb_jsu_sector" +verilator+seed+"$seed" +vectors="$out/vectors" \
    > "$out/verilator.log" 2>&1 || true
  judge verilator "$out/verilator.log"
fi

exit $status
