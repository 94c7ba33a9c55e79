#!/bin/bash
# Build the testbench once and run every test, or the tests named on the command line
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/bench}
period=9.30

# The sign-off's runs, in the order of design.json
tests=(workload core_reset adc_reset overflow commands backpressure held_reply metrics fullscale max_epoch stale
       candidates)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# The generated C++ is compiled at -O2 rather than the default -Os, which runs the list about a
# tenth faster
mkdir -p $build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O2" \
    --top-module e5acq_tb -f tb/e5acq_tb.f -Mdir $build/obj > $build/build.log 2>&1; then
  grep -m 20 '%Error' $build/build.log
  echo "build failed, see $build/build.log"
  exit 1
fi

failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  $build/obj/Ve5acq_tb +verilator+quiet +test=$test +period_ns=$period > $build/$test.log 2>&1
  code=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' $build/$test.log | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $build/$test.log; then
    printf '%-14s pass %6.1f s\n' $test $seconds
  else
    printf '%-14s FAIL %6.1f s  (%s)\n' $test $seconds $build/$test.log
    failed=$((failed + 1))
  fi
done
printf 'total %.1f s, %d failed\n' $(echo "$(date +%s.%N) - $total_start" | bc) $failed
[ $failed -eq 0 ]
