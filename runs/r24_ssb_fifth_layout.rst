Run 24: release 1.2, the repeater count and the fifth layout of the metal change
================================================================================

Run 23's layout met every sign-off target but slew. 48 pins at ss and 12 at
tt were over 0.5 ns, and setup at ss was met by 0.0018 ns on
``best_metric[1]`` through the metric check into ``u_xcheck.agree``. Before
we changed the layout again, we counted what each slow net of the change
needs and what the spare groups still hold. The fifth layout then takes
every fix that the count supports. It is the last metal-only layout of
release 1.2.

The count
---------

``scripts/ssb_slew_count.py build/signoff/e5acq-ssb --out build/ssb/count``
reads run 23's sign-off output: the exported database, the ss SPEF and the
setup report. It times every net with a pin on a spare in use, takes the
routed wire of each net over 0.45 ns (the layout stage's margin) from the
DEF, and walks the route from the driver to each load. A repeater is needed
wherever the last driver's reach ends. A ``buf_2`` or ``inv_2`` takes about
150 um of these routes and the stage steps 130 um between repeaters. Other
drivers take wire in proportion to the load at which their ss Liberty table
reaches 0.45 ns (``buf_2`` 57.7 fF, ``inv_2`` 61.5, ``mux2_1`` 31.2,
``nand2_1`` 27.2, ``xor2_1`` 11.5, ``dfrtp_1`` 31.9, ``maj3_1`` 27.5). At
each hop point the free spares within 60 um are counted (130 plus 60 is the
stage's longest hop), and one is taken: a free ``buf_2`` or ``inv_2`` if one
is there, else a ``mux2_1`` or a ``nand2_1``, which can buffer or invert
with their inputs joined. A repeater that one net takes is not offered to
the next. The hop columns give the count at each hop point, separated by
slashes.

============================ ========= ===== ======= ===== ====== ======= ===== ==== ===== ===== ====== ======= ======
Net                          Driver    Slew  Wire um Loads Pin fF Wire fF Reach Hops buf_2 inv_2 mux2_1 nand2_1 Closes
============================ ========= ===== ======= ===== ====== ======= ===== ==== ===== ===== ====== ======= ======
u_xcheck.one_side_raw_0      xor2_1    1.048 103     1     4.6    27.3    30    2    0/0   0/0   2/1    1/0     logic
u_xcheck.take_a_0            inv_2     1.033 505     6     18.5   126.2   150   2    0/0   0/0   0/0    0/0     no
u_xcheck.phase_a[2]          sedfxtp_1 1.001 245     2     4.3    66.7    78    2    0/1   0/2   0/2    0/3     no
ssb_relay_21                 inv_2     0.791 394     1     1.9    108.3   150   3    0/0/0 0/0/0 1/0/0  1/0/0   no
ssb_relay_63                 inv_2     0.713 369     1     1.9    97.8    150   3    0/0/0 0/0/0 2/2/0  0/1/0   no
u_xcheck.phase_b_next[5]     mux2_1    0.612 162     1     1.8    41.9    81    1    0     0     0      0       no
ssb_relay_16                 buf_2     0.610 282     1     1.9    77.5    150   2    0/0   0/0   2/0    1/0     no
ssb_relay_1                  buf_2     0.594 252     2     6.4    71.4    150   2    0/0   0/1   0/1    0/2     no
u_xcheck.phase_a[1]          sedfxtp_2 0.560 244     4     15.3   55.2    141   1    0     0     3      2       logic
u_xcheck.phase_a[3]          sedfxtp_2 0.546 243     4     12.5   56.1    141   2    0/0   0/0   0/2    2/1     logic
u_xcheck.sideband_rule_0[1]  dfrtp_1   0.542 139     1     1.8    37.6    83    1    0     0     0      1       no
ssb_relay_23                 buf_2     0.541 253     1     1.8    68.6    150   1    0     0     0      0       no
ssb_relay_35                 buf_2     0.530 279     1     1.8    67.1    150   2    0/0   1/0   1/2    2/3     logic
u_xcheck.phase_differs_1     xor2_1    0.509 48      1     2.4    11.6    30    1    0     0     0      0       no
u_xcheck.one_side_n_0        inv_2     0.508 244     2     4.2    65.4    150   1    0     0     2      1       no
_043711_                     maj3_1    0.504 109     2     4.8    26.7    72    1    0     0     1      0       no
ssb_relay_28                 inv_2     0.501 269     1     4.6    64.8    150   1    0     0     0      0       no
ssb_relay_33                 buf_2     0.497 259     1     1.9    62.6    150   1    0     0     3      1       no
ssb_relay_51                 inv_2     0.485 269     1     1.9    65.8    150   1    0     0     1      1       no
ssb_relay_61                 buf_2     0.480 218     1     4.6    57.4    150   2    0/0   0/1   2/1    2/3     logic
u_xcheck.take_a_n_raw_0      nand2_1   0.478 95      2     6.4    22.8    71    1    0     1     1      2       logic
ssb_relay_40                 buf_2     0.476 209     1     4.6    57.1    150   1    0     0     0      1       logic
ssb_relay_14                 buf_2     0.475 211     1     1.8    59.7    150   1    0     0     4      2       logic
u_xcheck.sideband_rule_0[0]  dfrtp_1   0.465 121     1     1.8    31.7    83    1    0     0     2      1       no
ssb_relay_5                  buf_2     0.463 175     4     9.7    50.2    150   1    0     0     0      0       no
ssb_relay_19                 buf_2     0.461 202     1     4.6    54.9    150   1    0     0     1      3       logic
============================ ========= ===== ======= ===== ====== ======= ===== ==== ===== ===== ====== ======= ======

The 26 nets need 38 repeaters. A free ``buf_2`` or ``inv_2`` is within reach
of 4 hop points, only a logic spare of 14, and nothing of 20. The routed
two-pin nets are 1.01 to 1.31 times the Manhattan distance between their
pins, with 0.23 to 0.29 fF of wire per um.

The metric-check path, from sign-off's setup report::

   _107894_/X            maj3_1   load 24.8 fF  slew 0.405  delay 0.641
   spare_108_nand2_1_2/Y nand2_1  load 14.6 fF  slew 0.272  delay 0.397
   spare_108_nand2_1_0/Y nand2_1  load 10.4 fF  slew 0.210  delay 0.283
   spare_108_inv_2_0/Y   inv_2    load 13.1 fF  slew 0.081  delay 0.154
   _108153_/X            and2_1   load  9.1 fF  slew 0.118  delay 0.350
   slack 0.0018 ns

None of its nets is over the margin, so it needs no repeater, and it could
not take one, because a ``buf_2`` costs 0.15 to 0.3 ns. The gating cells of
group 108 are 50 to 80 um from the comparator's ``maj3`` outputs, and so is
every other free ``nand2_1``.

Conclusion of the count. No net of the change closes with the ``buf_2`` and
``inv_2`` left in place: the groups along the cross-check and the
reported-phase chains were emptied by run 23. Nine nets could close with
logic spares, which take hops of about 70 to 80 um in place of 130.
Seventeen cannot close with the cells in place: the select net ``take_a``,
the chains from ``phase_a`` to the reported-phase muxes and from the working
copy to the rule flops, and the weak drivers whose nearest free repeater is
beyond their reach. Two of the worst nets need no repeater at all, only a
different placement: the ``xor2_1`` of ``one_side`` (reach 30 um) drove an
inverter in another group 103 um away, and ``phase_a[2]``, a
``sedfxtp_1``, drove its first repeater 182 um away while a ``buf_4`` of the
released logic already carries the same signal beside it. The count also
lists the released cells that the change left driving nothing near the
cross-check: the comparator gates ``_068142_`` (``xor2_1``), ``_068143_``
and ``_068144_`` (``xnor2_1``), and the metric check's former nor
``_108152_``.

The fifth layout
----------------

The ideas of run 23 and the count were judged on the layout stage's own
timing (ss and ff, updated kit, 0.45 ns margin), one build each::

   make ssb     (eco/ssb_change.tcl, 8 threads)

=============================================================== =========== ====== ======= ====
Build                                                           Setup at ss Slew   Worst   Kept
                                                                            misses slew
=============================================================== =========== ====== ======= ====
Fourth layout (run 23)                                          -0.127 ns   71     1.09 ns
Decode as one unit, ``phase_a[2]`` at its released ``buf_4``    -0.135 ns   54     0.75 ns yes
Slew repair: a repeater where the routed wire passes a group    -0.135 ns   54     0.75 ns yes
Released comparator gates reused, metric check as one ``a21oi`` -1.177 ns   58     1.21 ns no
``mux2_1`` with joined inputs as repeaters in the slew repair   -0.129 ns   58     1.16 ns no
Released buffer only where no repeater lies within 40 um        -0.137 ns   50     0.88 ns no
Muxes within 100 um of ``agree`` on ``take_a_n``                -0.139 ns   59     0.84 ns no
Lone ``inv_2`` allowed in every repeater chain                  -0.125 ns   59     1.16 ns no
=============================================================== =========== ====== ======= ====

Decode as one unit. Run 23 took each decode cell from whichever group held
one nearest the rule flops, so the flops, the gates and their drivers sat in
groups 95, 100, 108, 109 and 114. The fifth layout takes the two flops, the
two ``nor2_1`` for the negated rule bits (inputs joined, which leaves the
group's two ``inv_2`` for select drivers), three ``nand2_1`` (``one_side`` is
now a ``nand2_1`` of the two decoded terms in place of the ``xor2_1``) and
the four select drivers from group 95, chosen with the near select pins and
the clock leaf as targets. Where a ``phase_a`` flop of the smallest size
already drives a buffer of strength 4 or more, the reported-phase chain
starts at that buffer: ``phase_a[2]`` (1.001 ns in run 23) now starts at
``rebuffer11743`` (``buf_4``), whose net is at 0.488 ns. The same rule put
the ``phase_a[5]`` chain on ``rebuffer11747`` (``clkbuf_4``), at 0.542 ns;
taking the buffer only where no repeater lies within 40 um of the flop left
``phase_a[2]`` at 0.64 ns and the worst pin at 0.88 ns, so the simpler rule
stays. ``one_side_raw_0`` (1.048 ns) and
``take_a_n_raw_0`` are gone, and ``take_a_0`` fell from 1.033 to 0.592 ns
at sign-off. Decoding beside each cluster of consumers was not built: the
consumers sit in five groups for the reported-phase muxes and three for the
phase check, so both rule bits would run to all of them, which gives more
long nets than the two select nets it removes.

Released cells reused. None is reused in the fifth layout. The comparator
gates are ``xor2_1`` and ``xnor2_1``, which take about 30 um of wire. With
the phase-check gate and its driver taken from the group nearest the gate
and its loads, the three gates' nets came out at 0.53, 0.67 and 1.21 ns, and
the nearest free ``nand2_1`` or ``nor2_1`` to each gate is 18 to 64 um away.
The two comparator bits that are 1 under equal phases also need a ``nor2``
with ``one_side``, a fifth decoded select. The former ``nor2_1`` could join
the metric check only behind a further stage on each comparator output, so
it stays unused. In the same build the metric check was one ``a21oi_1`` on
the agree register's D (the later comparator output and its mask on the
and-inputs, a ``nand2_1`` of ``phase_ok`` and the other side's gate on the
or-input), which takes the later output through one cell in place of four.
The ``a21oi_1`` came from group 108, 60 um from the register, drove it at
0.74 ns slew, and the worst path into ``agree`` moved to the phase check at
-1.177 ns.

Logic spares as repeaters. What differed from run 23's trial was that a
``mux2_1`` with all three inputs joined was used only where no ``buf_2`` or
``inv_2`` was in reach and only on nets with more than 1 ns of setup slack.
It still made the slew worse: it takes 31 fF, so the half of the net it
drives was too long for it, and its three joined inputs load the net in front
of it. A logic repeater would need hops of about 70 um, which means more
cells than the groups along the chains hold.

Select split. Feeding the reported-phase muxes within 100 um of the agree
register from ``take_a_n`` with their inputs swapped brought ``take_a`` to
0.47 ns, but the repeaters that the chains took in the new order left 59
misses, worst 0.84 ns.

Lone inverters. Letting every chain take a single ``inv_2`` (and a second
one later to restore the sense), as the layout stage allows for quick nets,
used 52 repeaters in place of 61 but left longer hops: 59 misses, worst
1.16 ns.

Repeaters on the route. The slew repair now looks first for a ``buf_2`` or an
``inv_2`` pair within 30 um of the net's routed wire, between a quarter and
three quarters of the way to its far pins. In this layout it split one net,
with the same cell that the halfway rule would have taken.

Stage figures
-------------

=============================== =========== =========== ===========
Stage's own extraction, ss/ff   1.1 (spare) Fourth      Fifth
=============================== =========== =========== ===========
Setup at ss                     +0.103 ns   -0.127 ns   -0.135 ns
Hold at ff                      +0.131 ns   +0.132 ns   +0.132 ns
Slew (0.45 ns), load misses     0, 0        71, 0       54, 0
Spares used (repeaters)         0           109 (70)    100 (61)
Nets changed routed, others     0           167, 61     156, 67
moved
Router markers, antenna nets    0, 0        0, 0        0, 0
=============================== =========== =========== ===========

Spares used by kind: ``buf_2`` 41, ``inv_2`` 32, ``nand2_1`` 11, ``mux2_1``
7, ``dfrtp_1`` 4, ``xor2_1`` 3, ``nor2_1`` 2, from 29 groups (run 23:
``buf_2`` 44, ``inv_2`` 40, ``nand2_1`` 10, ``mux2_1`` 7, ``dfrtp_1`` 4,
``xor2_1`` 4). The metric check is built as in run 23; the stage's setup is
8 ps below run 23's on the same path, and sign-off's 0.4 ps.

Sign-off's timing and electrical checks
---------------------------------------

``signoff run signoff/e5acq-ssb.toml --only slack,electrical,clocks --out
build/signoff-try-ssb`` on the fifth layout (``6_final.def`` sha256
5bb24bfe...), with the patched netlist of ``make ssb-synth``::

   OPEN  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 37 pins over; worst spare_100_mux2_1_1/A1 0.7459 ns (at most 0.5)
         fail slew/shift/ss_100C_1v60: 37 pins over; worst spare_100_mux2_1_1/A1 0.7459 ns (at most 0.5)
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   figures: period_ns=9.3 setup_slack_ns=0.00143 hold_slack_ns=0.1243

Clock slew is 139.7 ps (limit 150) and port skew 0.185 ns.

=========================== ================= =================
Sign-off figure             Run 23 (fourth)   Run 24 (fifth)
=========================== ================= =================
Setup at ss                 +0.0018 ns        +0.0014 ns
Hold at ff                  +0.124 ns         +0.124 ns
Slew pins over 0.5 ns, ss   48                37
Worst slew at ss            1.048 ns          0.746 ns
Slew pins over 0.5 ns, tt   12                0
Capacitance misses          0                 0
Clock checks                13 of 13          13 of 13
=========================== ================= =================

The 37 pins are on 10 nets: the last hop of the ``phase_a[0]``
chain to its mux (0.746 ns, a 359 um hop where three repeaters are needed and
none is free), the chains ``ssb_relay_24``, ``ssb_relay_3`` and
``ssb_relay_22`` (0.510 to 0.634 ns), the select nets ``take_a_0`` (0.592
ns) and ``one_side_n_0`` (0.528 ns), ``phase_a[3]`` and ``phase_a[1]``
(0.572 and 0.544 ns), the released ``clkbuf_4`` that now also starts the
``phase_a[5]`` chain (0.542 ns), and the metric check's ``_043711_`` (0.504
ns), whose gate sits 107 um away in group 108 because the closer ``nand2_1``
of the group carries the critical side. Eight of them cannot close with the
cells in place or close only with logic spares. The other two,
``one_side_n_0`` and ``_043711_``, have one free ``inv_2`` in reach, which
would invert the select or the comparator output, and no second one to
restore it. The count of the fifth layout
(``scripts/ssb_slew_count.py build/signoff-try-ssb --out
build/ssb/count-fifth``) finds 15 nets over 0.45 ns needing 20 repeaters,
with a ``buf_2`` or ``inv_2`` in reach of 2 hop points.

Own checks
----------

``make ssb-check`` on the same build: the spare-use check passes cells (0
of 337,422 added, removed, resized or moved), tie nets, used spares (100,
each driven and loaded) and ties (2,200 unused spares still tied), and
leaves reach open as listed (3 logic spares beyond 150 um, worst 394.1 um,
as in run 23); floorplan 7 of 7, banned cells 0, instance change 0 of
140,196 against the spare-cell database and 609 of 140,000 (0.43%) against
the frozen one, scan shift on all 8 chains, and the four-state reset check
on the patched RTL and on the changed netlist pass. ``make ssb-equiv`` proves
the fifth layout's netlist equal to the patched RTL (from the named reset, as
in run 23).

Result
------

Slew stays open: 37 pins over 0.5 ns at ss, worst 0.746 ns, and none at tt.
What limits it is the count: the nets left need 20 repeaters and the spare
groups within reach hold 2 free ``buf_2`` or ``inv_2``. The fifth layout is
the last metal-only attempt. Not run on it: the whole sign-off (only its
slack, electrical and clock checks), the hand-off views and their check,
and CI.
