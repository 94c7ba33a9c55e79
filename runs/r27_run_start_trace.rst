Run 27: run starts against the path-metric engine
=================================================

Release 1.3 changes what a run start does to the window that the
path-metric engine is working on (interface specification, Collection).
This run traced the old behaviour on release 1.2's RTL with new testbench
steps, restored the R1 step's sweep, moved the R1 and R2 steps to the
release 1.3 rules, and checked all of them on the fixed RTL and on faulty
copies of the fix. The steps are in the release 1.3 testbench patch, which
``make rsfix-src`` applies before the RTL patch.

Steps
-----

Each point of a step ends a run that is collecting with a run start, a
``START`` after ``ABORT`` or a restart after an ADC reset, placed in a
chosen cycle. The cycle is timed from a ``RESULT`` of the same run (the
last word of a ``RESULT`` leaves nine cycles after its E5b best, and a
``START`` acts three cycles after it is accepted) or, for a window end,
from the adc_clk edge that writes the window's last sample into the FIFO.
The run that the point starts is the next point's run, so every point
costs one run up to its window. At each point the bench checks that the
old run's packets up to its ``EVENT`` are a prefix of the model's stream,
that the new run gives the stream of a run started from idle (the last
run of each chain is compared whole), what the point's target candidate
did, and the new run's ``STATUS`` at run sample 2,400 against the first
run of the chain.

============ ====== ===================================================================
Run          Points Placements
============ ====== ===================================================================
commands     13     R1: sideband case, run start from 2 cycles after candidate 2's E5b
                    best to 10 before it, with the rule changed at each point (2 to 1,
                    1 to 0, 0 to 2 and so on); the last point starts a rule 1 run one
                    cycle before the best (R2)
candidates   8      ADC reset 1 and 2 cycles after the first window ends; ``START``
                    after the ``EVENT`` of the ``ABORT``; candidate 7's E5b best one
                    cycle after the run start, in the final swap; the same for
                    candidate 2 after ``STATUS`` reads idle; ``START``, ``ABORT`` and
                    ``START`` back to back around candidate 3's best; a run start
                    while candidate 4's first E5a rows are on their way; ADC reset 8
                    cycles before candidate 4's E5b best, with reads in flight
metrics      1      run start 108 cycles after the ``RESULT`` of window 1, with reads
                    of the second window in flight
============ ====== ===================================================================

With ``+sweep=full`` the same steps step over every cycle of a group:
109 positions (a first-window group is 109 cycles) for R1 and for the ADC
reset against candidate 4, 10 positions around the window end, and 117
positions (a later-window group) in the metrics case. ``make rsfix-trace``
runs those sweeps on release 1.2's RTL and on the fixed RTL with the
engine's assertion counted rather than fatal (``+verilator+error+limit``),
and charges each assertion line to its point.

Release 1.2's RTL
-----------------

``make rsfix-trace`` (first window, sideband case, ``START`` after
``ABORT``; run start counted in cycles before candidate 2's E5b best):

============================ ========== ===========================================================
Run start                    Assertion  Outputs
============================ ========== ===========================================================
3 to 1 after, in its cycle   0          none; the best is judged in the old run, or by neither run
1 before                     0          the whole best is judged in the new run under the new
                                        rule: ``RESULT`` phase 37 (rule 1) where the old run's
                                        rule 2 gives 90, and the last run never reports
                                        candidate 2
2 and 3 before               0          a best of the rows left after the run start is judged in
                                        the new run and fails its rule, so nothing shows
4 and 5 before               0          the same best passes: an extra ``RESULT`` in the new run
                                        (E5b metric 660 for 1,490 at 4, phase 90 under rule 2 at 5)
6 to 10 before               5 to 1     rows on their way leave the running best open, and the
                                        new run's first E5a best is merged with them (metric
                                        1,490 for 274 at 8, candidate 0 reported under rule 1 at
                                        phase 90 at 7)
11 before                    0          one late row: E5a metric 740 for 274
12 to 105 before             0          none
============================ ========== ===========================================================

A point's own checks and the comparison of the run that it ends are made
at that point, while an effect on the run that it starts shows at the
next point. For example::

   FAIL cycle 14822549: run after run start 11 cycles before candidate 2's E5b best, rule 0 to 2 RESULT packet 0 at cycle 14820810: expected a4040000 030d0022 00000112 000005cf 0000001e seen a4040000 030d0022 000002e4 000005cf 0000001e
   FAIL cycle 16100000: run start 1 cycle before candidate 2's E5b best, rule 2 to 1: judged by neither run (1 RESULT, phase 37)

In the candidates case the final swap, the ``STATUS`` poll and the two
back-to-back starts behave as the first row of the table's "1 before":
candidate 7, 2 and 3 are each judged in the new run (or, back to back, in
the short run between the two starts) with their full bests. The run start
while candidate 4's first E5a rows are on their way (its E5a best is phase
5, metric 1,127) fires the assertion four times, and the new run's first
``RESULT`` is then candidate 1's: candidate 0 is not reported.

In the later window (metrics case) the assertion fires 1 to 5 times for run
starts 106 to 110 cycles after the ``RESULT`` of window 1, and no output
changes. The late steps change only the units' states, which the new run's
first window loads with zeros before its first step, and no late row
changed the new run's first best there.

Sample gaps
-----------

A sample gap alone reaches every one of these faults, because a restart is
a run start. An ADC reset whose restart falls 6 to 10 cycles before
candidate 4's E5b best fires the assertion 5 to 1 times, and one falling a
cycle before the best has the best judged in the new run. A restart in the
cycle in which the first window ends, or 1 or 2 cycles after, lets the
engine take up the old window in the new run. Its bests are judged there,
and in the candidates case the new run is already collecting when the
engine finishes, so that window's end also ends the new run: its
``EVENT`` code 0 is dropped behind the restart's ``EVENT``, and ``STATUS``
reads idle with ``pm_cycles`` 6,985::

   FAIL cycle 740079: ADC reset, restart 1 cycle after the first window ends: no RESULT of the window that ended (5)
   FAIL cycle 745773: ADC reset, restart 1 cycle after the first window ends: STATUS of the new run as from idle (words 1, 3 to 7: 00080000 5 2 0 6 6985, from idle 00080002 5 1 0 6 0)

Restarts 5 and 6 cycles after the window end fall in the first group of
the window that the engine took up 3 cycles after the end, and fire the
assertion once and twice.

With the smallest epoch a window lasts about 134,500 cycles and the engine
about 7,000 of them. A gap that falls at random in collection therefore
meets history reads in flight about once in 400 (5 cycles of each 109-cycle
group while busy), a late best about once in 1,700 (5 cycles after each of
16 bests) and a window end about once in 45,000. These are estimates from
the group and window lengths, not counted events.

Host-side wait
--------------

``STATUS`` word 1 gives the run's state, which is idle as soon as the
``ABORT`` has been taken, while the engine still runs its window. Polling
``STATUS`` until it reads idle therefore does not help: the candidates
point that does so still has candidate 2's best judged in the new run on
release 1.2's RTL. Waiting for the ``EVENT`` of the ``ABORT`` does help,
because that ``EVENT`` waits for the engine to stop: that point received
all seven ``RESULT`` packets of the window ahead of the ``EVENT``, and its
new run matched a run from idle, on both RTLs.

``START`` parsed in the cycle after an ``ABORT`` is refused with ``ERROR``
code 5, because the run still reads active then. The back-to-back point
leaves one cycle between them. The interface specification does not give
this latency.

Fixed RTL and bad copies
------------------------

Every point of the full sweeps passes on the fixed RTL with no assertion
line (``make rsfix-trace``: 109, 124 and 117 points in 16.2, 18.2 and 32.6
million cycles, 991 s), and so do the twelve runs of ``make rsfix-bench``.
On release 1.2's RTL the same sweeps print 15, 22 and 15 assertion lines.
``make rsfix-released-miss`` runs the sign-off points of the commands,
candidates and metrics runs on release 1.2's RTL and lists 21 failing
checks and 25 assertion lines (15, 7 and 3). It passes only while
``signoff/pending`` lists that miss.

``make rsfix-bench-bad`` builds six copies at -O0 and runs the candidates
run on each until its first failing check. Each fails on its own line:

====================== ================================================= ===========================
Copy                   Change                                            First failing line
====================== ================================================= ===========================
``late_steps``         ``step`` not gated by ``live``                    the step assertion, at the
                                                                         ADC reset 8 cycles before
                                                                         candidate 4's best
``stale_rows``         ``run_open`` cleared at the run start only        candidate 0 missing in the
                                                                         run after the stale-row
                                                                         point
``late_best``          ``best_valid`` not gated by ``live``              candidate 7 judged after
                                                                         the run start
``window_ready_taken`` ``window_ready`` not gated by the run start       old window's ``RESULT`` at
                                                                         the restart 2 cycles after
                                                                         the window end
``window_end_taken``   the delayed window end not cleared at the start   old window's ``RESULT`` at
                                                                         the restart 1 cycle after
``released_rtl``       release 1.2's RTL                                 as ``window_end_taken``
====================== ================================================= ===========================

It took 6 minutes 42 seconds with four threads.

Bench time
----------

Each pair of figures was run one after the other on this machine, serially
as sign-off runs them, with the release 1.2 bench on its own RTL (``make
ssb-bench``'s runs) and the release 1.3 bench on the fixed RTL (``make
rsfix-bench``). The first pair ran before the last change of the bench,
which moved one point of the candidates run and changed its length by 16
cycles. The machine was shared, so the seconds vary between the pairs while
the ratio stays at 1.7:

=================================== ================= ==================
Figure                              Release 1.2 bench Release 1.3 bench
=================================== ================= ==================
Twelve runs, core cycles            3,683,252         6,397,798
Twelve runs, seconds, first pair    50.1              85.5
Twelve runs, seconds, second pair   57.8              100.3
``commands``, cycles                1,348,189         2,625,617
``candidates``, cycles              149,091           1,309,893
``metrics``, cycles                 283,299           559,615
=================================== ================= ==================

The 40 s guidance cannot be met without dropping checks. The release 1.2
bench alone ran at about 73,500 cycles a second in the first pair, so 40 s
holds about 2.9 million cycles, fewer than its own 3.7 million. Each new
point needs one more run up to its window, at least 140,000 cycles (103
epochs of 128 chips at 20.46 Msps, the smallest configuration), and 22
points add 2.7 million cycles, about 37 s. The waits between points are a
few hundred cycles each, and the streams already end 128 samples after the
last dump.

Not run
-------

Sign-off's bench, coverage and mutant checks were not run on the new steps,
nor were the gate-level runs. The full sweeps run only in ``make
rsfix-trace``, and the bad copies only the candidates run. Each sweep
covers one group of one window: windows after the second, epochs longer
than 128 chips and gaps from a FIFO overflow were not traced, and the
probability figures above were not measured.
