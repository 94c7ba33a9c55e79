Run 19: release 1.1
===================

We cloned commit 51b9362 into a fresh folder with an empty build, put the
locked limits beside it, and ran the release::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the frozen RTL, built the frozen database to GDS, copied and
updated the kit, ran the ECO, added the spare cells, ran the three sign-offs
whole with the release bars, then the project's own checks on every
database, the hand-off views of the spare-cell database, their check and its
bad-input test. It took 135 minutes (run 15 took 78 with two databases and
no hand-off) and ended with exit status 0. CI (``.ci/run`` with an empty
HOME on another clean clone of 51b9362, run beside the release's first half
hour) ended ``ci: 29 passed, 0 failed`` in 23 minutes.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS e5acq-spare: 31 passed; not applicable: rebuilt, levels, faults

The record check passed on all three. Its figures for ``e5acq-spare`` came
from an earlier whole run with ``--record`` on the first spare layout (the
stage of commit b44af26), which ended ``SIGNOFF PASS e5acq-spare: 30
passed`` with DRC in 2,777 s, and were committed in ``runs/signoff.csv``
(commit 1760e69). The second layout (commit b549147) is within the record's
bands: setup +0.114 against +0.103 ns, wire length 6.091 against 6.085 m.

Report lines
------------

.. code-block:: text

   e5acq-spare:
   PASS  frozen       4 of 4 items passed, 649 s
     cells_added 2415, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 373
   PASS  mutants      2 of 2 items passed, 843 s
     survivor 9 (all): rtl/code_nco.v:83: u_code_nco.code_chips is never reset
     survivor 25 (all): rtl/pm_acs.v:75: ... delta_plus_two_b[4] stuck at 1 ...
     survivor 28 (all): rtl/pm_engine.v:692: u_pm_engine.run_open is never reset
   PASS  lvs          11 of 11 items passed, 1555 s
   PASS  drc          3 of 3 items passed

   bench notes, e5acq / e5acq-eco / e5acq-spare:
     the runs took 41 s / 61 s / 50 s in all; over 40 s makes gatesim and mutants slow

Figures
-------

================================ ============== ============== ==============
Sign-off figure                  e5acq          e5acq-eco      e5acq-spare
================================ ============== ============== ==============
Setup at ss, func                +0.278 ns      +0.106 ns      +0.114 ns
Hold at ff, func                 +0.124 ns      +0.124 ns      +0.124 ns
Setup at ss, shift               +1.613 ns      +1.506 ns      +1.496 ns
Port skew                        0.181 ns       0.187 ns       0.185 ns
Static drop, VDD                 0.40%          0.40%          0.40%
Power at tt, workload            226.5 mW       228.4 mW       228.4 mW
Mutants, all and control         27/30, 19/20   27/30, 19/20   27/30, 19/20
Coverage, lines and branches     100%, 100%     100%, 100%     100%, 100%
Cells added, removed, resized    n/a            310, 114, 185  2,415, 0, 0
Nets rerouted against the start  n/a            2,350          373
================================ ============== ============== ==============

The frozen and ECO figures equal run 15's, so release 1.0 rebuilds as it
was. The spare-cell database gains 8 ps of setup on the ECO database's
worst path (``u_pm_engine.slot[0]`` to ``pilot_chips[12]``), which we did
not trace.

Own checks
----------

All passed. On the frozen and ECO databases they are run 15's: the routed
checks (no placement, grid, supply, unrouted-net, constraint, router or
antenna fault), the floorplan check (7 of 7), banned cells 0 of 140,209,
the instance change 609 of 140,000 (0.43%), scan shift through all 8
chains and the four-state reset check on the RTL and both netlists. On the
spare-cell database ``make spare-check`` gave:

.. code-block:: text

   PASS  groups           115 groups, 2415 spare cells
   PASS  control reach    2702 control registers, worst 99.1 um to a group, limit 100 um
   all 9 checks passed                       (spare check)
   all 7 checks passed                       (floorplan check)
   all banned 0                              (banned cells)
   changed 0                                 (instance change against the ECO database)
   Instance change: 609 of 140000 frozen standard cells, 0.43%   (against the frozen design, spares apart)
   SCAN PASS
   RESET_X PASS

Hand-off views
--------------

``make handoff`` built the views from the spare-cell database and ``make
handoff-check`` compared them with this run's ``e5acq-spare`` report:

.. code-block:: text

   PASS  gds                      the same bytes as .../spare/6_final.gds
   PASS  lef:keep-out             no obstruction or supply shape in x 2559 to 2859, y 0 to 300
   PASS  setup:func:ss_100C_1v60  hand-off 0.114 ns, sign-off 0.114 ns, difference +0.000 (tolerance 0.010)
   PASS  hold:func:ff_n40C_1v95   hand-off 0.124 ns, sign-off 0.124 ns, difference +0.000 (tolerance 0.010)
   PASS  hold:shift:ss_100C_1v60  hand-off 0.441 ns, sign-off 0.445 ns, difference -0.004 (tolerance 0.010)
   PASS  budgets:func:slow        107 ports, largest difference 0.220 ns (inputs 0.002, outputs -0.382 to +0.002)
   PASS  model:slow               101 ports, largest difference 0.009 ns (tolerance 0.025)
   handoff-check: 36 passed, 0 failed

``make handoff-check-bad`` then saw exactly its five faulty views fail
(``handoff-check: 29 passed, 5 failed``, "faulty hand-off views rejected as
expected"). The views, and what checked each, are listed in run 17's
record.

Not done
--------

- The spare-cell stage does not route the tie nets alone: 258 other nets
  over spares of the control groups are routed again (run 18).
- The sign-off's bench runs stayed over 40 s in all three whole runs (41,
  61 and 50 s), where they run beside other checks.
- ``make kit-margin`` and ``make clock-report`` were not rerun; the frozen
  layout is run 14's.
- The commits after 51b9362 change only documents and run records.
