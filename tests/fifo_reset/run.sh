#!/bin/bash
# Random reset test of the sample FIFO on releases 1.4 and 1.3
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/fifo-reset
seeds="1 2 3 4 5 6 7 8"
trials=1000
failed=0
mkdir -p $work

# The bench on one source tree, with the synchronizer files given
build() {
    local name=$1 src=$2
    shift 2
    mkdir -p $work/$name
    rm -f $work/$name/Vfifo_reset_tb $work/$name/*.log
    verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-ZERODLY --top-module fifo_reset_tb -Mdir $work/$name \
        tests/fifo_reset/fifo_reset_tb.sv $src/rtl/smp_capture.v $src/rtl/smp_fifo.v $src/rtl/clk_gate.v \
        $src/tb/cells/sky130_fd_sc_hd__sdlclkp.v "$@" > $work/$name/build.log 2>&1
}

# Every seed in turn on one bench, logged under a label. Sets runs (runs that finished with a
# summary), failing (runs with errors) and errors (their total).
run_seeds() {
    local name=$1 label=$2
    shift 2
    runs=0
    failing=0
    errors=0
    [ -x $work/$name/Vfifo_reset_tb ] || return
    for seed in $seeds; do
        local log=$work/$name/${label}_$seed.log
        timeout 120 $work/$name/Vfifo_reset_tb +seed=$seed +trials=$trials "$@" > $log 2>&1 || continue
        local count=$(sed -n 's/^seed [0-9]*: .* \([0-9]*\) errors,.*/\1/p' $log)
        [ -n "$count" ] || continue
        runs=$((runs + 1))
        errors=$((errors + count))
        [ $count -eq 0 ] || failing=$((failing + 1))
    done
}

seed_count=$(echo $seeds | wc -w)
mend_sync="build/mend/src/rtl/sync_2ff.v build/mend/src/rtl/reset_sync.v"
rsfix_sync="build/rsfix/src/rtl/sync_2ff.v build/rsfix/src/rtl/reset_sync.v"

# Release 1.4, with the RTL synchronizers and with the metastable models
start=$SECONDS
build mend build/mend/src $mend_sync
run_seeds mend seed
plain_runs=$runs
plain_errors=$errors
build mend_meta build/mend/src tests/fifo_reset/sync_models.v
run_seeds mend_meta seed
if [ $plain_runs -eq $seed_count ] && [ $runs -eq $seed_count ] && [ $plain_errors -eq 0 ] && [ $errors -eq 0 ]; then
    echo "release 1.4: 0 errors in $seed_count seeds of $trials trials with the RTL synchronizers and with the" \
        "metastable models ($((SECONDS - start)) s)"
else
    echo "release 1.4: FAIL, $plain_runs and $runs of $seed_count runs finished, with $plain_errors and $errors" \
        "errors, see $work/mend and $work/mend_meta"
    failed=1
fi

# Release 1.3, where a short second core reset soon after another reset's release lets old
# samples through
start=$SECONDS
build rsfix build/rsfix/src $rsfix_sync
run_seeds rsfix seed
expected='FAIL word [0-9]* sampled at [0-9]* before the core reset'
seen=$(grep -l "$expected" $work/rsfix/seed_*.log 2>/dev/null | wc -l)
if [ $runs -eq $seed_count ] && [ $failing -eq $seed_count ] && [ $seen -eq $seed_count ]; then
    first=$(grep -h -m 1 "$expected" $work/rsfix/seed_1.log | cut -d' ' -f3-)
    echo "release 1.3: errors in $failing of $seed_count seeds as expected, for example $first" \
        "($((SECONDS - start)) s)"
else
    echo "release 1.3: FAIL, $runs of $seed_count runs finished, $failing with errors, $seen with old samples" \
        "after a core reset, see $work/rsfix"
    failed=1
fi

# Release 1.3 with every core reset at least 100 ns long, the host's workaround before release 1.4
start=$SECONDS
run_seeds rsfix long_core +min_core=100000
if [ $runs -eq $seed_count ] && [ $errors -eq 0 ]; then
    echo "release 1.3 with core resets of 100 ns or more: 0 errors in $seed_count seeds of $trials trials" \
        "($((SECONDS - start)) s)"
else
    echo "release 1.3 with core resets of 100 ns or more: FAIL, $runs of $seed_count runs finished, with" \
        "$errors errors, see $work/rsfix"
    failed=1
fi

[ $failed -eq 0 ]
