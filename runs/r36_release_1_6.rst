Run 36: release 1.6 sign-off
============================

Release 1.6's metal-only database (``e5acq-pipe``, run 35) was signed off
with the release bars on the development build in the project's folder,
where the lock check applies, from the sources of commit 15fb74e. A
recording run of sign-off's figure checks (``--only
bench,size,placement,routing,power,slack,exceptions,constrained --record``,
8 passed, 11 minutes) wrote the database's rows into ``runs/signoff.csv``
first. A release run started ahead of it was stopped after its first checks,
because the record check needs those rows. The whole run then took
40 minutes::

    PASS  bench        16 of 16 items passed, 164 s
            note: the runs took 155 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 533 s
    PASS  frozen       6 of 6 items passed, 581 s
    PASS  gatesim      24 of 24 items passed, 1214 s
    PASS  mutants      2 of 2 items passed, 1428 s
    PASS  lvs          11 of 11 items passed, 1484 s
    PASS  drc          3 of 3 items passed, 2376 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS e5acq-pipe: 31 passed; not applicable: rebuilt, levels, faults

=================================== ======================= =======================
Figure (sign-off)                   Release 1.5 (run 34)    Release 1.6
=================================== ======================= =======================
Setup at ss, functional             +0.116 ns               +0.116 ns
Hold at ff                          +0.124 ns               +0.124 ns
Shift setup at ss                   +1.495 ns               +1.495 ns
Port skew, core clock at ss         0.184 ns                0.183 ns
Worst slew at ss                    0.373 ns (SRAM address) 0.373 ns (SRAM address)
Static IR drop, VDD                 0.40% (7.25 mV)         0.40% (7.25 mV)
Power, workload at tt               228.4 mW                228.4 mW
Coverage, lines and branches        100%, 100%              100%, 100%
Mutants, full and control draws     27 of 30, 19 of 20      27 of 30, 19 of 20
Frozen items against release 1.5    n/a                     6 of 6, 0 changes
DRC, LVS, antenna                   clean                   clean
=================================== ======================= =======================

The frozen check finds no change of the base layers, pins, pin order,
outline, via4 or met5 against release 1.5's revision. The mutant draw keeps
the same survivors as release 1.5 (``code_nco.code_chips`` and
``pm_engine.run_open`` never reset, a ``pm_acs`` compare bit stuck at 1, and
``history.hist_rvalid`` in the control draw). The worst setup path is still
the engine's ``slot[0]`` into its pilot chips, away from the change, and the
new gates' paths have over 2 ns of setup slack at ss in the change's own
timing (run 35). The record check found every figure within 2% of the rows
written before it.

``make handoff`` then built the views from this database, and ``make
handoff-check`` passed them against this report::

    PASS  setup:func:ss_100C_1v60  hand-off 0.115 ns, sign-off 0.116 ns, difference -0.001 (tolerance 0.010)
    PASS  hold:func:ff_n40C_1v95   hand-off 0.124 ns, sign-off 0.124 ns, difference +0.000 (tolerance 0.010)
    PASS  model:slow               101 ports, largest difference 0.009 ns (tolerance 0.025)
    handoff-check: 36 passed, 0 failed

Not run: ``make signoff-all``, and the full sweep of ``start_at_close``
(``+sweep=full``).
