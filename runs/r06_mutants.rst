Run 6: coverage and mutants
===========================

The sign-off command's coverage and mutant checks ran on the bench of commit
71f3646 and again after the bench was strengthened (commit 16eeeba), each in
its own output folder. Coverage passed before and after, with four exclusions
of code that no input reaches (listed with their reasons in
``signoff/e5acq.toml``).

================= ============= ============= ===========
Figure            Before        After         Bar
================= ============= ============= ===========
Lines             99.44%        99.45%        90%
Branches          98.57%        98.98%        90%
Mutants, all      20 of 30      24 of 30      26 of 30
Mutants, control  15 of 20      17 of 20      14 of 20
Bench runs        10, 31 s      11, 35 s      40 s
Mutants wall time 691 s         779 s
================= ============= ============= ===========

The new ``candidates`` run (eight satellites after two dwells of noise, more
than eight hypotheses over the threshold, epoch phases spread over eight
path-metric units, one satellite with a weak E5a that must never be reported)
caught the dwell index at dwell 1, the E5a threshold in the cross-check, and
two add-compare-select mutants. Sweeping ABORT against an ADC reset caught the
abort-and-gap collision in the sequencer.

Survivors of the last draw:

=========================================================== ==================================================
Mutant                                                      Why it survives
=========================================================== ==================================================
``pm_acs.v:45``, unit 5, ``b_term[0]`` stuck at 0           changes only near-tie boundary decisions; a weaker
                                                            satellite on unit 5 fell out of the top eight
``history.v:219``, candidate 2 read data bit 13 stuck at 0  caught in one draw, survives after the case was
                                                            changed; the model shows different metrics for
                                                            candidate 2, not explained yet
``sync_2ff.v:15``, ``write_ack_sync`` stage 2 stuck at 1    needs a core reset swept against the first write
                                                            into an empty FIFO; not done
``pm_acs.v:75``, bit 4 of a signed compare stuck at 1       only the sign bit decides the compare
``code_nco.v:83``, ``code_chips`` never reset               written at every sample before any use
``pm_engine.v:692``, ``run_open`` never reset               cleared by ``run_start`` before any use
=========================================================== ==================================================

The mutant check stays open in ``signoff/pending`` at 24 of 30. The third row
is a real gap in the bench; the second is unexplained and stays listed until
it is.
