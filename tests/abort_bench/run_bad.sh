#!/bin/bash
# The abort_start step must fail on release 1.4's RTL and on copies of the mended RTL that undo one
# change each
set -uo pipefail
cd "$(dirname "$0")/../.."

src=build/abort/src
work=build/abort-tb-bad
failed=0
rm -rf $work
mkdir -p $work

# Two copies at a time, each built at -O0 with two threads, so that four threads at most are busy.
# The runs go on past their first failing check, so that release 1.4 shows all its faults.
rtl_copy() {
    local name=$1 file=$2 edit=$3
    while [ $(jobs -rp | wc -l) -ge 2 ]; do
        wait -n
    done
    mkdir -p $work/$name/src
    cp -r $src/tb $src/model $work/$name/src/
    if [ "$file" = released ]; then
        cp -r build/mend/src/rtl $work/$name/src/
    else
        cp -r $src/rtl $work/$name/src/
        if [ -n "$edit" ] && { ! perl -0pi -e "$edit" $work/$name/src/rtl/$file ||
                               cmp -s $src/rtl/$file $work/$name/src/rtl/$file; }; then
            echo "$name: the edit did not apply to $file"
            failed=1
            return
        fi
    fi
    BENCH_DIR=$work/$name BENCH_OPT=-O0 BENCH_JOBS=2 BENCH_ARGS=+fail_lines=100 $work/$name/src/tb/run.sh abort_start \
        > $work/$name/run.log 2>&1 &
}

# Release 1.4's RTL, the mend, and the mend with START refused right behind ABORT again, with
# STATUS reading the old state right behind ABORT, and with STATUS reading the old words 6 and 7
# right behind START
rtl_copy released_rtl released ''
rtl_copy mended cmd_dec.v ''
rtl_copy busy_through_abort cmd_dec.v '
$n = s/\(run_active & ~abort_request\)/run_active/;
die "$n of 1 edits\n" unless $n == 1'
rtl_copy state_through_abort cmd_dec.v '
$n = s/run_state & \{2\{~abort_request\}\}/run_state/;
die "$n of 1 edits\n" unless $n == 1'
rtl_copy words_through_start cmd_dec.v '
$n = s/ & \{(16|32)\{~start_request\}\}//g;
die "$n of 2 edits\n" unless $n == 2'

# The mend with a window, and with a dwell, counted in the cycle in which the ABORT acts
rtl_copy window_through_abort seq_ctrl.v '
$n = s/(collecting & window_ready) & ~abort_run/$1/;
die "$n of 1 edits\n" unless $n == 1'
rtl_copy dwell_through_abort seq_ctrl.v '
$n = s/(run_active & select_done) & ~abort_run/$1/;
die "$n of 1 edits\n" unless $n == 1'
wait

# A copy that must fail has its own lines in the log and none of the others, and the mend passes
busy_line='FAIL.*ABORT and START back to back in search: no reply, seen a2000503'
state_line='FAIL.*ABORT and STATUS back to back in the last window: STATUS reads idle'
words_line='FAIL.*START and STATUS back to back: STATUS reads a search with words 6 and 7 cleared'
window_line='FAIL.*around the window hand-over, offset [0-9-]*: windows, candidates and word 6 as after the EVENT'
dwell_line='FAIL.*around the end of the dwell scan, offset [0-9-]*: windows, candidates and word 6 as after the EVENT'
expect() {
    local name=$1
    shift
    local log=$work/$name/abort_start.log
    local line given wanted
    local shown=""
    local good=1
    if [ $# -eq 0 ]; then
        if grep -q "^BENCH PASS" $log 2>/dev/null && ! grep -q 'BENCH FAIL' $log; then
            echo "$name: abort_start passes as expected"
            grep -m 1 '^test abort_start:' $log
        else
            echo "$name: abort_start does not pass, see $log"
            failed=1
        fi
        return
    fi
    if ! grep -q 'BENCH FAIL' $log 2>/dev/null; then
        echo "$name: abort_start did not fail, see $log"
        failed=1
        return
    fi
    for line in "$busy_line" "$state_line" "$words_line" "$window_line" "$dwell_line"; do
        wanted=0
        for given in "$@"; do
            [ "$given" = "$line" ] && wanted=1
        done
        if grep -q -- "$line" $log; then
            shown="$shown$(grep -m 1 -- "$line" $log | cut -c1-220)"$'\n'
            [ $wanted -eq 1 ] || { shown="$shown  (not expected from this copy)"$'\n'; good=0; }
        elif [ $wanted -eq 1 ]; then
            shown="$shown  no line matching '$line'"$'\n'
            good=0
        fi
    done
    if [ $good -eq 1 ]; then
        echo "$name: abort_start failed as expected"
    else
        echo "$name: abort_start did not fail as expected, see $log"
        failed=1
    fi
    printf '%s' "$shown"
}

expect released_rtl "$busy_line" "$state_line" "$words_line" "$window_line" "$dwell_line"
expect mended
expect busy_through_abort "$busy_line"
expect state_through_abort "$state_line"
expect words_through_start "$words_line"
expect window_through_abort "$window_line"
expect dwell_through_abort "$dwell_line"
[ $failed -eq 0 ]
