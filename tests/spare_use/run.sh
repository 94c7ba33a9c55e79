#!/bin/bash
# The spare-use check must pass a good change and fail each of five faults, each on its own check,
# and in new cells pass a change that leaves the spares whole and fail one that uses or moves one
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/eco-tests/spare_use
rm -rf $work
python3 tests/spare_use/make_cases.py $work || exit 1
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
failed=0

for case in good "cells" "tie nets" "used spares" "ties" "reach"; do
    stem=${case// /_}
    python3 scripts/check_spare_use.py $work/${stem}_spare.def $work/${stem}_changed.def --lef $lef \
        > $work/$stem.log 2>&1
    status=$?
    fails=$(grep -c '^FAIL' $work/$stem.log)
    if [ "$case" = good ]; then
        if [ $status -eq 0 ] && grep -q '^all 5 checks passed' $work/$stem.log; then
            echo "good change passes"
        else
            echo "good change must pass, got exit $status:"
            cat $work/$stem.log
            failed=1
        fi
    elif [ $status -eq 1 ] && [ "$fails" -eq 1 ] && grep -q "^FAIL  $case " $work/$stem.log; then
        echo "rejected: $(grep '^FAIL' $work/$stem.log)"
    else
        echo "$case must fail alone, got exit $status:"
        cat $work/$stem.log
        failed=1
    fi
done

# A reach miss with its row in the pending file stands open; a row with nothing under it fails
printf 'ssb-spare-reach  reach miss of the test case\n' > $work/pending
if python3 scripts/check_spare_use.py $work/reach_spare.def $work/reach_changed.def --lef $lef \
        --pending $work/pending > $work/reach_open.log 2>&1 && grep -q '^OPEN  reach' $work/reach_open.log; then
    echo "open: $(grep '^OPEN' $work/reach_open.log)"
else
    echo "a listed reach miss must stand open:"
    cat $work/reach_open.log
    failed=1
fi
if ! python3 scripts/check_spare_use.py $work/good_spare.def $work/good_changed.def --lef $lef \
        --pending $work/pending > $work/row_left.log 2>&1 && grep -q '^FAIL  pending' $work/row_left.log; then
    echo "rejected: $(grep '^FAIL' $work/row_left.log)"
else
    echo "a pending row with nothing under it must fail:"
    cat $work/row_left.log
    failed=1
fi

# A change in new cells passes with every spare whole, and fails on a used or a moved spare
if python3 scripts/check_spare_use.py $work/new_cells_spare.def $work/new_cells_changed.def --lef $lef --none-used \
        > $work/new_cells.log 2>&1 && grep -q '^all 4 checks passed' $work/new_cells.log; then
    echo "new cells pass"
else
    echo "a change in new cells must pass:"
    cat $work/new_cells.log
    failed=1
fi
for case in "used spares:good" "cells:new_cells_moved"; do
    check=${case%%:*}
    stem=${case#*:}
    python3 scripts/check_spare_use.py $work/${stem}_spare.def $work/${stem}_changed.def --lef $lef --none-used \
        > $work/${stem}_none_used.log 2>&1
    status=$?
    if [ $status -eq 1 ] && [ "$(grep -c '^FAIL' $work/${stem}_none_used.log)" -eq 1 ] && \
            grep -q "^FAIL  $check " $work/${stem}_none_used.log; then
        echo "rejected in new cells: $(grep '^FAIL' $work/${stem}_none_used.log)"
    else
        echo "$stem must fail $check alone in new cells, got exit $status:"
        cat $work/${stem}_none_used.log
        failed=1
    fi
done

[ $failed -eq 0 ] && echo "spare-use check test passed"
exit $failed
