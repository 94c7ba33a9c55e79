#!/bin/bash
# Instance change between small DEFs: exact counts at 10% of 100 cells, a failure at 11%, and spare cells counted apart
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/eco-tests/instance_change
rm -rf $work
mkdir -p $work
hd=sky130_fd_sc_hd

# DEF from a list of "instance master" lines, with an x place as a third word where it is not 0
write_def() {
    local list=$1 def=$2
    {
        echo "VERSION 5.8 ;"
        echo "DESIGN e5acq ;"
        echo "UNITS DISTANCE MICRONS 1000 ;"
        echo "COMPONENTS $(wc -l < $list) ;"
        awk '{ x = NF > 2 ? $3 : 0; print "    - " $1 " " $2; print "      + PLACED ( " x " 0 ) N ;" }' $list
        echo "END COMPONENTS"
        echo "END DESIGN"
    } > $def
}

# Frozen: 100 standard cells, 2 SRAMs, 5 fill, 3 tap, 2 decap and 1 antenna diode
masters=(nand2_1 dfxtp_1 inv_2 a21oi_1)
for i in $(seq 0 99); do
    echo "u_lane\\[$((i / 25))\\].cell_$i ${hd}__${masters[i % 4]}"
done > $work/frozen.txt
{
    echo "u_history.mem1 sky130_sram_2kbyte_1rw1r_32x512_8"
    echo "u_detector.mem sky130_sram_1kbyte_1rw1r_32x256_8"
    for i in 1 2 3 4 5; do echo "FILLER_$i ${hd}__fill_$i"; done
    for i in 1 2 3; do echo "TAP_$i ${hd}__tapvpwrvgnd_1"; done
    echo "DECAP_1 ${hd}__decap_8"
    echo "DECAP_2 sky130_ef_sc_hd__decap_12"
    echo "ANTENNA_1 ${hd}__diode_2"
} >> $work/frozen.txt

# ECO: 3 resized, 2 removed, 3 added (a buffer, a delay cell, a gate), 1 renamed (one removed, one
# added), one fill cell removed and two diodes added; 10 changed of 100
awk -v hd=$hd '
    /cell_0 |cell_1 |cell_2 / { sub(/_[0-9]+$/, "_4", $2) }
    /cell_10 |cell_11 |FILLER_5 / { next }
    /cell_20 / { $1 = $1 "_eco" }
    { print }
    END {
        print "eco_buf_1 " hd "__buf_4"
        print "eco_hold_1 " hd "__dlygate4sd3_1"
        print "eco_gate_1 " hd "__nand3_1"
        print "ANTENNA_2 " hd "__diode_2"
        print "ANTENNA_3 " hd "__diode_2"
    }' $work/frozen.txt > $work/eco.txt
sed 's/\(cell_3 .*\)_1$/\1_2/' $work/eco.txt > $work/eco_over.txt

# Spare database: the ECO plus one group of six spare cells, which must be counted apart
{
    cat $work/eco.txt
    echo "spare_0_tie ${hd}__conb_1"
    echo "spare_0_nand2_0 ${hd}__nand2_1"
    echo "spare_0_nand2_1 ${hd}__nand2_1"
    echo "spare_0_mux2_0 ${hd}__mux2_1"
    echo "spare_0_flop_0 ${hd}__dfrtp_1"
    echo "spare_0_flop_1 ${hd}__dfrtp_1"
} > $work/spare.txt

write_def $work/frozen.txt $work/frozen.def
write_def $work/eco.txt $work/eco.def
write_def $work/eco_over.txt $work/eco_over.def
write_def $work/spare.txt $work/spare.def
failed=0

python3 scripts/instance_change.py $work/frozen.def $work/eco.def --limit 10 > $work/eco.log 2>&1
status=$?
cat $work/eco.log
expected=(
    "^instances +100 +101$"
    "^added +4$"
    "^  buffers, inverters +1$"
    "^  delay cells +1$"
    "^removed +3$"
    "^resized +3$"
    "^changed +10$"
    "^Instance change: 10 of 100 frozen standard cells, 10.00%$"
    "^fill +5 +4 +0 +1$"
    "^tap +3 +3 +0 +0$"
    "^decap +2 +2 +0 +0$"
    "^antenna diode +1 +3 +2 +0$"
    "^SRAM macro +2 +2 +0 +0$"
)
for line in "${expected[@]}"; do
    if ! grep -qE "$line" $work/eco.log; then
        echo "missing from the report: $line"
        failed=1
    fi
done
if [ $status -ne 0 ]; then
    echo "10% of 100 cells must pass --limit 10, got exit $status"
    failed=1
fi

python3 scripts/instance_change.py $work/frozen.def $work/eco_over.def --limit 10 > $work/eco_over.log 2>&1
status=$?
if [ $status -eq 1 ] && grep -qE "^resized +4$" $work/eco_over.log && grep -q "^FAIL: instance change 11.00% is over" $work/eco_over.log; then
    echo "over the limit: $(grep FAIL $work/eco_over.log)"
else
    echo "11% of 100 cells must fail --limit 10, got exit $status, see $work/eco_over.log"
    failed=1
fi

# With the prefix the spare cells leave the count unchanged; without it they are six more added
python3 scripts/instance_change.py $work/frozen.def $work/spare.def --limit 10 --spare-prefix spare_ \
    > $work/spare.log 2>&1
status=$?
expected=(
    "^instances +100 +101$"
    "^added +4$"
    "^changed +10$"
    "^Instance change: 10 of 100 frozen standard cells, 10.00%$"
    "^spare +0 +6 +6 +0$"
    "^${hd}__dfrtp_1 +2$"
    "^${hd}__nand2_1 +2$"
    "^${hd}__conb_1 +1$"
)
for line in "${expected[@]}"; do
    if ! grep -qE "$line" $work/spare.log; then
        echo "missing from the spare report: $line"
        failed=1
    fi
done
if [ $status -ne 0 ]; then
    echo "spare cells apart, 10% of 100 cells must pass --limit 10, got exit $status"
    failed=1
fi
python3 scripts/instance_change.py $work/frozen.def $work/spare.def --limit 10 > $work/spare_counted.log 2>&1
status=$?
if [ $status -eq 1 ] && grep -qE "^added +10$" $work/spare_counted.log && grep -qE "^changed +16$" $work/spare_counted.log; then
    echo "spare cells counted without the prefix: $(grep FAIL $work/spare_counted.log)"
else
    echo "without --spare-prefix the six spares must count as added and fail at 16%, got exit $status"
    failed=1
fi

# A change that only adds cells: two new cells, one fill cell taken out under them. It fails when a
# cell of the start moves, when a new cell lacks the prefix, and on the ECO above.
{
    grep -v FILLER_5 $work/frozen.txt
    echo "ssb_gate_1 ${hd}__nand2_1"
    echo "ssb_flop_1 ${hd}__sdfrtp_1"
} > $work/added.txt
sed 's/^\(u_lane\\\[0\\\]\.cell_4 .*\)$/\1 4600/' $work/added.txt > $work/added_moved.txt
sed 's/^ssb_gate_1 /eco_gate_1 /' $work/added.txt > $work/added_unnamed.txt
for name in added added_moved added_unnamed; do
    write_def $work/$name.txt $work/$name.def
done
python3 scripts/instance_change.py $work/frozen.def $work/added.def --added-only ssb_ > $work/added.log 2>&1
status=$?
if [ $status -eq 0 ] && grep -qE "^${hd}__sdfrtp_1 +1$" $work/added.log && grep -qE "^fill removed, added +1 +0$" $work/added.log &&
        grep -q "^Cells of the start removed 0, resized 0, moved 0, fill aside; new cells without the prefix ssb_: 0$" $work/added.log; then
    echo "added cells pass: $(grep '^Cells of the start' $work/added.log)"
else
    echo "two added cells must pass --added-only, got exit $status, see $work/added.log"
    failed=1
fi
for case in "added_moved:moved: u_lane" "added_unnamed:named otherwise: eco_gate_1" "eco:removed: "; do
    name=${case%%:*}
    reason=${case#*:}
    python3 scripts/instance_change.py $work/frozen.def $work/$name.def --added-only ssb_ > $work/${name}_added_only.log 2>&1
    status=$?
    if [ $status -eq 1 ] && grep -q "^FAIL: the change does more than add cells;.*$reason" $work/${name}_added_only.log; then
        echo "rejected: $(grep FAIL $work/${name}_added_only.log)"
    else
        echo "$name must fail --added-only with '$reason', got exit $status, see $work/${name}_added_only.log"
        failed=1
    fi
done

[ $failed -eq 0 ] && echo "instance change test passed"
exit $failed
