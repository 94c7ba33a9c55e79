Run 34: release 1.5 sign-off
============================

Release 1.5's base-layer revision (``e5acq-abort-base``, run 33) was taken
to sign-off twice.

First, ``make signoff`` ran from a clean checkout of fb4d9d7 in a folder
where the lock check applies, with an empty HOME and build/ empty. It
rebuilt every database in 79 minutes on a loaded machine, found the five
earlier releases equal to their digests, and passed the project's own
checks, the hand-off check (36 of 36 items) and the hand-off check's bad
views. The sign-off itself failed one check::

    FAIL  design       13 of 14 items passed, 3 s
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL e5acq-abort-base (not signed off): 30 passed; failed: design; not applicable: rebuilt, levels, faults

Sign-off takes at most twelve testbench runs, and the ``abort_start`` step
had been added as a thirteenth. It now runs at the end of the ``commands``
run (commit 780a68d). Placed ahead of that run's run-start points, it broke
their timing (the first try of the change failed ``commands`` with a START
placed for a cycle already past), so it runs after them, with its watchdog
counted from its own start. The layout and every other input are unchanged:
the development build's DEF and synthesized netlist have the same sha256 as
the clean checkout's.

The second run signed off the development build in the project's folder,
where the lock check applies, from the sources of commit 780a68d. The whole
run took 42 minutes and passed the ``record`` check against the rows of
runs/signoff.csv::

    PASS  bench        16 of 16 items passed, 195 s
            note: the runs took 185 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 651 s
    PASS  frozen       7 of 7 items passed, 672 s
    PASS  gatesim      24 of 24 items passed, 1248 s
    PASS  mutants      2 of 2 items passed, 1444 s
    PASS  lvs          11 of 11 items passed, 1580 s
    PASS  drc          3 of 3 items passed, 2500 s
    SIGNOFF PASS e5acq-abort-base: 31 passed; not applicable: rebuilt, levels, faults

=================================== ======================= =======================
Figure (sign-off)                   Release 1.4 (run 32)    Release 1.5
=================================== ======================= =======================
Setup at ss, functional             +0.114 ns               +0.116 ns
Hold at ff                          +0.124 ns               +0.124 ns
Shift setup at ss                   +1.496 ns               +1.495 ns
Port skew, core clock at ss         0.183 ns                0.184 ns
Worst slew at ss                    0.373 ns (SRAM address) 0.373 ns (SRAM address)
Static IR drop, VDD                 0.40% (7.25 mV)         0.40% (7.25 mV)
Power, workload at tt               228.4 mW                228.4 mW
Coverage, lines and branches        100%, 100%              100%, 100%
Mutants, full and control draws     27 of 30, 19 of 20      27 of 30, 19 of 20
Frozen items against release 1.4    n/a                     7 of 7, 0 changes
DRC, LVS, antenna                   clean                   clean
=================================== ======================= =======================

Both runs gave these figures. The frozen check finds no change of placement, pins, pin order,
outline, clock tree, via4 or met5 against release 1.4's revision, and counts
61 cells added and none moved, resized or removed. The mutant draw keeps
release 1.4's survivors (``code_nco.code_chips`` and ``pm_engine.run_open``
never reset, a bit of a ``pm_acs`` sign compare stuck at 1, and
``history.hist_rvalid`` never reset in the control draw).

The five earlier releases match their digests after the clean checkout's
rebuild, release 1.4's against the digest written from run 32's report::

    DIGEST MATCH e5acq: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-eco: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-spare: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-ssb-base: DEF, GDS without dates and netlist as released
    DIGEST MATCH e5acq-mend-base: DEF, GDS without dates and netlist as released

After the second run, ``make handoff handoff-check`` in the project's folder
built release 1.5's views and checked them against its report: 36 of 36
items, setup and hold within 0.005 ns of sign-off at every corner and mode::

    PASS  setup:func:ss_100C_1v60  hand-off 0.115 ns, sign-off 0.116 ns, difference -0.001 (tolerance 0.010)
    PASS  hold:func:ff_n40C_1v95   hand-off 0.124 ns, sign-off 0.124 ns, difference +0.000 (tolerance 0.010)
    PASS  model:fast               101 ports, largest difference 0.002 ns (tolerance 0.025)
    handoff-check: 36 passed, 0 failed

Not run: ``make signoff-all``, and a second clean-checkout run with the
twelve-run bench. The clean checkout's own checks, digests and hand-off check
stand for the unchanged layout, and the development build's sign-off for the
changed bench.
