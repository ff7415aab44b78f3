#!/usr/bin/env bash
# Jet path unit test
#
# Usage: tests/unit/jet_path/run.sh [simulator|verilator|both] [seed]
# Builds go to build/jet_path_unit/; the script exits non-zero on any failure.

set -euo pipefail

cd "$(dirname "$0")/../../.."
simulator=${1:-both}
seed=${2:-1}
out=build/jet_path_unit
here=tests/unit/jet_path
mkdir -p "$out"

status=0
passed=0
failed=0

# judge one run by the bench's verdict and the model check
judge() {
  local name=$1 case_dir=$2 sim_log=$3 result_log=$4 sim_status=$5
  if [[ $sim_status -ne 0 ]] || ! grep -qx "BENCH DONE" "$sim_log"; then
    echo "jet path unit: $name bench failed (exit $sim_status), see $sim_log"
    grep -m3 -i "error" "$sim_log" || true
    failed=$((failed + 1))
    status=1
    return
  fi
  if python3 $here/check.py --case "$case_dir" --log "$result_log" > "$case_dir/$name.check" 2>&1; then
    passed=$((passed + 1))
    echo "jet path unit: $name passed ($(grep 'worst latency' "$case_dir/$name.check" | sed 's/^check: //'))"
  else
    failed=$((failed + 1))
    status=1
    echo "jet path unit: $name FAILED, see $case_dir/$name.check"
    head -5 "$case_dir/$name.check"
  fi
}

for jets in 6 12; do
  if [[ $simulator == verilator || $simulator == both ]]; then
    echo "jet path unit: building for Verilator, $jets jets"
    rm -rf "$out/verilator_$jets"
    verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GN_JETS=$jets --top-module tb_jsu_jet_path --Mdir "$out/verilator_$jets" \
      -f $here/files.f > "$out/verilate_$jets.log" 2>&1 \
      || { echo "jet path unit: Verilator build failed, see $out/verilate_$jets.log"; exit 1; }
  fi

  for case in directed random_ready stall; do
    case_dir=$out/${case}_$jets
    python3 $here/gen_cases.py --out "$case_dir" --case $case --jets $jets --seed "$seed" | sed 's/^/jet path unit: /'

    if [[ $simulator == simulator || $simulator == both ]]; then
      tools/simulate.sh tb_jsu_jet_path "$seed" "$case_dir/simulator.log" -G N_JETS=$jets -f $here/files.f \
        +stimulus="$case_dir/stimulus.txt" +log="$case_dir/simulator_results.txt" \
        > /dev/null && sim_status=0 || sim_status=$?
      judge simulator "$case_dir" "$case_dir/simulator.log" "$case_dir/simulator_results.txt" $sim_status
    fi

    if [[ $simulator == verilator || $simulator == both ]]; then
      "$out/verilator_$jets/Vtb_jsu_jet_path" +verilator+seed+"$seed" \
        +stimulus="$case_dir/stimulus.txt" +log="$case_dir/verilator_results.txt" \
        > "$case_dir/verilator.log" 2>&1 && sim_status=0 || sim_status=$?
      judge verilator "$case_dir" "$case_dir/verilator.log" "$case_dir/verilator_results.txt" $sim_status
    fi
  done
done

echo "jet path unit: $passed passed, $failed failed"
exit $status
