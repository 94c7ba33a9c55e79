#!/bin/bash
# Fault-site count on hand-written netlists: exact counts with the rule flop outside and inside the
# chain, and a failure on each bad input
set -uo pipefail
cd "$(dirname "$0")/../.."

here=tests/fault_sites
work=build/eco-tests/fault_sites
rm -rf $work
mkdir -p $work
liberty=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
count="python3 scripts/fault_sites.py --liberty $liberty --constant test_mode=1"
failed=0

# Expected lines of a good case
expect() {
    local log=$1
    shift
    for line in "$@"; do
        if ! grep -qE "$line" $log; then
            echo "missing from $log: $line"
            failed=1
        fi
    done
}

# Rule flop outside the chain: its 8 sites, 12 more on the mux, nand and second flop it holds, and
# the released nand whose only path to a flop it gates
$count $here/after.v $here/before.v --list - > $work/after.log 2>&1
status=$?
expect $work/after.log \
    "^scan flops +2 on 1 chains" \
    "^non-scan +1 flops" \
    "^change +5 cells: 0 added, 3 spares and 2 released cells" \
    "^dfrtp_1 +1 +8 +8$" \
    "^mux2_1 +1 +8 +6$" \
    "^nand2_1 +1 +6 +5$" \
    "^sdfrtp_1 +1 +12 +1$" \
    "^inv_1 +1 +4 +0$" \
    "^lost on the change +20 of its 38 sites, 0 of them lost in the reference too$" \
    "^released sites lost +6 " \
    "^Fault-site bound: 26 of 56 sites, 46.4286%$" \
    "^change +spare_0_mux2_1_0/A0 stuck-at-1 mux2_1 observe$" \
    "^released +gate/Y stuck-at-0 nand2_1 observe$"
if [ $status -ne 0 ]; then
    echo "the metal change must pass without a limit, got exit $status"
    failed=1
fi
[ $failed -eq 0 ] && echo "rule flop outside the chain: $(grep '^Fault-site bound' $work/after.log)"

# Rule flop added on the chain: nothing is lost
$count $here/after_scan.v $here/before.v > $work/after_scan.log 2>&1
status=$?
before=$failed
expect $work/after_scan.log \
    "^scan flops +3 on 1 chains" \
    "^change +5 cells: 1 added, 2 spares and 2 released cells" \
    "^lost on the change +0 of its 42 sites, 0 of them lost in the reference too$" \
    "^Fault-site bound: 0 of 60 sites, 0.0000%$"
if [ $status -ne 0 ]; then
    echo "the base-layer change must pass, got exit $status"
    failed=1
fi
[ $failed -eq $before ] && echo "rule flop on the chain: $(grep '^Fault-site bound' $work/after_scan.log)"

# The limit
if $count $here/after.v $here/before.v --max-share 50 > $work/under.log 2>&1; then
    echo "46.4% under a limit of 50% passes"
else
    echo "46.4% must pass a limit of 50%"
    failed=1
fi

# Bad inputs, each of which must fail with its own message
sed 's/sky130_fd_sc_hd__nand2_1 gate/sky130_fd_sc_hd__nand2_9 gate/' $here/after.v > $work/unknown_cell.v
sed 's/(\.A(selected)/(A(selected)/' $here/after.v > $work/positional.v
sed '/endmodule/d' $here/after.v > $work/truncated.v
sed 's/\.SCD(q1)/.SCD(1'"'"'b0)/' $here/after.v > $work/broken_chain.v
sed 's/\.Y(n1)/.Y(gated)/' $here/after.v > $work/two_drivers.v

bad() {
    local name=$1 message=$2
    shift 2
    "$@" > $work/$name.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -q "$message" $work/$name.log && ! grep -q '^Fault-site bound' $work/$name.log; then
        echo "rejected $name: $(grep -E 'FAIL' $work/$name.log | head -n 1)"
    else
        echo "$name must fail with '$message', got exit $status:"
        cat $work/$name.log
        failed=1
    fi
}
bad unknown_cell "unknown cell sky130_fd_sc_hd__nand2_9" $count $work/unknown_cell.v $here/before.v
bad positional "only named connections" $count $work/positional.v $here/before.v
bad truncated "no endmodule" $count $work/truncated.v $here/before.v
bad broken_chain "no scan chain traced" $count $work/broken_chain.v $here/before.v
bad two_drivers "net gated has drivers" $count $work/two_drivers.v $here/before.v
bad missing_netlist "No such file" $count $work/absent.v $here/before.v
bad no_change "no cell of" $count $here/before.v $here/before.v
bad missing_liberty "No such file" python3 scripts/fault_sites.py --liberty $work/absent.lib $here/after.v $here/before.v
bad constant_port "has no input port scan_mode" $count --constant scan_mode=1 $here/after.v $here/before.v

# Over the limit the count is still printed, and the run fails
$count $here/after.v $here/before.v --max-share 40 > $work/over.log 2>&1
status=$?
if [ $status -eq 1 ] && grep -q "^FAIL: the bound 46.4286% is over the limit of 40%$" $work/over.log; then
    echo "rejected over the limit: $(grep '^FAIL' $work/over.log)"
else
    echo "46.4% must fail a limit of 40%, got exit $status:"
    cat $work/over.log
    failed=1
fi

[ $failed -eq 0 ] && echo "fault-site test passed"
exit $failed
