#!/bin/bash
# The trace-end and close-reset steps must fail on release 1.3's RTL and on copies of the mended RTL
# that undo one mend each
set -uo pipefail
cd "$(dirname "$0")/../.."

src=build/mend/src
work=build/mend-tb-bad
failed=0
rm -rf $work
mkdir -p $work

# Two copies at a time, each built at -O0 with two threads, so that four threads at most are busy.
# Each run stops at its first failing check.
rtl_copy() {
    local name=$1 file=$2 edit=$3
    shift 3
    while [ $(jobs -rp | wc -l) -ge 2 ]; do
        wait -n
    done
    mkdir -p $work/$name/src
    cp -r $src/tb $src/model $work/$name/src/
    if [ "$file" = released ]; then
        cp -r build/rsfix/src/rtl $work/$name/src/
    else
        cp -r $src/rtl $work/$name/src/
        if ! perl -0pi -e "$edit" $work/$name/src/rtl/$file || cmp -s $src/rtl/$file $work/$name/src/rtl/$file; then
            echo "$name: the edit did not apply to $file"
            failed=1
            return
        fi
    fi
    BENCH_DIR=$work/$name BENCH_OPT=-O0 BENCH_JOBS=2 BENCH_ARGS=+fail_stop $work/$name/src/tb/run.sh "$@" \
        > $work/$name/run.log 2>&1 &
}

# Release 1.3's RTL, the mend with trace_hit open in collection again, and the mend with the FIFO's
# write side held by the synchronized core reset alone
rtl_copy released_rtl released '' core_reset stale
rtl_copy trace_open detector.v '
$n = s/ & ~collected( & debug\[1\])/$1/;
die "$n of 1 edits\n" unless $n == 1' core_reset stale
rtl_copy core_hold_only smp_fifo.v '
$n = s/(?<!wire )\bwrite_hold\b/core_hold/g;
die "$n of 2 edits\n" unless $n == 2' core_reset stale
wait

# A run that must fail has the given line in its log, and the other run must pass
trace_line='FAIL.*stale second run: TRACE of dump 103 past dump 102, the last collected'
reset_line='FAIL.*core reset of [0-9.]* ns [0-9.]* ns later: [1-9][0-9]* gaps'
expect() {
    local name=$1 test=$2 evidence=$3
    local log=$work/$name/$test.log
    if [ -z "$evidence" ]; then
        if grep -q "^BENCH PASS" $log 2>/dev/null && ! grep -q 'BENCH FAIL' $log; then
            echo "$name: $test passes as expected"
        else
            echo "$name: $test does not pass, see $log"
            failed=1
        fi
    elif grep -q 'BENCH FAIL' $log 2>/dev/null && grep -q -- "$evidence" $log; then
        echo "$name: $test failed as expected"
        grep -m 2 -- "$evidence" $log | cut -c1-220
    else
        echo "$name: $test did not fail as expected, see $log"
        failed=1
    fi
}

expect released_rtl stale "$trace_line"
expect released_rtl core_reset "$reset_line"
expect trace_open stale "$trace_line"
expect trace_open core_reset ''
expect core_hold_only stale ''
expect core_hold_only core_reset "$reset_line"
[ $failed -eq 0 ]
