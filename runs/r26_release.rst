Run 26: release 1.2 sign-off from a clean clone
===============================================

Run 26 cloned commit b50b672 into an empty folder and ran CI there with an
empty HOME (``.ci/run``), which built every database from the RTL, release
1.2's two included. The clone was then fast-forwarded to commit 1d880ad,
and then to 77040da. Those commits change only the Makefile's choice of
released and hand-off databases, the plan and ``runs/signoff.csv``, so every
database stayed up to date. It then ran

::

    make signoff SIGNOFF_NAMES=e5acq-ssb-base

which signed off the base-layer database with the release bars, ran the
project's own checks on every database and built and checked the hand-off
views of the base-layer database. Later commits change only documents and
records.

CI
--

``ci: 42 passed, 0 failed`` in 32 minutes 25 seconds. The new steps are the
base-layer stage (104 s), its own checks (67 s), its proof (58 s), both
stuck-at bounds (45 and 35 s) and the bound's bad inputs beside the flow
(19 s). ``make ssb-bench-bad`` beside the flow now builds ten faulty RTL
copies and took 1,936 s, which ends about when the flow does.

Verdicts
--------

The first release run of the base-layer database, at 1d880ad, passed 29
checks, DRC, LVS and mutants among them, and failed one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for e5acq-ssb-base: run once with --record, and commit it
    SIGNOFF FAIL e5acq-ssb-base (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

A run of its figure checks with ``--record`` (``--only
bench,size,placement,routing,power,slack,exceptions,constrained``) wrote its
16 figures, which commit 77040da holds, and the second release run passed::

    PASS  slack        45 of 45 items passed, 422 s
    PASS  electrical   19 of 19 items passed, 404 s
    PASS  frozen       8 of 8 items passed, 672 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  lvs          11 of 11 items passed, 1444 s
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS e5acq-ssb-base: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` has nothing to judge in a clone outside the project's folder, since
the locked limits are read from beside it. ``signoff lock`` in the
project's folder passes.

The metal-only database was then signed off without the bars in the same
clone (``signoff run signoff/e5acq-ssb.toml --record``), whose figures equal
run 24's in ``runs/signoff.csv``::

    OPEN  electrical   17 of 19 items passed
            slew/func/ss_100C_1v60 37 pins over; worst spare_100_mux2_1_1/A1 0.7459 ns (at most 0.5), spare_111_inv_2_1/Y 0.7452 ns (at most 0.5)
    SIGNOFF OPEN e5acq-ssb (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

A first try of it in the same make run was stopped to make room for the
base-layer database's second release run. The metal-only DEF of the clean
clone has the same MD5 as the development build's of run 24 (bcc39d8d), and
the base-layer DEFs are equal as well (c4714319).

Own checks and hand-off
-----------------------

After the sign-off, ``make signoff`` ran the project's own checks on every
database and passed them all, with the metal-only database's spare reach
open as listed:

* routed checks of the frozen and ECO databases, their floorplan, banned
  cells (0), instance change (0.43%), scan shift and four-state reset checks
* ``make spare-check``: control reach 99.1 um at most (limit 100)
* ``make ssb-check``: no cell added, removed, resized or moved of 337,422,
  scan shift and reset pass, and ``OPEN reach: 100 used spares from 29
  groups, 75 of them repeaters; logic spares at most 394.1 um from the logic
  they serve (limit 150)``
* ``make ssb-equiv`` and ``make ssb-base-equiv``: EQUIVALENT
* ``make ssb-base-check``: floorplan (chains 3,315 to 3,318), banned cells 0,
  72 cells added and none removed, moved or resized, every spare unused and
  tied (2,300 logic spares and 115 ties), scan shift and reset pass
* ``make ssb-fault-bound``: 1,334 of 921,120 sites (0.145%);
  ``make ssb-base-fault-bound``: 9 of 921,016 sites (0.001%)
* ``signoff validate`` of all five configurations

``make handoff`` then built the views of ``e5acq-ssb-base``, and ``make
handoff-check`` passed them against run 26's sign-off report::

    PASS  gds                      the same bytes as .../ssb-base/6_final.gds
    PASS  setup:func:ss_100C_1v60  hand-off 0.112 ns, sign-off 0.113 ns, difference -0.000 (tolerance 0.010)
    PASS  hold:func:ss_100C_1v60   hand-off 0.438 ns, sign-off 0.443 ns, difference -0.005 (tolerance 0.010)
    PASS  model:slow               101 ports, largest difference 0.009 ns (tolerance 0.025)
    handoff-check: 36 passed, 0 failed

``make handoff-check-bad`` rejected its five faulty views. The make run
ended with::

    == verdicts
    e5acq-ssb-base   SIGNOFF PASS e5acq-ssb-base: 30 passed; not applicable: lock, rebuilt, levels, faults
    hand-off views from e5acq-ssb-base (flow variant ssb-base)

Figures
-------

=================================== ==================== ===================
Figure                              Metal-only (run 24)  Base layers (run 26)
=================================== ==================== ===================
Setup at ss                         +0.0014 ns           +0.113 ns
Hold at ff                          +0.124 ns            +0.124 ns
Shift setup at ss                   +1.489 ns            +1.496 ns
Slew pins over 0.5 ns, ss / tt      37 / 0               0 / 0
Clock slew                          139.7 ps             115.4 ps
Port skew                           0.185 ns             0.185 ns
IR drop                             0.40% (7.25 mV)      0.40% (7.25 mV)
Power, workload at tt               228.4 mW             228.4 mW
Cells added, removed, moved         0, 0, 0              72, 0, 0
Nets rerouted (frozen check)        246                  582
Mutants, control draw               27 of 30, 19 of 20   27 of 30, 19 of 20
Bench time inside sign-off          76 s                 78 to 109 s
=================================== ==================== ===================

The testbench's runs took 78 s inside the release run and 109 s in the
record run beside other checks, against the 40 s guidance that the
sign-off notes. Not run here: the whole sign-off of ``e5acq``,
``e5acq-eco`` and ``e5acq-spare`` (their earlier verdicts stand, see the
README), and DRC density, which the sign-off does not check.

Hand-off rule
-------------

Before this round, ``make handoff`` built the views from the release 1.2
metal-only database, which was not signed off. The Makefile now names the
hand-off database in one place, as the newest one signed off with the
release bars, and the hand-off check reads that database's own sign-off
report. ``make handoff-unsigned`` builds views of another database into a
folder named for it, for inspection. ``make signoff`` signs off the released
databases with ``--release`` and the metal-only one without it, and ends
with a verdict line for each database.

================================ ============================== =============================
Item                             Before                         After
================================ ============================== =============================
Hand-off database                ``ssb`` (not signed off)       ``ssb-base`` (SIGNOFF PASS)
Hand-off check                   36 of 36 against run 23's      36 of 36 against run 26's
                                 OPEN report                    release report
Verdicts printed by make signoff last three lines of each log   one line per database at end
================================ ============================== =============================

Testbench and stuck-at bound
----------------------------

The patched testbench gained the R1 and R2 steps of the review table in its
``commands`` run, and ``make ssb-bench-bad`` seven faulty RTL copies, one or
more for each of the R1, R2, word-6 and ordering steps, each of which must
fail on its own check's line. The development sweep behind the R1 step also
stopped once on the RTL assertion "step before the group's state pairs were
loaded" in ``pm_engine``, with a ``START`` that took effect while history
reads were in flight. The step now avoids those cycles, and the README lists
the finding.

``make ssb-fault-bound`` and ``make ssb-base-fault-bound`` count the
stuck-at sites that each database leaves outside scan, against release 1.1's
netlist, and ``make ssb-fault-bound-bad`` checks the count on three small
netlists and its failure on ten bad inputs.

================================ ============================== =============================
Item                             Before                         After
================================ ============================== =============================
Bench steps for R1, R2           none                           one each, in ``commands``
Bad inputs of ssb-bench-bad      7, rejected                    14, rejected
``commands`` run, core cycles    633,678                        1,348,189
make ssb-bench                   35 to 37 s                     about 45 s quiet, 61 s loaded
Stuck-at sites outside scan      not counted                    1,334 of 921,120 (metal only),
                                                                9 of 921,016 (base layers)
================================ ============================== =============================

The bench times come from the development runs of the new steps, the bound
from CI's steps in run 26.
