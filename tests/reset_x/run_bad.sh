#!/bin/bash
# The reset check must fail on RTL copies with a reset taken off a port flag or a status counter
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/checks/reset_x_bad
failed=0

# Copy, edit one unit, and expect the check to fail with the given message
try_broken() {
    local name=$1 file=$2 edit=$3 evidence=$4
    rm -rf $work/$name
    mkdir -p $work/$name
    cp -r rtl $work/$name/rtl
    perl -0pi -e "$edit" $work/$name/rtl/$file
    if cmp -s rtl/$file $work/$name/rtl/$file; then
        echo "$name: the edit did not apply to rtl/$file"
        failed=1
        return
    fi
    if tools/reset_x.sh $work/$name/rtl $work/$name || ! grep -q "$evidence" $work/$name/reset_x.log; then
        echo "$name: the check did not fail as expected"
        failed=1
    else
        echo "$name: failed as expected"
    fi
}

try_broken cmd_ready cmd_dec.v \
    's/if \(!rst_n\)\s*cmd_ready <= 1.b0;\s*else\s*cmd_ready <=/if (rst_n)\n            cmd_ready <=/' \
    'unknown control output.*cmd_ready x'
try_broken res_valid res_tx.v \
    's/(res_data <= 32.d0;)\s*res_valid <= 1.b0;/$1/' \
    'unknown control output.*res_valid x'
try_broken cmd_errors cmd_dec.v \
    's/if \(!rst_n\)\s*cmd_errors <= 32.d0;\s*else\s*cmd_errors <=/if (rst_n)\n            cmd_errors <=/' \
    'unknown res_data while res_valid'

[ $failed -eq 0 ]
