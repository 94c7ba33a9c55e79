#!/bin/bash
# The digest check must pass the released files and a rebuild that differs only in its GDS dates,
# and fail on each changed, missing or unreadable file and on each malformed digest file
set -uo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
work=$repo/build/release-digest-test
digest="python3 $repo/scripts/release_digest.py"

python3 $repo/tests/release_digest/make_cases.py $work || exit 1
cases=0
failed=0

report() {
    local label=$1 ok=$2 log=$3
    cases=$((cases + 1))
    if [ "$ok" = yes ]; then
        echo "as expected: $label: $(tail -n 1 $log)"
    else
        echo "NOT as expected: $label:"
        cat $log
        failed=$((failed + 1))
    fi
}

# check CASE DIGEST STATUS LAST-LINE
check() {
    local case=$1 file=$2 status=$3 pattern=$4
    local log=$work/check_${case}_$(basename $file .txt).log
    $digest check $file --root $work/$case > $log 2>&1
    local got=$?
    local ok=no
    [ $got -eq $status ] && tail -n 1 $log | grep -q -- "$pattern" && ok=yes
    report "check $case against $(basename $file) (exit $got)" $ok $log
}

# write CASE NAME STATUS PATTERN [OPTIONS]
write() {
    local case=$1 name=$2 status=$3 pattern=$4
    shift 4
    local log=$work/write_$name.log
    (cd $work/$case && $digest write --report report.json --config config.toml --run "test run" \
        --output $work/$name.txt "$@") > $log 2>&1
    local got=$?
    local ok=no
    [ $got -eq $status ] && grep -q -- "$pattern" $log && ok=yes
    report "write $name from $case (exit $got)" $ok $log
}

# Writer
write good digest 0 "wrote .*digest.txt for e5acq-test"
write not_release refused 1 "is not a release run"
write verdict_fail refused 1 "verdict FAIL, not PASS"
write restamped refused 1 "is not the released stream"
write restamped restamped 0 "wrote" --stamp-window 2026-12-24T07:58:00 2026-12-24T07:58:30
write restamped refused 1 "no stamp from" --stamp-window 2026-12-24T07:59:00 2026-12-24T07:59:30
write gds_changed refused 1 "more than its dates" --stamp-window 2026-12-24T07:58:00 2026-12-24T07:58:30
label="restamped digest's GDS line equals the released one"
grep '^gds ' $work/digest.txt > $work/gds_good.log
if grep -q '^gds-released .* stamp 2026-12-24T07:58:12' $work/restamped.txt && grep '^gds ' $work/restamped.txt | cmp -s - $work/gds_good.log; then
    report "$label" yes $work/gds_good.log
else
    report "$label" no $work/restamped.txt
fi

# Checker on rebuilds
check good $work/digest.txt 0 "^DIGEST MATCH e5acq-test"
check restamped $work/digest.txt 0 "^DIGEST MATCH e5acq-test"
check def_changed $work/digest.txt 1 "^DIGEST FAIL e5acq-test: DEF differs$"
check netlist_changed $work/digest.txt 1 "^DIGEST FAIL e5acq-test: netlist differs$"
check gds_changed $work/digest.txt 1 "^DIGEST FAIL e5acq-test: GDS differs$"
check gds_truncated $work/digest.txt 1 "^DIGEST FAIL e5acq-test: GDS unreadable$"
check netlist_missing $work/digest.txt 1 "^DIGEST FAIL e5acq-test: netlist missing$"

# Checker on malformed digest files
sed 's/^def \(.*\) sha256 /def \1 sha265 /' $work/digest.txt > $work/bad_keyword.txt
sed 's/^\(synth .* sha256 [0-9a-f]*\)[0-9a-f]$/\1/' $work/digest.txt > $work/short_hash.txt
grep -v '^synth ' $work/digest.txt > $work/no_netlist.txt
sed 's/^gds \(.*\)/gds \1\ngds \1/' $work/digest.txt > $work/two_gds.txt
{ cat $work/digest.txt; echo "lef layout/e5acq.lef sha256 $(printf '0%.0s' {1..64})"; } > $work/extra_line.txt
: > $work/empty.txt
for file in bad_keyword short_hash no_netlist two_gds extra_line empty absent; do
    check good $work/$file.txt 1 "^DIGEST FAIL .*the digest file cannot be read"
done

echo "release digest test: $((cases - failed)) of $cases cases as expected"
[ $failed -eq 0 ]
