#!/bin/bash
# Each release 1.2 check of the patched testbench must fail on a bad case file or a faulty RTL copy
set -uo pipefail
cd "$(dirname "$0")/../.."

# SSB_BENCH_SRC and SSB_BENCH_DIR name another patched copy and its built bench, as in make ssb-bench
src=${SSB_BENCH_SRC:-build/ssb/src}
bench=${SSB_BENCH_DIR:-build/ssb/bench}/obj/Ve5acq_tb
work=${SSB_BENCH_DIR:-build/ssb/bench}-bad
root=$(pwd)
failed=0
rm -rf $work
mkdir -p $work

# A case tree with the other cases linked and the sideband case copied, then one file changed
cases_with() {
    local name=$1 edit=$2
    mkdir -p $work/$name/tests/cases
    for folder in tests/cases/*/; do
        ln -s $root/$folder $work/$name/tests/cases/
    done
    rm $work/$name/tests/cases/sideband
    cp -r tests/cases/sideband $work/$name/tests/cases/
    (cd $work/$name/tests/cases/sideband && python3 -c "$edit")
}

# The phase of the RESULT of hypothesis 22, the split satellite, set to another value
set_phase() {
    echo "
words = [int(line, 16) for line in open('$1')]
position = 0
while position < len(words):
    header = words[position]
    if header >> 24 == 0xA4 and words[position + 1] & 0x7F == 22:
        words[position + 1] = (words[position + 1] & ~(0x7F << 16)) | ($2 << 16)
    position += 1 + ((header >> 16) & 0xFF)
open('$1', 'w').write(''.join('%08x\n' % word for word in words))"
}

cases_with split_phase_rule_1 "$(set_phase expect.hex 90)"
cases_with split_phase_rule_2 "$(set_phase expect2.hex 37)"
cases_with rule_0_as_rule_1 "
import shutil
shutil.copy('expect.hex', 'expect3.hex')
info = open('info.hex').read().split()
info[13] = info[1]
open('info.hex', 'w').write(''.join(word + '\n' for word in info))"
cases_with configured_rule_2 "
words = open('commands.hex').read().split()
assert words[0] == '01000c00' and words[12] == '00000004'
words[12] = '00000008'
open('commands.hex', 'w').write(''.join(word + '\n' for word in words))"

for name in split_phase_rule_1 split_phase_rule_2 rule_0_as_rule_1 configured_rule_2; do
    (cd $work/$name && $root/$bench +verilator+quiet +test=commands +period_ns=9.30 > commands.log 2>&1) &
done

# RTL copies, each built and run on the tests that hold its check. Three build at a time, because
# each build takes four threads.
rtl_copy() {
    local name=$1 file=$2 edit=$3
    shift 3
    while [ $(jobs -rp | wc -l) -ge 3 ]; do
        wait -n
    done
    mkdir -p $work/$name/src
    cp -r $src/tb $work/$name/src/
    if [ "$file" = frozen ]; then
        cp -r rtl $work/$name/src/
    else
        cp -r $src/rtl $work/$name/src/
        if ! perl -0pi -e "$edit" $work/$name/src/rtl/$file || cmp -s $src/rtl/$file $work/$name/src/rtl/$file; then
            echo "$name: the edit did not apply to $file"
            failed=1
            return
        fi
    fi
    BENCH_DIR=$work/$name $work/$name/src/tb/run.sh "$@" > $work/$name/run.log 2>&1 &
}

# The frozen RTL, a core reset that keeps the debug register, and a rule taken from the
# configuration register instead of its working copy
rtl_copy frozen_rtl frozen '' commands
rtl_copy reset_keeps_rule cmd_dec.v 's/(if \(!rst_n\)\s*value <= )(RESET\[WIDTH-1:0\];)/$1(i == 11) ? value : $2/' commands
rtl_copy rule_at_write e5acq.v 's/\.sideband_working \(debug\[3:2\]\)/.sideband_working (u_cmd_dec.config_reg[11].value[3:2])/' \
    commands

# The cross-check as first planned: the selects decoded from the working copy with no register,
# and the reported phase chosen when the packet is loaded (review row R1)
rtl_copy phase_at_load xcheck.v '
$n = s/take_a = sideband_rule ==/take_a = sideband_working ==/ + s/take_b = sideband_rule ==/take_b = sideband_working ==/
    + s/phase_b <= take_a \? phase_a : best_phase;/phase_b <= best_phase;/
    + s/1.b0, phase_b, 9.d0/1\x27b0, take_a ? phase_a : phase_b, 9\x27d0/;
die "$n of 4 edits\n" unless $n == 4' commands

# No best leaves the engine once a run starts, so none is judged in the new run (review row R5)
rtl_copy best_stopped_at_start pm_engine.v 's/best_valid <= side_complete;/best_valid <= side_complete & busy & ~run_start;/' \
    commands

# STATUS word 6: a scan that ABORT stopped is counted, a restart clears the count, a scan that
# ends in the next epoch counts as in time, and each dwell counts twice
rtl_copy dwells_after_abort seq_ctrl.v 's/count_dwell = run_active & select_done;/count_dwell = select_done;/' commands
rtl_copy dwells_cleared_by_restart seq_ctrl.v '
$n = s/(\.enable\s*\(count_dwell \| begin_run)/$1 | restart_run/ + s/else if \(begin_run\)\n(\s*dwell_count)/else if (begin_run | restart_run)\n$1/;
die "$n of 2 edits\n" unless $n == 2' adc_reset
rtl_copy late_scan_in_time detector.v 's/epoch_number == scan_epoch &&/epoch_number <= scan_epoch + 16\x27d1 &&/' held_reply
rtl_copy dwells_counted_twice seq_ctrl.v 's/dwell_count <= dwell_count \+ 32.d1;/dwell_count <= dwell_count + 32\x27d2;/' \
    commands held_reply adc_reset

# Ordering: dwell reports served ahead of events, so the report held over an ADC restart leaves
# ahead of the restart's EVENT
rtl_copy report_before_event res_tx.v '
$n = s/\{trace_valid, dwell_valid, result_valid, event_valid,/{trace_valid, event_valid, result_valid, dwell_valid,/
    + s/\{trace_words, dwell_words, result_words, event_words,/{trace_words, event_words, result_words, dwell_words,/
    + s/\{trace_length, dwell_length, result_length, event_length,/{trace_length, event_length, result_length, dwell_length,/
    + s/event_taken = taken\[1\]/event_taken = taken[3]/ + s/dwell_taken = taken\[3\]/dwell_taken = taken[1]/
    + s/event_dropped = dropped\[1\]/event_dropped = dropped[3]/ + s/dwell_dropped = dropped\[3\]/dwell_dropped = dropped[1]/;
die "$n of 7 edits\n" unless $n == 7' adc_reset
wait

# Each must fail with the given lines in its test logs
expect_fail() {
    local name=$1
    shift
    local logs=$(ls $work/$name/*.log | grep -v '/build.log$\|/run.log$')
    local missing=0
    [ -n "$logs" ] && grep -q 'BENCH FAIL' $logs || missing=1
    for evidence in "$@"; do
        grep -q -- "$evidence" $logs || { echo "$name: no line '$evidence'"; missing=1; }
    done
    if [ $missing -eq 0 ]; then
        echo "$name: failed as expected"
        grep -h -- "$(printf '%s\\|' "$@" | sed 's/\\|$//')" $logs | grep -m 6 FAIL | cut -c1-160
    else
        echo "$name: the checks did not fail as expected, see $work/$name"
        failed=1
    fi
}

expect_fail split_phase_rule_1 'FAIL.*sideband rule 1 RESULT packet'
expect_fail split_phase_rule_2 'FAIL.*sideband rule 2 RESULT packet'
expect_fail rule_0_as_rule_1 'FAIL.*sideband rule 3 RESULT' 'FAIL.*sideband rule 0 after core reset RESULT'
expect_fail configured_rule_2 'FAIL.*must configure rule 1' 'FAIL.*sideband rule 1 configured'
expect_fail frozen_rtl 'FAIL.*sideband rule 1: READ in the run' 'FAIL.*sideband rule 2: READ in the run' \
    'FAIL.*sideband rule 3: READ in the run' 'FAIL.*sideband rule 1 RESULT' 'FAIL.*sideband rule 2 RESULT'
expect_fail reset_keeps_rule 'FAIL.*sideband rule cleared by a core reset' \
    'FAIL.*sideband rule 0 after core reset RESULT'
expect_fail rule_at_write 'FAIL.*sideband rule 1 RESULT' 'FAIL.*sideband rule 2 RESULT'
expect_fail phase_at_load 'FAIL.*START at the E5b best, rule 1 to 0' 'FAIL.*START at the E5b best, rule 2 to 1, judged under rule 2'
expect_fail best_stopped_at_start 'FAIL.*best judged in the new run'
expect_fail dwells_after_abort 'FAIL.*STATUS word 6 leaves out the scan that ABORT stopped'
expect_fail dwells_cleared_by_restart 'FAIL.*STATUS word 6 kept over the restart' 'FAIL.*STATUS word 6 adds the last run'
expect_fail late_scan_in_time 'FAIL.*STATUS word 6 counts the dwells scanned in time'
expect_fail dwells_counted_twice 'FAIL.*STATUS word 6 counts dwell 0 once' 'FAIL.*STATUS word 6 counts the dwells scanned in time' \
    'FAIL.*STATUS word 6 counts dwells 0 and 1' 'FAIL.*STATUS word 6 adds the last run'
expect_fail report_before_event 'FAIL.*waiting reply, EVENT code 1, replies and the held report in priority order'
[ $failed -eq 0 ]
