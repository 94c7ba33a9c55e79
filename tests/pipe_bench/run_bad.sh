#!/bin/bash
# The start_at_close step must fail on release 1.5's RTL, at run starts by ABORT and START and by
# an ADC reset, and on the mend with stages 3 and 4 of the pipeline left uncleared, and pass on the
# mend
set -uo pipefail
cd "$(dirname "$0")/../.."

src=build/pipe/src
work=build/pipe-tb-bad
failed=0
rm -rf $work
mkdir -p $work

# Two copies at a time, each built at -O0 with two threads. The runs go on past their first
# failing check, so that every failing point shows.
for name in released_rtl partial_clear mended; do
    while [ $(jobs -rp | wc -l) -ge 2 ]; do
        wait -n
    done
    mkdir -p $work/$name/src
    cp -r $src/tb $src/model $work/$name/src/
    if [ $name = released_rtl ]; then
        cp -r build/abort/src/rtl $work/$name/src/
    else
        cp -r $src/rtl $work/$name/src/
    fi
    if [ $name = partial_clear ] && ! perl -0pi -e '
            $n = s/\{5\{~run_start\}\}/{2'"'"'b11, {3{~run_start}}}/;
            die "$n of 1 edits\n" unless $n == 1' $work/$name/src/rtl/detector.v; then
        echo "partial_clear: the edit did not apply to detector.v"
        failed=1
        continue
    fi
    BENCH_DIR=$work/$name BENCH_OPT=-O0 BENCH_JOBS=2 BENCH_ARGS=+fail_lines=200 $work/$name/src/tb/run.sh start_at_close \
        > $work/$name/run.log 2>&1 &
done
wait

# Release 1.5 must miss each of the three checks, by both kinds of run start
log=$work/released_rtl/start_at_close.log
if grep -q 'BENCH FAIL' $log 2>/dev/null; then
    for kind in 'ABORT and START' 'ADC reset'; do
        for line in 'the new run searches with no candidates' "no DWELL packet before the new run's dwell 0 closes" \
                    'new run DWELL packet 0 at cycle [0-9]*: expected'; do
            if grep -q -- "^FAIL cycle [0-9]*: $kind.*$line" $log; then
                grep -m 1 -- "^FAIL cycle [0-9]*: $kind.*$line" $log | cut -c1-220
            else
                echo "released_rtl: no failing line for $kind matching '$line'"
                failed=1
            fi
        done
    done
    echo "released_rtl: failing points: $(grep -c '^FAIL.*the new run searches with no candidates' $log)"
else
    echo "released_rtl: start_at_close did not fail, see $log"
    failed=1
fi

# Two stages left uncleared must still fail the step
log=$work/partial_clear/start_at_close.log
if grep -q 'BENCH FAIL' $log 2>/dev/null && grep -q '^FAIL.*the new run searches with no candidates' $log; then
    echo "partial_clear: failing points: $(grep -c '^FAIL.*the new run searches with no candidates' $log)"
else
    echo "partial_clear: start_at_close did not fail, see $log"
    failed=1
fi

log=$work/mended/start_at_close.log
if grep -q '^BENCH PASS' $log 2>/dev/null && ! grep -q 'BENCH FAIL' $log; then
    echo "mended: start_at_close passes as expected"
    grep -m 1 '^test start_at_close:' $log
else
    echo "mended: start_at_close does not pass, see $log"
    failed=1
fi
[ $failed -eq 0 ]
