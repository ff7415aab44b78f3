#!/usr/bin/env bash
# Simulator hook
#
# Usage: tools/simulate.sh TOP SEED LOG [sources, -f lists and +plusargs]
# Compiles and runs the testbench TOP in the event-driven simulator, with its
# output in LOG. The exit code is the simulator's.

set -euo pipefail

top=$1
seed=$2
log=$3
shift 3
echo "simulate: $top, seed $seed, log $log"
poppy sim --top "$top" --seed "$seed" "$@" > "$log" 2>&1
