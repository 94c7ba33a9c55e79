#!/bin/bash
# Release 1.3's bench on release 1.2's RTL: the run-start steps must fail there, and the miss must
# stand in signoff/pending
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/rsfix/bench-released
runs=(commands candidates metrics)
rm -rf $work/src
mkdir -p $work/src
cp -r build/rsfix/src/tb build/rsfix/src/model $work/src/
cp -r build/ssb/src/rtl $work/src/

# The RTL assertion is counted instead of ending the run, so that every failing check is printed
BENCH_DIR=$work BENCH_ARGS="+verilator+error+limit+100000 +fail_lines=1000" $work/src/tb/run.sh "${runs[@]}" \
    > $work/run.log 2>&1
cat $work/run.log
if grep -q 'build failed' $work/run.log; then
    exit 1
fi

failures=0
assertions=0
for run in "${runs[@]}"; do
    log=$work/$run.log
    count=$(grep -c '^FAIL' $log)
    fired=$(grep -c "step before the group's state pairs were loaded" $log)
    failures=$((failures + count))
    assertions=$((assertions + fired))
    echo "== $run: $count failing checks, $fired assertion lines"
    grep '^FAIL' $log | cut -c1-220
done

if [ $failures -eq 0 ] && [ $assertions -eq 0 ]; then
    echo "FAIL the run-start steps pass on release 1.2's RTL"
    exit 1
fi
summary="$failures failing checks and $assertions assertion lines on release 1.2's RTL"
if grep -q '^rsfix-released-rtl[[:space:]]' signoff/pending; then
    echo "OPEN rsfix-released-rtl: $summary (listed in signoff/pending)"
    exit 0
fi
echo "FAIL rsfix-released-rtl: $summary, and signoff/pending has no row rsfix-released-rtl"
exit 1
