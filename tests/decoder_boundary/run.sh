#!/bin/bash
# The decoder's boundary list on hand-written netlists: the expected list from a good one, and a
# failure where the decoder reads the state mixed with another signal or reads none
set -uo pipefail
cd "$(dirname "$0")"

lib=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
work=../../build/decoder-boundary-test
rm -rf $work
mkdir -p $work
failed=0

if python3 ../../scripts/decoder_boundary.py good.v --liberty $lib --output $work/good.txt > $work/good.log 2>&1 &&
    diff -u expected.txt $work/good.txt; then
  echo "good: the expected list"
else
  echo "good: not the expected list, see $work/good.log"
  failed=1
fi

expect_failure() {
  local name=$1 message=$2
  if python3 ../../scripts/decoder_boundary.py $name.v --liberty $lib --output $work/$name.txt > $work/$name.log 2>&1; then
    echo "$name: passed, but must fail"
    failed=1
  elif grep -q -- "$message" $work/$name.log; then
    echo "$name: failed as expected: $(tail -n 1 $work/$name.log)"
  else
    echo "$name: failed without '$message', see $work/$name.log"
    failed=1
  fi
}

expect_failure mixed "reads the run state together with"
expect_failure unread "the decoder reads no run state"
[ $failed -eq 0 ]
