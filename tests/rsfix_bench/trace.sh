#!/bin/bash
# Full sweeps of the run-start steps on release 1.2's RTL and on the fixed RTL. The engine's step
# assertion is counted instead of ending the run, and each point gets its own count.
set -uo pipefail
cd "$(dirname "$0")/../.."

root=build/rsfix-trace
runs=(commands candidates metrics)
rm -rf $root
for name in released fixed; do
    mkdir -p $root/$name/src
    cp -r build/rsfix/src/tb build/rsfix/src/model $root/$name/src/
done
cp -r build/ssb/src/rtl $root/released/src/
cp -r build/rsfix/src/rtl $root/fixed/src/

# One build and one simulation at a time for each RTL, so two builds of four threads at most
for name in released fixed; do
    BENCH_DIR=$root/$name BENCH_ARGS="+sweep=full +verilator+error+limit+1000000 +fail_lines=1000000" \
        $root/$name/src/tb/run.sh "${runs[@]}" > $root/$name/run.log 2>&1 &
done
wait

status=0
for name in released fixed; do
    echo "== $name"
    cat $root/$name/run.log
    for run in "${runs[@]}"; do
        python3 tests/rsfix_bench/trace_summary.py $root/$name/$run.log > $root/$name/$run.points || status=1
    done
done
for run in "${runs[@]}"; do
    echo "== $run: points with an assertion or a failing check on release 1.2's RTL"
    grep -v '  0  *0$' $root/released/$run.points
done
echo "== on the fixed RTL"
cat $root/fixed/*.points | awk '$0 !~ /  0  *0$/ && !/^point/' | grep . && status=1
grep -q 'build failed' $root/*/run.log && status=1
grep -q ' 0 failed$' $root/fixed/run.log || status=1
grep -h 'total' $root/*/run.log
exit $status
