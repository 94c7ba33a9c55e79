#!/bin/bash
# The hand-off check must reject a copy of the views with a moved pin, a longer budget, the helper
# sourced, a slower model and a missing netlist, on these items and no others
set -uo pipefail
cd "$(dirname "$0")/../.."

views=$1
records=$2
shift 2
work=build/handoff-bad
rm -rf $work
mkdir -p $work
python3 tests/handoff_check/corrupt.py "$views" $work/views || exit 1

python3 scripts/check_handoff.py --views $work/views --records "$records" --work $work/check "$@" > $work/check.log 2>&1
status=$?
cat $work/check.log

failed=$(awk '$1 == "FAIL" { print $2 }' $work/check.log | sort | tr '\n' ' ')
expected="budgets:func:slow files lef:pins model:fast sdc:e5acq_shift_typ.sdc "
if [ $status -ne 1 ] || [ "$failed" != "$expected" ]; then
    echo "expected exit 1 with failures: $expected"
    echo "got exit $status with failures: $failed"
    exit 1
fi
echo "faulty hand-off views rejected as expected"
