#!/bin/bash
# The boundary list on hand-written netlists: the expected list from a good one, and a failure
# where the unit reads the registers mixed with a signal that leaves the net open, reads none of
# them, reads a register through Q_N, or where a clock gate of no unit reads them
set -uo pipefail
cd "$(dirname "$0")"

lib=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
work=../../build/read-boundary-test
rm -rf $work
mkdir -p $work
failed=0

boundary() {
  python3 ../../scripts/read_boundary.py $1.v --liberty $lib --source 'u_seq_ctrl.state[0]' \
    --source 'u_seq_ctrl.state[1]' --unit u_cmd_dec --output $work/$1.txt > $work/$1.log 2>&1
}

if boundary good && diff -u expected.txt $work/good.txt; then
  echo "good: the expected list"
else
  echo "good: not the expected list, see $work/good.log"
  failed=1
fi

expect_failure() {
  local name=$1 message=$2
  if boundary $name; then
    echo "$name: passed, but must fail"
    failed=1
  elif grep -q -- "$message" $work/$name.log; then
    echo "$name: failed as expected: $(tail -n 1 $work/$name.log)"
  else
    echo "$name: failed without '$message', see $work/$name.log"
    failed=1
  fi
}

expect_failure mixed "is not constant with them at 0"
expect_failure unread "u_cmd_dec reads none of the registers"
expect_failure inverted "is read through \['Q', 'Q_N'\], not Q alone"
expect_failure nounit "clkgate_7 reads the registers and belongs to no unit"
[ $failed -eq 0 ]
