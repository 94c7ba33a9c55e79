#!/bin/bash
# Four-state run of one test in Poppy: tools/run_poppy.sh TEST [SEED]
set -uo pipefail
cd "$(dirname "$0")/.."

test=${1:-workload}
seed=${2:-1}
mkdir -p build/bench
poppy sim -f tb/e5acq_tb.f --top e5acq_tb --seed $seed --threads 4 \
  +test=$test +seed=$seed +period_ns=9.30 2>&1 | tee build/bench/poppy_$test.log
