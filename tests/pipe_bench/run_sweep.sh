#!/bin/bash
# The start_at_close step's full sweep (+sweep=full: run starts at offsets -6 to 8 from the closing
# dump's arrival, by ABORT and START 1 to 3 cycles apart and by an ADC reset, 60 points) at both
# ends of the lane range, 15 and 22 lanes (H = 75 and 110), on release 1.5's RTL, where it must
# fail, and on the mend, where it must pass. Each copy sets N_LANES in its e5acq.v and runs on a
# restart case that the model writes for its H.
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD

src=build/pipe/src
work=build/pipe-sweep
failed=0
rm -rf $work
mkdir -p $work

# Two copies at a time, each built at -O0 with two threads
for lanes in 15 22; do
    for rtl in released_rtl mended; do
        name=${rtl}_$lanes
        while [ $(jobs -rp | wc -l) -ge 2 ]; do
            wait -n
        done
        mkdir -p $work/$name/src $work/$name/tests/cases
        cp -r $src/tb $src/model $work/$name/src/
        if [ $rtl = released_rtl ]; then
            cp -r build/abort/src/rtl $work/$name/src/
        else
            cp -r $src/rtl $work/$name/src/
        fi
        if ! perl -0pi -e '$n = s/parameter N_LANES = 15\b/parameter N_LANES = '$lanes'/;
                die "$n of 1 edits\n" unless $n == 1' $work/$name/src/rtl/e5acq.v; then
            echo "$name: the N_LANES edit did not apply to e5acq.v"
            failed=1
            continue
        fi
        if ! python3 $src/model/gen_cases.py --hypotheses $((5 * lanes)) --output $work/$name/tests/cases restart \
                > $work/$name/cases.log 2>&1; then
            echo "$name: the model did not write the restart case, see $work/$name/cases.log"
            failed=1
            continue
        fi
        (cd $work/$name && BENCH_DIR=$root/$work/$name/bench BENCH_OPT=-O0 BENCH_JOBS=2 \
             BENCH_ARGS="+sweep=full +fail_lines=400" src/tb/run.sh start_at_close > run.log 2>&1) &
    done
done
wait

# At 15 lanes the model's case must be the committed one that the sign-off runs read
if ! diff -r -q $work/mended_15/tests/cases/restart tests/cases/restart; then
    echo "mended_15: the model's restart case at H = 75 differs from tests/cases/restart"
    failed=1
fi

for lanes in 15 22; do
    log=$work/released_rtl_$lanes/bench/start_at_close.log
    if grep -q 'BENCH FAIL' $log 2>/dev/null && grep -q '^FAIL.*the new run searches with no candidates' $log; then
        echo "released_rtl_$lanes: failing points: $(grep -c '^FAIL.*the new run searches with no candidates' $log) of 60"
        grep -- '^FAIL.*the new run searches with no candidates' $log | sed 's/^FAIL cycle [0-9]*: /  /; s/: the new run.*//'
    else
        echo "released_rtl_$lanes: start_at_close did not fail, see $log"
        failed=1
    fi
    log=$work/mended_$lanes/bench/start_at_close.log
    if grep -q '^BENCH PASS' $log 2>/dev/null && ! grep -q 'BENCH FAIL' $log; then
        echo "mended_$lanes: start_at_close passes as expected"
        grep -m 1 '^test start_at_close:' $log
    else
        echo "mended_$lanes: start_at_close does not pass, see $log"
        failed=1
    fi
done
[ $failed -eq 0 ]
