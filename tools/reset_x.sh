#!/bin/bash
# Four-state reset check in Poppy: tools/reset_x.sh [RTL_DIR | NETLIST] [WORK_DIR]
set -uo pipefail
cd "$(dirname "$0")/.."

design=${1:-rtl}
work=${2:-build/checks/reset_x}
mkdir -p $work

# RTL with the clock gate's behavioural model, or a netlist with the kit's cell models
if [ -d "$design" ]; then
    cat > $work/files.f <<LIST
-y $design
-y tb/models
+libext+.v
-v tb/cells/sky130_fd_sc_hd__sdlclkp.v
tests/reset_x/reset_x_tb.sv
LIST
else
    models=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
    cat > $work/files.f <<LIST
-nospecify
+define+FUNCTIONAL
+define+UNIT_DELAY=
$models/primitives.v
$models/sky130_fd_sc_hd.v
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
$design
tests/reset_x/reset_x_tb.sv
LIST
fi

start=$(date +%s)
poppy sim -f $work/files.f --top reset_x_tb --seed 1 --threads 4 > $work/reset_x.log 2>&1
code=$?
grep -iE '^(RESET_X|error)' $work/reset_x.log | head -n 5
echo "exit $code, $(( $(date +%s) - start )) s, log in $work/reset_x.log"
[ $code -eq 0 ] && [ "$(grep -c '^RESET_X PASS' $work/reset_x.log)" = 1 ]
