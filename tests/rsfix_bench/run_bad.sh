#!/bin/bash
# The run-start steps must fail on release 1.2's RTL and on copies of the fixed RTL that leave out
# one gate of the fix each
set -uo pipefail
cd "$(dirname "$0")/../.."

src=build/rsfix/src
work=build/rsfix-bad
failed=0
rm -rf $work
mkdir -p $work

# Two copies at a time, each built at -O0 with two threads, so that four threads at most are busy.
# At -O2 a build takes several minutes of processor time and at -O0 about one, while the runs are
# short because each stops at its first failing check and runs only the run that holds it.
rtl_copy() {
    local name=$1 file=$2 edit=$3
    shift 3
    while [ $(jobs -rp | wc -l) -ge 2 ]; do
        wait -n
    done
    mkdir -p $work/$name/src
    cp -r $src/tb $src/model $work/$name/src/
    if [ "$file" = released ]; then
        cp -r build/ssb/src/rtl $work/$name/src/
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

# The fix without the gate on the engine's steps, with run_open cleared at the run start alone,
# without the gate on its bests, without the gate on window_ready, and without the history gate on
# the delayed window end, then release 1.2's RTL. The longest runs go first.
rtl_copy late_steps pm_engine.v 's/step <= term_valid & live;/step <= term_valid;/' candidates
rtl_copy stale_rows pm_engine.v 's/if \(!live\) begin\n(\s*run_open <= 1.b0;)/if (run_start) begin\n$1/' candidates
rtl_copy late_best pm_engine.v 's/best_valid <= side_complete & live;/best_valid <= side_complete;/' candidates
rtl_copy window_ready_taken history.v 's/window_ready <= ready_delay\[1\] & ~run_start;/window_ready <= ready_delay[1];/' \
    candidates
rtl_copy window_end_taken history.v '
$n = s/\{ready_delay\[0\], window_end & collecting\} & \{2\{~run_start\}\}/{ready_delay[0], window_end & collecting}/;
die "$n of 1 edits\n" unless $n == 1' candidates
rtl_copy released_rtl released '' candidates
wait

# Each must fail with the given lines in its test logs, either at a check or at the engine's assertion
assertion="step before the group's state pairs were loaded"
expect_fail() {
    local name=$1
    shift
    local logs=$(ls $work/$name/*.log 2>/dev/null | grep -v '/build.log$\|/run.log$')
    local missing=0
    [ -n "$logs" ] && grep -q 'BENCH FAIL\|Assertion failed' $logs || missing=1
    for evidence in "$@"; do
        grep -q -- "$evidence" $logs || { echo "$name: no line '$evidence'"; missing=1; }
    done
    if [ $missing -eq 0 ]; then
        echo "$name: failed as expected"
        grep -h -- "$(printf '%s\\|' "$@" | sed 's/\\|$//')" $logs | grep -m 6 'FAIL\|Error' | cut -c1-200
    else
        echo "$name: the checks did not fail as expected, see $work/$name"
        failed=1
    fi
}

expect_fail late_steps "$assertion"
expect_fail stale_rows "FAIL.*run after run start while candidate 4's first E5a rows are on their way RESULT"
expect_fail late_best "FAIL.*candidate 7's E5b best, in the final swap: judged by neither run"
# A window taken up after the run start is judged in the new run, and its RESULTs leave ahead of
# the restart's EVENT, where the old run's stream has none
expect_fail window_ready_taken 'FAIL.*run after ADC reset, restart 1 cycle after the first window ends RESULT packet'
expect_fail window_end_taken 'FAIL.*run after idle RESULT packet'
expect_fail released_rtl 'FAIL.*run after idle RESULT packet'
[ $failed -eq 0 ]
