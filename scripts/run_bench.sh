#!/usr/bin/env bash
# Testbench build and runs
#
# Usage: scripts/run_bench.sh [TEST ...]   (default: every run of designs/jsu_top.json)
set -u
cd "$(dirname "$0")/.."

design=designs/jsu_top.json
build=build/bench
jobs=${JOBS:-2}
period_ns=1.0396
mkdir -p "$build/logs"

# sources in the order of the design description
read -r -a sources < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
models = [macro["model"] for macro in design.get("macros", []) if macro.get("model")]
print(" ".join(design["files"] + models + design["bench"]["files"]))
EOF
)
if [ $# -gt 0 ]; then
  tests=("$@")
else
  read -r -a tests < <(python3 - "$design" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
print(" ".join(entry.split("=", 1)[1].split()[0] for entry in design["bench"]["plusargs"]))
EOF
)
fi

# The sign-off's simulator brings the kit's cells. Here a behavioural clock gate stands in for
# the kit's model, whose timing wires stay undriven without a timing simulator.
cat > "$build/kit_cells.sv" <<'EOF'
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
sources=("$build/kit_cells.sv" "${sources[@]}")

# Build once, with the probes into the design that the sign-off's bench leaves out.
echo "building the testbench with Verilator in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -DJSU_TB_PROBES \
     --top-module jsu_tb -Mdir "$build/obj" -o jsu_tb -j "$jobs" "${sources[@]}" \
     > "$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# runs, from the repository root as the sign-off runs them
passed=0
failed=0
total_ms=0
for test in "${tests[@]}"; do
  log="$build/logs/$test.log"
  begin=$(date +%s%N)
  "$build/obj/jsu_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  ms=$(( ($(date +%s%N) - begin) / 1000000 ))
  total_ms=$(( total_ms + ms ))
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
    passed=$(( passed + 1 ))
  else
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  printf '%-14s %s %6d ms  %s\n' "$test" "$verdict" "$ms" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "runs together: $total_ms ms"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
