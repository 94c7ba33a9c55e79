Run 37: release 1.6 from a clean checkout, and the full sweep
=============================================================

Clean-checkout ``make signoff``
-------------------------------

``make signoff`` ran on a fresh clone of commit 187bc0b (release 1.6's
sources) with an empty ``build/``. It rebuilt every database, compared the
six earlier releases with their digests, signed off ``e5acq-pipe`` with the
release bars (the lock check applies), ran the project's own checks and
built and checked the hand-off views. It took 83 minutes (1:22:58), with
``make pipe-sweep`` (below) running beside it for about ten of them, and
ended with exit status 0::

    e5acq            DIGEST MATCH e5acq: DEF, GDS without dates and netlist as released
    e5acq-eco        DIGEST MATCH e5acq-eco: DEF, GDS without dates and netlist as released
    e5acq-spare      DIGEST MATCH e5acq-spare: DEF, GDS without dates and netlist as released
    e5acq-ssb-base   DIGEST MATCH e5acq-ssb-base: DEF, GDS without dates and netlist as released
    e5acq-rsfix-base rebuilt, neither compared nor signed off
    e5acq-mend-base  DIGEST MATCH e5acq-mend-base: DEF, GDS without dates and netlist as released
    e5acq-abort-base DIGEST MATCH e5acq-abort-base: DEF, GDS without dates and netlist as released
    e5acq-pipe       SIGNOFF PASS e5acq-pipe: 31 passed; not applicable: rebuilt, levels, faults

The sign-off's figures equal run 36's: setup at ss +0.116 ns (0.11573),
hold at ff +0.124 ns, shift setup at ss +1.495 ns, 228.4 mW, static IR drop
0.40% (7.25 mV), 85,689 synthesized cells, mutants 27 of 30 with the same
three survivors and ``history.hist_rvalid`` in the control draw. The
testbench's twelve runs took 169 s (155 s in run 36). ``make pipe-check``
found 9 spares used, ``make pipe-fault-bound`` 0 of 921,630 sites lost,
and ``make handoff-check`` passed 36 of 36 items::

    PASS  hold:func:ff_n40C_1v95   hand-off 0.124 ns, sign-off 0.124 ns, difference +0.000 (tolerance 0.010)
    PASS  model:slow               101 ports, largest difference 0.009 ns (tolerance 0.025)
    handoff-check: 36 passed, 0 failed

Full sweep at 15 and 22 lanes
-----------------------------

``make pipe-sweep`` (commit 95f85bd) runs the ``start_at_close`` step with
``+sweep=full``: run starts at offsets -6 to 8 from the closing dump's
arrival, by ``ABORT`` and ``START`` 1 to 3 cycles apart and by an ADC reset,
60 points. It runs on release 1.5's RTL and on the mend, each at
``N_LANES`` = 15 and 22 (H = 75 and 110), with the restart case that the
model writes for that H; at H = 75 that case equals ``tests/cases``. It took
6 minutes::

    released_rtl_15: failing points: 13 of 60
    mended_15: start_at_close passes as expected
    test start_at_close: 766 checks, 0 errors, 479996 core cycles
    released_rtl_22: failing points: 14 of 60
    mended_22: start_at_close passes as expected
    test start_at_close: 766 checks, 0 errors, 522668 core cycles

On release 1.5's RTL each failing point fails all three of the step's checks
(the ``STATUS`` that must read search with no candidates, no ``DWELL``
packet before the new run's dwell 0 closes, and the new run's packets),
at H = 110 as at H = 75. At 15 lanes the failing points are ADC-reset
offsets 1 to 4 and ``ABORT`` and ``START`` offsets 1 to 4 (1 cycle apart),
3 and 4 (2 cycles) and 3 to 5 (3 cycles); at 22 lanes 1 to 4, 2 to 5, 2 to
5 and 3 to 4. They differ from run 35's 44-point sweep by a cycle here and
there, because each point's ADC clock phase follows from the points before
it (design review, release 1.6, R1). No point at offsets -6 to 0 fails on
release 1.5's RTL.

CI
--

``.ci/run`` ran on a fresh clone of commit 95f85bd, with an empty HOME and
``CI=true``, after the clean-checkout sign-off had ended. It took 51 minutes
and ended with ``ci: 63 passed, 0 failed``. ``make pipe-sweep`` ran beside
the flow in 623 s with the same failing points as above.
