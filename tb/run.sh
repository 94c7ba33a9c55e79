#!/bin/bash
# Build the testbench once and run every test, or the tests named on the command line
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BENCH_DIR:-build/bench}
period=9.30
tests=(workload core_reset adc_reset adc_race overflow commands backpressure held_reply held_select metrics fullscale
       max_epoch stale candidates)

# Tests that fail on the design as it stands. They run after the others and are shown, but do not
# fail the bench, and the sign-off runs only the list above.
listed=()
if [ $# -gt 0 ]; then
  tests=("$@")
  listed=()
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

for test in "${listed[@]}"; do
  $build/obj/Ve5acq_tb +verilator+quiet +test=$test +period_ns=$period > $build/$test.log 2>&1
  if grep -q 'BENCH FAIL' $build/$test.log || [ "$(grep -v '^- ' $build/$test.log | tail -n 1)" != "BENCH PASS" ]; then
    printf '%-14s FAIL, listed as failing on the design  (%s)\n' $test $build/$test.log
  else
    printf '%-14s pass, but listed as failing: take it off the list\n' $test
  fi
done
[ $failed -eq 0 ]
