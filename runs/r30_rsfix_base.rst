Run 30: release 1.3 as a base-layer revision
============================================

The count of run 29 shows that the engine's four gates of the run-start fix
cannot be built from spares, so the fix goes into release 1.2's base-layer
database as new cells, as release 1.2 did. ``make rsfix-base``
(``eco/rsfix_base.tcl``) starts from a copy of ``e5acq-ssb-base``, finds the
registers by name and ``run_start`` by structure (the nand2 ahead of the
cross-check's decide register and its copies, 23 nets of their repeater
trees), and puts each new cell beside the pin it serves:

* ``live`` (an ``and2b``) beside ``busy``, from the nearest ``run_start``
  and ``busy`` nets,
* an ``and2`` with ``live`` on the D pins of ``step``, ``best_valid`` and
  ``run_open``,
* an ``and2b`` with ``run_start`` on the D pins of ``ready_delay[0]``,
  ``ready_delay[1]`` and ``window_ready``.

Every released cell is locked while the new ones are legalized and
repaired, and only the nets that the change touches are routed. The
stage's summary::

    cells added 10: and2_1 3, and2b_1 3, and2b_4 1, buf_2 2, buf_6 1
    nets routed 19, unrouted 0, other nets rerouted 29, router markers 0
    wire segments by layer: met1 181, met2 128, met3 55, met4 13
    antenna nets 0
    after setup_ss 0.098 hold_ff 0.132 slew_violations 0 cap_violations 0
    worst setup at ss through the change 2.233, block 0.098

================================= ==================== ====================
Item (stage's own timing)         Before               After
================================= ==================== ====================
Setup at ss, block                +0.099 ns            +0.098 ns
Hold at ff, block                 +0.132 ns            +0.132 ns
``step`` D, setup at ss           +6.932 ns            +2.717 ns
``best_valid`` D, setup at ss     +4.893 ns            +2.233 ns
``run_open`` D, setup at ss       +2.594 ns            +2.243 ns
``window_ready`` D, setup at ss   +6.771 ns            +4.560 ns
Slew and load misses              0                    0
================================= ==================== ====================

The block's worst path stays in ``pm_engine`` and does not pass the change.
``make rsfix-base-check`` passes: floorplan, 0 banned cells, 10 cells added
and nothing else changed against release 1.2's base-layer database, all
2,415 spares still tied, scan shift through the eight unchanged chains
(3,315 to 3,318 flops), and the four-state reset check on the patched RTL
and on the revised netlist. ``make rsfix-base-equiv`` proves the revised
netlist equivalent to the patched RTL. ``make rsfix-base-fault-bound`` finds
0 of the change's 126 stuck-at sites lost, and 0 of 921,070 in the block
beyond what release 1.2 already lost.

A sign-off run of the ``placement``, ``frozen``, ``electrical``, ``slack``,
``routing`` and ``power`` checks on the development build passed. Its
figures: setup at ss +0.112 ns (release 1.2: +0.113 ns), hold at ff +0.124
ns, shift setup at ss +1.496 ns, 228.4 mW::

    PASS  placement    4 of 4 items passed, 135 s
    PASS  frozen       7 of 7 items passed, 309 s
    PASS  electrical   19 of 19 items passed, 329 s
    PASS  slack        45 of 45 items passed, 331 s
    PASS  routing      6 of 6 items passed, 575 s
    PASS  power        4 of 4 items passed, 592 s

Not run
-------

The whole sign-off of ``e5acq-rsfix-base`` was not run. Its testbench,
coverage, mutants and gate simulation need release 1.3's patched testbench,
which is not yet in the tree, and its DRC, LVS, antenna, grid and IR
checks were not run. The hand-off
views were not built from it.
