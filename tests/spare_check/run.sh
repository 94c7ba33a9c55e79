#!/bin/bash
# The spare check must pass a good pair of DEFs and fail each of nine faults, each on its own check
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/eco-tests/spare_check
rm -rf $work
python3 tests/spare_check/make_cases.py $work || exit 1
failed=0

expect() {
    local case=$1 summary=$2 check=$3
    local stem=${case// /_}
    python3 scripts/check_spares.py $work/${stem}_released.def $work/${stem}_spare.def \
        --summary $work/$summary > $work/$stem.$summary.log 2>&1
    local status=$?
    local fails
    fails=$(grep -c '^FAIL' $work/$stem.$summary.log)
    if [ -z "$check" ]; then
        if [ $status -eq 0 ] && grep -q "^all 9 checks passed" $work/$stem.$summary.log; then
            echo "good pair passes"
        else
            echo "good pair must pass, got exit $status:"
            cat $work/$stem.$summary.log
            failed=1
        fi
    elif [ $status -eq 1 ] && [ "$fails" -eq 1 ] && grep -q "^FAIL  $check " $work/$stem.$summary.log; then
        echo "rejected: $(grep '^FAIL' $work/$stem.$summary.log)"
    else
        echo "$case with $summary must fail '$check' alone, got exit $status:"
        cat $work/$stem.$summary.log
        failed=1
    fi
}

expect good summary.txt ""
for check in "released cells" "new cells" "groups" "ties" "places" "tie padding" "control reach"; do
    expect "$check" summary.txt "$check"
done
expect good summary_routing.txt routing
expect good summary_timing.txt timing

[ $failed -eq 0 ] && echo "spare check test passed"
exit $failed
