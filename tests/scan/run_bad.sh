#!/bin/bash
# The scan check must fail on a netlist with a cut chain and on one with two flops swapped
# tests/scan/run_bad.sh NETLIST CHAINS
set -uo pipefail
cd "$(dirname "$0")/../.."

netlist=$1
chains=$2
work=build/checks/scan_bad
mkdir -p $work
declare -A chain_of=([cut]=3 [swap]=6)

for mode in cut swap; do
    python3 tests/scan/break_chain.py $mode $netlist $chains $work/$mode.v --chain ${chain_of[$mode]} || exit 1
    python3 scripts/scan_shift.py --netlist $work/$mode.v --chains $chains --work $work/$mode > $work/$mode.log 2>&1
done

# Each must fail for its own reason, not for a netlist that did not build
declare -A evidence=([cut]="^chain ${chain_of[cut]}: .* [1-9][0-9]* errors" [swap]='^flop positions: [1-9]')
failed=0
for mode in cut swap; do
    if grep -q '^SCAN FAIL' $work/$mode.log && grep -qE "${evidence[$mode]}" $work/$mode.log; then
        echo "$mode: failed as expected"
        grep -E '^(chain [0-9]+: .* [1-9][0-9]* errors|flop positions)' $work/$mode.log
    else
        echo "$mode: the check did not fail as expected, see $work/$mode.log"
        failed=1
    fi
done
[ $failed -eq 0 ]
