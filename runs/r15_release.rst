Run 15: release 1.0
===================

We cloned commit 62cdc48 into a fresh folder with an empty build, put the
locked limits beside it, and ran the release::

    make signoff SIGNOFF_FLAGS=--release

It synthesized the frozen RTL, built the frozen database to GDS, copied and
updated the kit, ran the ECO, ran both sign-offs whole with the release bars,
and then the project's own checks on both databases. It took 78 minutes and
ended with exit status 0.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` is not applicable to ``e5acq`` because only the ECO configuration
freezes anything (pins, pin order and outline against the frozen database).
Neither configuration lists a hardened block, a rebuilt view or a fault of
its own.

What changed since run 14
-------------------------

Run 14 failed two checks on both configurations, ``mutants`` and ``record``.
Run 13 brought the mutant draw to 27 of 30, with two new checks in the bench,
and the pending row was removed. For the record, both configurations were run
whole with ``--record`` on the layout of commit 4321bf4, and the figures were
committed in ``runs/signoff.csv`` (commit eeb6119). Those runs gave
``SIGNOFF OPEN e5acq`` (only the mutant row open) and ``SIGNOFF PASS
e5acq-eco``. The RTL, the constraints and the flow are those of run 14, and
the layout came out the same: every figure below equals run 14's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 815 s
     90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
     90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  record       18 of 18 items passed, 0 s
   PASS  frozen       3 of 3 items passed, 544 s                  (e5acq-eco)
   PASS  drc          3 of 3 items passed                         (both)
   PASS  lvs          11 of 11 items passed                       (both)

The three survivors of the full draw are the ones that run 13 found to change
no output (``code_nco.code_chips`` and ``pm_engine.run_open`` never reset,
bit 4 of ``delta_plus_two_b`` stuck at 1). The control draw's survivors are
``detector.v:429`` (a constant bit in the ``run_start`` branch of
``scan_request``) and ``history.hist_rvalid`` never reset. We did not
analyze those two.

Figures
-------

.. code-block:: text

   e5acq      figures: synth_cells=85285 cell_area_um2=1.5572e+06 wire_length_um=6.0644e+06
              power_mw=226.54 setup_slack_ns=0.27807 hold_slack_ns=0.12399
   e5acq-eco  figures: cell_area_um2=1.5584e+06 wire_length_um=6.0675e+06
              power_mw=228.38 setup_slack_ns=0.10585 hold_slack_ns=0.12414

===================================== ================ ================
Figure                                Frozen           ECO
===================================== ================ ================
Setup at ss (sign-off)                +0.278 ns        +0.106 ns
Hold at ff (sign-off)                 +0.124 ns        +0.124 ns
Add-compare-select loop at ss         +0.270 ns        +0.279 ns
(ECO summary, new rules)
core_clk latency, min / max (router)  3.70 / 4.09 ns   3.68 / 4.09 ns
Setup / hold, router's own check      +0.115 / +0.137  +0.065 / +0.131
Banned cells                          270              0
Instances changed by the ECO                           609 of 140,000
Workload power at tt                  226.5 mW         228.4 mW
===================================== ================ ================

The ECO's own summary (``eco_summary.txt`` of the build) read the frozen
database with the new rules at +0.117 ns setup and +0.270 ns on the loop,
after replacing the 114 banned logic cells and the 156 ``clkbuf_16`` at
+0.095 and +0.279 ns with two slew misses, and after its repair of 110 cells
at +0.096 and +0.279 ns with none. The core_clk spread at the sinks went from
0.386 to 0.411 ns with the replaced tree buffers. The worst paths are the
ones that run 14's record lists.

Own checks
----------

Both routed checks pass (setup +0.115 and +0.065 ns by the router's timer, no
router marker, antenna net, unrouted net or unconstrained endpoint). The
floorplan check passes its seven items on both routed DEFs. The ECO netlist
holds no banned cell among its 140,209 instances. The instance change is 310
added, 114 removed and 185 resized, 609 of 140,000 frozen standard cells
(0.43%). The scan shift simulation passes on all eight chains of both
netlists (3,315 or 3,316 flops, 256 or 257 bits each, 0 errors), and the
four-state reset checks pass on the RTL and on both netlists.
CI (``.ci/run`` with an empty HOME) on a clean clone of commit f7c506c,
which differs from 62cdc48 in the CI script and records only, passed all 26
steps in 17 minutes.

Not run here
------------

The hand-off views (``make handoff``) were not built in this run. They were
built from the ECO database of commit 4321bf4 in the working checkout, which
has the same layout, and sign-off does not judge them. ``make kit-margin`` was not rerun, so the kit loss per path is
run 14's.
