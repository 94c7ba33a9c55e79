#!/bin/bash
# The kit copy must raise exactly the expected values of the installed kit, and stop on each damaged input
# tests/kit_update/run_bad.sh [FLOW_HOME] [PDK_ROOT]
set -uo pipefail
cd "$(dirname "$0")/../.."

flow_home=${1:-/opt/orfs/flow}
pdk_root=${2:-/opt/pdk}
work=build/eco-tests/kit_update
rm -rf $work
mkdir -p $work

platform=$flow_home/platforms/sky130hd
openlane=$pdk_root/sky130A/libs.tech/openlane
originals="$platform/lef/sky130_fd_sc_hd.tlef $platform/setRC.tcl $platform/rcx_patterns.rules"
originals="$originals $(echo $openlane/rules.openrcx.sky130A.{min,nom,max}.calibre)"
failed=0

# Installed kit
if python3 scripts/kit_update.py --platform $platform --pdk $pdk_root --output $work/good > $work/good.log 2>&1 &&
   python3 tests/kit_update/compare.py $work/good $originals > $work/compare.log 2>&1 &&
   diff <(grep -E '^\S+\s+[0-9]+\s+[0-9]+\s+[0-9]+$' $work/good.log) $work/compare.log > /dev/null; then
    echo "installed kit: every met1 to met3 capacitance 1.10 times, everything else equal"
    cat $work/compare.log
else
    echo "installed kit: the copy is not as expected, see $work/good.log and $work/compare.log"
    failed=1
fi

# Damaged inputs: each case takes a fresh copy of the kit and breaks one file
damage() {
    local case=$1 file=$2 expected=$3
    shift 3
    local copy=$work/$case
    mkdir -p $copy/platform/lef $copy/pdk/sky130A/libs.tech/openlane
    cp $platform/lef/sky130_fd_sc_hd.tlef $copy/platform/lef/
    cp $platform/setRC.tcl $platform/rcx_patterns.rules $copy/platform/
    cp $openlane/rules.openrcx.sky130A.*.calibre $copy/pdk/sky130A/libs.tech/openlane/
    "$@" $copy/$file

    python3 scripts/kit_update.py --platform $copy/platform --pdk $copy/pdk --output $copy/kit > $copy/run.log 2>&1
    local status=$?
    if [ $status -ne 0 ] && grep -qE "FAIL: .*$expected" $copy/run.log && [ ! -e $copy/kit ]; then
        echo "$case: failed as expected: $(grep FAIL $copy/run.log)"
    else
        echo "$case: expected a failure matching '$expected' and no copy, got exit $status, see $copy/run.log"
        failed=1
    fi
}

rules=pdk/sky130A/libs.tech/openlane/rules.openrcx.sky130A
damage lef-edge platform/lef/sky130_fd_sc_hd.tlef "met2 has 0 EDGECAPACITANCE" \
    sed -i '/^LAYER met2/,/^END met2/{/EDGECAPACITANCE/d}'
damage setrc-layer platform/setRC.tcl "met3 has 0 set_layer_rc" \
    sed -i '/-layer met3 /d'
damage rules-number $rules.nom.calibre "x-0[0-9]' is not a number" \
    sed -i '/^Metal 3 OVER 0$/,/^END DIST/s/^\(0\.28 [^ ]* [0-9.]*\)e-/\1x-/'
damage rules-empty platform/rcx_patterns.rules "Metal 4 UNDER 5'.* 0 rows" \
    sed -i '/^Metal 4 UNDER 5$/,/^END DIST/{/^[0-9]/d}'
damage rules-layer $rules.max.calibre "no OVER table for met1" \
    sed -i '/^Metal 2 RESOVER$/,/^Metal 3 RESOVER$/{/^Metal 3 RESOVER$/!d}'
damage rules-numbering $rules.min.calibre "LayerCount is 5" \
    sed -i 's/^LayerCount 6/LayerCount 5/'
damage missing-file $rules.min.calibre "No such file" \
    rm

[ $failed -eq 0 ] && echo "kit update test passed"
exit $failed
