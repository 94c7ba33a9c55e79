#!/bin/bash
# Each release 1.2 check of the patched testbench must fail on a bad case file or a faulty RTL copy
set -uo pipefail
cd "$(dirname "$0")/../.."

src=build/ssb/src
bench=build/ssb/bench/obj/Ve5acq_tb
work=build/ssb/bench-bad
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

# RTL copies: the frozen RTL, a core reset that keeps the debug register, and a rule taken from the
# configuration register instead of its working copy
rtl_copy() {
    local name=$1 file=$2 edit=${3:-}
    mkdir -p $work/$name/src
    cp -r $src/tb $work/$name/src/
    if [ "$file" = frozen ]; then
        cp -r rtl $work/$name/src/
    else
        cp -r $src/rtl $work/$name/src/
        perl -0pi -e "$edit" $work/$name/src/rtl/$file
        if cmp -s $src/rtl/$file $work/$name/src/rtl/$file; then
            echo "$name: the edit did not apply to $file"
            failed=1
        fi
    fi
    BENCH_DIR=$work/$name $work/$name/src/tb/run.sh commands > $work/$name/run.log 2>&1 &
}

rtl_copy frozen_rtl frozen
rtl_copy reset_keeps_rule cmd_dec.v 's/(if \(!rst_n\)\s*value <= )(RESET\[WIDTH-1:0\];)/$1(i == 11) ? value : $2/'
rtl_copy rule_at_write e5acq.v 's/\.sideband_working \(debug\[3:2\]\)/.sideband_working (u_cmd_dec.config_reg[11].value[3:2])/'
wait

# Each must fail with the given lines in its log
expect_fail() {
    local name=$1
    shift
    local log=$work/$name/commands.log
    local missing=0
    grep -q 'BENCH FAIL' $log || missing=1
    for evidence in "$@"; do
        grep -q -- "$evidence" $log || { echo "$name: no line '$evidence'"; missing=1; }
    done
    if [ $missing -eq 0 ]; then
        echo "$name: failed as expected"
        grep -h -- "$(printf '%s\\|' "$@" | sed 's/\\|$//')" $log | grep -m 6 FAIL | cut -c1-160
    else
        echo "$name: the checks did not fail as expected, see $log"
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
[ $failed -eq 0 ]
