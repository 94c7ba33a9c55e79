Run 21: release 1.2 in metal on the spare-cell database
=======================================================

``make ssb`` (``eco/ssb_change.tcl``, ``tools/ssb.mk``) makes the sideband
rule on a copy of the release 1.1 spare-cell database with spare cells only.
It finds every net by query from named registers and from the structure that
it checks around them, takes each cell from the nearest spare group that
still has one of its kind, moves only functional pins (scan pins stay),
routes only the nets whose connections change with every other wire held as
special wiring, and reports timing from its own extraction with the updated
kit. Three layouts were tried; each one's netlist was proved equal to its RTL
patch by the project's equivalence step.

First layout: working copy in the command decoder
-------------------------------------------------

The working copy of the rule sat on the working-register clock leaf of
``u_cmd_dec.debug[0]``, as the plan first had it, about 700 um east of the
cross-check. Every select path then crossed that distance inside the
decision cycle through chains of spare ``buf_2`` and ``inv_2``, and the
groups along the way ran out, so later chains started 100 to 300 um off their
path. Repeaters were planned on a placement estimate, and the routed wires
came out about half again as heavy::

   before setup_ss 0.103 hold_ff 0.131 slew_violations 0 cap_violations 0
   spares used 108: inv_2 50, buf_2 35, dfrtp_1 2, mux2_1 14, nor2_1 4, xor2_1 3
   after u_xcheck.agree$_DFFE_PP_/D setup_ss -1.795
   worst setup_ss -5.188 (u_xcheck.phase_b[6]), 67 slew and 1 capacitance violations

Second layout: working copy in the cross-check
----------------------------------------------

The RTL patch moved the working copy into the cross-check, loaded through a
mux whose select is the working-register gate's enable. That enable settles
about 5.6 ns into the cycle, so the rule flops had to stay within about 500
um of the command decoder (groups 92 and 101, at x 1,720 um), and
``take_a`` still crossed about 840 um to the reported-phase muxes at
``phase_b`` (x 835 to 1,228 um) in the same cycle. A phase-check mux also
landed far from its comparator pin::

   spares used 126: buf_2 53, inv_2 50, mux2_1 16, dfrtp_1 2, nor2_1 4, xor2_1 1
   after u_xcheck.phase_b[3]$_DFFE_PP_/D setup_ss -1.393
   after u_xcheck.agree$_DFFE_PP_/D setup_ss -1.375 (from u_pm_engine.best_phase[0])
   after spare_101_dfrtp_1_0/D setup_ss -0.310
   worst setup_ss -1.393, hold_ff 0.091, 133 slew and 3 capacitance violations

A first netlist of this layout came out undecided in the equivalence step,
which showed a real fault: an inverted tap fed one rule mux's select. The
stage now stops when a new pin sees its signal through an odd number of
inverters, and the fixed netlist was proved equal.

Third layout: working copy back in the command decoder, rule registers as clones
-------------------------------------------------------------------------------

The RTL patch put the working copy back on the working-register clock, with
D straight from the configuration bits, and added one register in the
cross-check (``sideband_rule``) that takes it every cycle, so that each long
hop runs from register to register with a whole cycle. The stage builds that
register as clones: select pins are grouped into clusters of 300 um, and
each cluster gets a pair of spare flops on the clock leaf of its nearest
cross-check register, with only the decode that it needs. Three clusters came
out, at x 830 um (the reported-phase muxes), 1,240 um (``agree`` and the
metric gating) and 1,630 um (the east half of the phase comparator). The
metric gating became one mux on each comparator output
(``mux(fail, other take, mask)``, which is exact because ``take_a`` and
``take_b`` are never high together), and each phase-check mux three
``nand2_1`` beside its comparator, fed from the ``best_phase`` copy already
there::

   spares used 136: inv_2 43, buf_2 50, dfrtp_1 8, nand2_1 21, mux2_1 9, nor2_1 3, xor2_1 2
   after setup_ss -0.497 hold_ff 0.132 slew_violations 120 cap_violations 2
   after u_xcheck.agree$_DFFE_PP_/D setup_ss -0.497 hold_ff 0.731
   after u_xcheck.phase_b[0..6]: setup_ss +1.16 to +3.86

The reported-phase paths now close. The worst path runs from the east clone
pair through the ``xor2_1`` for ``one_side`` (0.83 ns, 0.90 ns slew), a
``buf_2`` and the ``inv_2`` for its complement, which drives 0.121 pF, to the
nand2 pair, the comparator's ``xnor2`` and the existing tree into ``agree``.
The spare ``buf_2`` and ``inv_2`` near the cross-check are used up, so most
of the 120 slew misses sit on the clones' D nets and the chains from
``phase_a`` to the reported-phase muxes, where later chains start 100 to 300
um off their path. 203 nets changed, 65 other nets were moved by the router,
22,263 were held, with 0 router markers and 0 antenna nets.

============================== =========== ========== ========== ==========
Stage's own extraction, ss/ff  1.1 (spare) First      Second     Third
============================== =========== ========== ========== ==========
Setup at ss                    +0.103 ns   -5.188 ns  -1.393 ns  -0.497 ns
Hold at ff                     +0.131 ns   +0.132 ns  +0.091 ns  +0.132 ns
Slew, capacitance misses       0, 0        67, 1      133, 3     120, 2
Spares used (repeaters)        0           108 (81)   126 (99)   136 (88)
Nets changed, others moved     0           171, 40    192, 57    203, 65
============================== =========== ========== ========== ==========

The three layouts are the three attempts at the timing target, and it stays
open (signoff/pending) with the third layout's figure. What limits it is the
spare mix: a group holds two ``buf_2`` and two ``inv_2``, so a change that
spans 1.5 mm of die through a dozen select and data chains exhausts the
repeaters near the cross-check, and the remaining ones are weak for the
wire they drive. Not tried: ``nand2_1`` and ``nor2_1`` with joined inputs as
further inverters (345 of each are placed), a clone pair within 100 um of
each comparator group, and decoding the complement of ``one_side`` at each
pair instead of buffering it.

Sign-off on the third layout
----------------------------

``signoff run signoff/e5acq-ssb.toml`` was run by groups with ``--record``
(run 22 runs it whole). Its extraction gives a smaller miss than the stage's
own, on another path::

   FAIL  slack        setup/func/ss_100C_1v60: -0.3683 ns, spare_101_dfrtp_1_1/Q to u_xcheck.agree$_DFFE_PP_/D; 1 of 54650 endpoints miss
   FAIL  electrical   slew/func/ss_100C_1v60: 96 pins over; worst spare_109_dfrtp_1_1/D 1.711 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 2 pins over; worst spare_92_buf_2_0/X 225.4 fF (at most 198.7)
   FAIL  clocks       slew/func/tt_025C_1v80: 161.23 ps (at most 150), u_history.ready_window[2]$_DFFE_PP0P_/CLK; 11 of 26535 pins over
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure, crossings, placement, routing, power, sdc, constrained, exceptions

Hold at ff is +0.124 ns and power 228.5 mW. The clock slew miss is on a leaf
that a rule register copy joined. The project's equivalence step proved the
netlist against the patched RTL once the checker was told the reset
(``core_rst_n`` and ``adc_rst_n`` low), which it needs to relate the cloned
rule registers to the RTL's one; without it the result was undecided.

``make ssb-check``'s parts, run one by one on this layout: the spare-use
check passes cells (0 of 337,422 added, removed, resized or moved), tie
nets, used spares (136, each driven and loaded) and ties (2,164 unused spares
still tied), and fails reach (7 logic spares beyond 150 um, worst 605.7 um).
The floorplan check passes 7 of 7, banned cells 0, instance change 0 against
the spare-cell database, scan shift passes on all 8 chains, and the
four-state reset check passes on the patched RTL and the changed netlist.
