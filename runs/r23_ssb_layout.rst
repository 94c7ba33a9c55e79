Run 23: release 1.2, fourth layout of the metal change
======================================================

Run 22 left release 1.2 open on three sign-off items, all on the nets of the
metal-only change: setup at ss (-0.368 ns into ``u_xcheck.agree``), slew and
load limits (96 pins, 2 loads) and clock slew at tt on one leaf. The third
layout's worst path (stage extraction, ss) showed where the time went: the
rule register copy sat on a clock leaf 0.5 ns later than the decision
register's, its ``xor2_1`` drove 27 fF (0.83 ns, 0.90 ns slew), a ``buf_2``
and an ``inv_2`` carried ``one_side`` and its complement 0.12 pF to the
nand2 muxes in front of the comparator, and the existing comparator tree
then took 3.4 ns to the decision register. The metric gating's ``mux2_1``
on each comparator output cost 0.89 ns on a path that had 0.77 ns before the
change. The fourth layout (``eco/ssb_change.tcl`` at commit 7fb6bc4) changes
how the logic is built, not the RTL patch, which is the same.

What the fourth layout does
---------------------------

- Phase check. Under rules 1 and 2 the comparator compares ``best_phase``
  with itself, so every net of the phase comparator takes the value that it
  has with equal phases. The stage finds the comparator's nets from their
  fan-in (``phase_a`` and ``best_phase`` registers only), the points where
  they join other logic on the way to ``agree`` (five here), and the value
  of each with equal phases from the cells' Liberty functions on eight phase
  words. It forces each one there: where a strong cell (strength 4 or more)
  drives it on its way, it is taken from that cell's net (the two ``buf_8``
  that carry the east half of the comparator 350 um west); otherwise its
  ``xor2`` or ``xnor2`` source is built again from its two inputs with a
  spare ``xor2_1`` beside the pin it serves. A ``nand2_1`` with
  ``one_side_n`` and then an ``inv_2`` or ``buf_2`` give the forced net, so
  that a strong cell drives the wire. The 21 nand2 in front of the
  comparator and the ``one_side`` chains to its east half are gone.
- Metric check. ``pass = ~(fail_a & ~take_b) & ~(fail_b & ~take_a)``: two
  ``nand2_1`` gate the comparator outputs, a third joins them and an
  ``inv_2`` drives the decision register's and2, in place of the two muxes
  and the nor.
- Reported phase. The seven muxes sit beside ``phase_b``, where the late
  ``best_phase`` already runs, and take ``phase_a``, which has the whole
  cycle, through repeaters.
- One rule register pair, on the decision register's clock leaf, serves
  every select pin: the selects of the reported-phase muxes have slack to
  spare and take ``take_a`` however far they are. The working copy's and the
  rule register's resets come through a spare ``buf_2`` from the reset net
  with the least slew nearby, and every decoded select is driven by a
  ``buf_2`` or ``inv_2`` beside its gate.
- New pins join an existing net without repeaters only where the pin was
  placed beside it; in the third layout a whole net was marked so, which
  left far pins on it without repeaters.
- After routing, one round of slew repair times the routed change and
  splits each changed net over 0.45 ns at ss with a spare ``buf_2`` (or an
  ``inv_2`` pair) halfway to its new pins beyond 50 um, and routes those
  nets again.

Ideas judged on the stage's own timing while the fourth layout was written,
and left out:

======================================================================= ============= =================
Idea                                                                    Setup at ss   Slew misses
======================================================================= ============= =================
``a21oi``/``o21ai`` in place of the comparator's nand2 sources, muxes   -0.491 ns     131
beside ``phase_a``: the weak ``xnor2_1`` outputs then drove a spare
50 um away (1.16 ns), and ``best_phase`` crossed 500 um after its mux
Gating cells of one function taken one by one, from different groups    -0.600 ns     96
Muxes beside ``phase_b``, cells of one function from one group, a       -0.117 ns     71
second rule register cluster at x 840 um (sign-off: -0.142 ns at that
cluster's D, 56 slew pins)
Shorter repeater hops (100 um, limit 150): more hops beyond reach       -0.119 ns     92, 1 load
Three rounds of slew repair: more nets over the limit each round, and   not kept      not kept
5 router markers in the third
Logic spares with joined inputs as repeaters in the repair              -4.591 ns     105, 5 loads
======================================================================= ============= =================

The slew repair found 30 nets over 0.45 ns and could split only 5: every
spare ``buf_2`` and ``inv_2`` within reach of the others' halfway points was
already in use.

Stage figures
-------------

=============================== =========== =========== ===========
Stage's own extraction, ss/ff   1.1 (spare) Third       Fourth
=============================== =========== =========== ===========
Setup at ss                     +0.103 ns   -0.497 ns   -0.127 ns
Hold at ff                      +0.131 ns   +0.132 ns   +0.132 ns
Slew (0.45 ns), load misses     0, 0        120, 2      71, 0
Spares used (repeaters)         0           136 (88)    109 (70)
Nets changed, others moved      0           203, 65     167 routed, 61
Router markers, antenna nets    0, 0        0, 0        0, 0
=============================== =========== =========== ===========

The stage limits slew at 0.45 ns, against sign-off's 0.5 ns. ``make
ssb-equiv`` proves the fourth layout's netlist equal to the patched RTL.
``make ssb-check``: the spare-use check passes cells (0 of 337,422 added,
removed, resized or moved), tie nets, used spares (109, each driven and
loaded) and ties (2,191 unused spares still tied), and leaves reach open
(3 logic spares beyond 150 um, worst 394.1 um, against 7 and 605.7 um);
floorplan 7 of 7, scan shift on all 8 chains (lengths unchanged), and the
four-state reset check on the patched RTL and the changed netlist pass.

Sign-off
--------

``signoff run signoff/e5acq-ssb.toml --record`` on a development build of
commit 7fb6bc4, not a clean clone (the frozen, ECO and spare databases rebuilt
there from sources unchanged since run 22, the patched netlist from
``make ssb-synth``)::

   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 48 pins over; worst spare_108_inv_2_1/A 1.048 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 12 pins over; worst spare_108_inv_2_1/A 0.6083 ns (at most 0.5)
   SIGNOFF OPEN e5acq-ssb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

Setup at ss is met by +0.0017 ns, on the path from
``u_pm_engine.best_metric[1]`` through the E5b comparator and the metric
check's nand2s into ``u_xcheck.agree``; hold at ff is +0.124 ns, shift mode
+1.495 ns setup, IR drop 0.40% (7.25 mV), power 228.5 mW, port skew
0.185 ns. The capacitance and clock slew misses of run 22 are gone, and the
pending rows for setup and clocks were removed, as sign-off asks once
nothing fails under them. Slew over 0.5 ns stays open on 48 pins at ss and
12 at tt (96 at ss in run 22); the worst is the decoded ``one_side`` net,
whose ``xor2_1`` drives an inverter and a buffer in other groups, and the
rest are select nets and repeater hops that the slew repair found no free
``buf_2`` or ``inv_2`` near.

Not tried: a decode placed as one unit (gate and drivers from the cells
nearest each other), and repair with the spare ``mux2_1`` with all inputs
joined as buffers. The setup margin of 0.002 ns leaves no room for
a further stage on the metric path.

Hand-off
--------

``make handoff`` from the fourth layout and ``make handoff-check`` against
run 23's sign-off report: 36 passed, 0 failed (worst setup and hold within
0.004 ns of sign-off, tolerance 0.010; models within 0.009 ns of flat
timing, tolerance 0.025). ``make handoff-check-bad`` rejects its faulty
views (29 passed, 5 failed, as it must).

The kit-update ECO database
---------------------------

Run 22 lost the ECO database's sign-off to the memory fault after 13 passed
checks. In this run it was signed off again on the same development build,
alone, with the release bars (``signoff run signoff/e5acq-eco.toml
--release``)::

   SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults
