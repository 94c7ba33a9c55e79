#!/bin/bash
# The banned-cell check must fail on one banned cell, in a netlist and in a DEF, and pass without
set -uo pipefail
cd "$(dirname "$0")/../.."

work=build/eco-tests/banned_cells
rm -rf $work
mkdir -p $work
hd=sky130_fd_sc_hd

# Netlist with near misses of the banned names, one cell under test, and a lane module used twice
netlist() {
    local cell=$1
    cat <<EOF
module lane (a, b, s, y);
  input a, b, s;
  output y;
  ${hd}__mux2_1 u_mux (.A0(a), .A1(b), .S(s), .X(y));
endmodule

module e5acq (a, b, c, d, e, s, y);
  input a, b, c, d, e;
  input [1:0] s;
  output [1:0] y;
  wire n2, n3, n4, n5;
  lane \\u_lane[0] (.a(a), .b(b), .s(s[0]), .y(n4));
  lane \\u_lane[1] (.a(c), .b(d), .s(s[0]), .y(n5));
  $cell u_pick (.A0(n4), .A1(n5), .A2(c), .A3(d), .S0(s[0]), .S1(s[1]), .X(y[0]));
  ${hd}__a211o_2 u_near1 (.A1(a), .A2(b), .B1(c), .C1(e), .X(n2));
  ${hd}__o211ai_1 u_near2 (.A1(a), .A2(b), .B1(c), .C1(d), .Y(n3));
  ${hd}__clkbuf_8 u_near3 (.A(n2), .X(y[1]));
  ${hd}__clkbuf_1 u_near4 (.A(n3), .X());
endmodule
EOF
}
netlist ${hd}__mux4_2 > $work/banned.v
netlist ${hd}__mux2i_1 > $work/clean.v

cat > $work/banned.def <<EOF
VERSION 5.8 ;
DESIGN e5acq ;
COMPONENTS 4 ;
    - u_history.mem1 sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 0 0 ) N ;
    - clkbuf_0_core_clk ${hd}__clkbuf_16 + PLACED ( 0 0 ) N ;
    - u_near ${hd}__clkbuf_12 + PLACED ( 0 0 ) N ;
    - FILLER_1 ${hd}__fill_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
EOF

failed=0
check() {
    local design=$1 status=$2 evidence=$3
    python3 scripts/banned_cells.py $work/$design --check > $work/$design.log 2>&1
    local got=$?
    if [ $got -eq $status ] && grep -qE "$evidence" $work/$design.log; then
        echo "$design: exit $got as expected: $(grep -E "$evidence" $work/$design.log)"
    else
        echo "$design: expected exit $status and '$evidence', got exit $got, see $work/$design.log"
        failed=1
    fi
}

check banned.v 1 "^${hd}__mux4_2 +1$"
check clean.v 0 "^all banned +0$"
check banned.def 1 "^${hd}__clkbuf_16 +1$"
if grep -q "clkbuf_12\|clkbuf_8\|a211o_2\|o211ai" $work/*.log; then
    echo "a near miss was counted as banned"
    failed=1
fi

[ $failed -eq 0 ] && echo "banned-cell test passed"
exit $failed
