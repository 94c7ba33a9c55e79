Run 20: release 1.2 specification, review and testbench
=======================================================

Release 1.2 adds the sideband rule, ``debug`` bits [3:2], as a patch in
``eco/ssb`` that ``make ssb-src`` applies to a copy of the frozen RTL,
testbench and model. This run covers the specification, the two review
passes and the patched testbench. The layout change is run 21.

Specification and review
------------------------

The interface specification gained the rule's values and outcomes, when it
takes effect, which phase the ``RESULT`` carries, and the two points left
loose by the release 1.1 bench, settled from the frozen RTL: a ``DWELL``
report held by the detector over an ADC restart still leaves, ahead of every
report of the new run, and ``STATUS`` word 6 counts only dwells whose scan
ends before the next epoch's last dump arrives.

The first review pass found three faults (R1 to R3 in the design review).
R1 changed the RTL: the reported phase is now taken into ``phase_b`` in the
decision cycle, so a ``START`` before the packet load cannot split phase and
decision. R2, a best on its way out at a run start that is judged in the new
run, is release 1.1's behaviour too. It was not fixed, because rule 0 must
report exactly as release 1.1, and the specification now states it. The plan
was then revised once more for timing (run 21): the rule's working copy moved
from the command decoder into the cross-check. The second pass over that
revision found five more (R4 to R8), all in the plan's text or in wiring
facts that the layout stage and the equivalence check now hold.

Testbench
---------

Sign-off allows twelve runs, so the new checks are steps inside existing
runs, and ``eco/ssb/design.json`` lists the same twelve. The new case
``tests/cases/sideband`` has four satellites: hypothesis 10 with both
sidebands strong and its E5a metric exactly at ``pm_threshold``, 22 with E5a
alone on phase 37 and E5b alone on phase 90, 34 with E5a below the threshold
and 46 with E5b below it. The model reports 10 under rules 0 and 3, 10, 22
(phase 37) and 46 under rule 1, and 10, 22 (phase 90) and 34 under rule 2.

============= ==============================================================
Run           New steps
============= ==============================================================
commands      read-back of bits [3:2] with [7:4] at 0; three runs under rules
              1, 2 and 3, each written just after the previous run's
              ``START`` and read back during it; a core reset in a rule 1
              run, with a ``START`` taken in the first ready cycle, ``debug``
              reading 0 and the next run matching rule 0; ``STATUS`` word 6
              after dwell 0; an ``ABORT`` during a scan
held_reply    word 6 after each of the three held runs (1, 2, 2)
adc_reset     word 6 across a restart in collection, and the order of the
              waiting reply, the restart ``EVENT`` and the held ``DWELL``
              report
============= ==============================================================

``make ssb-bench`` passed all twelve runs on the patched RTL in 34.8 s
(``commands`` 7.4 s, was 0.4 s) with the layout stage running beside it; the
frozen bench takes 29.0 s. On the frozen RTL only ``commands`` fails, on the
read-back and the rule 1 and 2 results. ``make ssb-bench-bad`` sees each of
seven bad inputs fail its own check: a wrong phase in the rule 1 and the rule
2 result files, rule 1 results where rule 0 is due, rule 2 written for rule
1, the frozen RTL, an RTL whose core reset keeps ``debug``, and an RTL whose
rule follows the register instead of its working copy.

Sign-off's function group on the patched design, ``--only
lock,design,bench,coverage,mutants`` with the layout stage running beside
it::

   PASS  bench        16 of 16 items passed, 63 s
           note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     8 of 8 items passed, 75 s
   PASS  mutants      2 of 2 items passed, 334 s

Coverage stayed at 100% of lines and branches, and the mutant draw at 27 of
30 (90%) with the control draw at 19 of 20 (95%), the same survivors as
release 1.1. That run was on the RTL patch before the working copy moved; the
whole sign-off of run 22 repeats it on the final patch.

Not done: the word-6 and ordering steps pass on both RTLs, and no bad input
of their own was made for them. The bench steps that the reviewers proposed
for R1 (``START`` swept over the E5b bests after an ``ABORT``) and R2 were not
written.
