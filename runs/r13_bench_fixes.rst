Run 13: testbench against the mutant draw after the late-selection fix
======================================================================

The two RTL changes of commit 29fb8f2 (a sample read just before an ADC reset
is dropped, and a candidate scan that ends too late selects nothing) moved the
mutant draw, and the check stood at 25 of 30 against a bar of 26. We read the
five survivors, added two directed checks and drew the mutants again. The RTL
and the sign-off configuration are the same in both draws::

    signoff run signoff/e5acq.toml --only mutants --out build/signoff-mut-a
    signoff run signoff/e5acq.toml --only mutants --out build/signoff-mut-b

The first ran on commit 4321bf4 with the polling change below in the working
tree, the second on commit 5ccae09. The second reads::

    FAIL  mutants      2 of 3 items passed, 478 s
            fail pending/all: nothing fails under the pending row e5acq:mutants:all: remove the row
    "90 % (at least 85), 27 of 30 caught (1 others proved equivalent)"
    "90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)"

Both bars are met. The check still fails because the row ``e5acq:mutants:all``
in ``signoff/pending`` has nothing under it now and must be removed.

============================== ============== ============== ========
Figure                         Before         After          Bar
============================== ============== ============== ========
Mutants, all                   25 of 30       27 of 30       26 of 30
Mutants, control               18 of 20       18 of 20       14 of 20
Runs in ``tb/run.sh``          14             14
Core cycles, all runs          2,693,476      2,701,113
All runs, C++ at -Os           44.4 to 46.2 s 37.9 to 41.2 s 40 s
All runs, C++ at -O2                          34.5, 34.9 s   40 s
============================== ============== ============== ========

Before is commit 4321bf4. After is commit 5ccae09 at -Os and commit 3627813,
which only changes the build, at -O2. The times are for ``tb/run.sh``'s list
run back to back on the machine that the layout runs share, the commits
interleaved test by test, three times at -Os and twice at -O2. The machine's
speed moved by more from one measurement to the next than the new checks cost,
so the cycle count (0.3% up) is the change that the checks make.

Bench changes since run 12
--------------------------

Commit 44f5fdc models a scan that ends after the epoch following its dwell
as selecting nothing, as the interface specification now says (Result FIFO
and ordering), and gives the held case the run with the reply held across the
scan of dwell 1 (``expect3.hex``). Commit 70cf63d compares ``held_select``
with that run. With the RTL of commit 29fb8f2, ``held_select`` and
``adc_race`` pass and now run in ``tb/run.sh``'s main list. They are not among
the twelve runs in ``design.json`` that the sign-off takes, so they do not
count in the draw, and the new checks went into runs that it does take.

Long waits (for an ``EVENT`` and for a run's expected packets) now look at the
received packets every 16 core cycles instead of every cycle. The monitor
records every packet with the cycle it arrived in, and every comparison and
printed figure reads those records, so no check depends on when the wait
notices a packet. The waits' deadlines move by at most 15 cycles against
tails of 2,000 and 40,000. A stream that stops up to 15 cycles (three
samples) later cannot add an expected packet, because every case stream ends
128 samples after the last dump that it must produce. Every run passes with
it, so we kept it (commit 77377f0). It takes about a sixth off the run time.

``tb/run.sh`` now compiles the generated C++ at -O2 instead of Verilator's
default -Os (commit 3627813). That alone takes about a tenth off and brings the
list under 40 s with some margin. The sign-off builds the bench its own way,
and its twelve runs took 60 s in all (``--only bench``, against 64 to 73 s in
run 9), which it notes as slow for gate simulation and mutants but passes.

Survivors caught
----------------

``detector.v:163`` forces bit 0 of the hold input of ``epoch_number``, so from
the first dump of an epoch on the register reads odd until the epoch is
complete. The history reads it only with ``epoch_done``, when it has just
been loaded, so only the scan's last state sees the change, where it compares
the register with the last epoch of the scanned dwell. A scan normally ends
well before the next epoch's first dump. It shows when the scan of a dwell
whose last epoch is even ends during the dumps of the next epoch: that epoch
has not ended, so the design must select, but the mutant takes the scan as
late and drops the selection. ``held_reply`` now runs the held stream a second
time and holds the scan of dwell 1 (last epoch 2) with a waiting ``STATUS``
reply from twelve reports before its end until a fifth of the dumps of epoch
3 are made (``info.hex`` word 14 gives the first). The scan ends at sample
1101, and epoch 3's dumps run from sample 1065 to 1139. The run must then be
in collection and match the model's run with no reply held, with the
``DWELL`` reports of dwells 0 and 1 alone. A reply has to do the holding,
because a report that finds the FIFO full with no reply waiting is dropped, as
specified. Our first try held ``res_ready`` alone and lost four reports. The
mutant fails it::

    FAIL cycle 156787: scan held into epoch 3 DWELL packet 150 at cycle 155718 beyond the 150 expected: a5010200 00000001
    FAIL cycle 156787: DWELL reports of dwells 0 and 1 alone, none dropped (225, 0 dropped)

``pm_acs.v:45`` clears bit 0 of unit 5's registered ``b_term`` (phases 5, 30,
55 and 80). The unit keeps ``delta`` = M+ - M- and compares it with twice
``b_term``, and it updates ``delta`` from twice ``b_term`` after a boundary at
which one metric crosses, while the metric sums use the true b. An odd b then
reads one low, so such a boundary leaves ``delta`` off by 2, and a later
decision that is a tie or won by 2 goes the wrong way and lowers a metric by
up to 2. On a satellite with data and pilot, the term c keeps the true path
tens of steps clear of every tie, which is why none of the over 200 variants
of run 9 showed it. In the ``candidates`` case the satellite at hypothesis 9
(phase 5) now sends its E5b data at 8% of its amplitude, so b and c stay near
zero, and five of its E5b boundary decisions at phase 5 are within 2 with an
odd b (the generator requires four). We replayed the unit's arithmetic with
the mutation on the model's history bytes in a scratch script: the E5b best
metric of that candidate falls from 423 to 421. Data shares of 4% to 10% all
show a change, and shares of 0%, 2% and 12% to 30% none. The satellites are
ranked anew, so hypothesis 9 is now candidate 4, and hypothesis 45 stays
candidate 5, one below ``pm_threshold``. The mutant fails the run::

    FAIL cycle 149092: candidates RESULT packet 4 at cycle 146159: expected a4040004 03050009 00000467 000001a7 0000000d seen a4040004 03050009 00000467 000001a5 0000000d

Before the draw we applied each mutant by hand to a scratch copy of the RTL
(``epoch_number[0]`` set in the branch of an incomplete epoch, and a copy of
``pm_acs`` with ``b_term`` taking b with bit 0 cleared in unit 5 alone). Each
failed its run on the same packets as above, and both runs pass on the RTL.

Survivors that change no output
-------------------------------

``pm_acs.v:75`` forces bit 4 of ``delta_plus_two_b``, which only feeds a
signed compare against zero, and that reads bit 11 alone. Yosys proves the
mutated ``pm_acs`` equal to the original (``async2sync``, ``equiv_make``,
``equiv_simple -seq 2``: 380 of 380 cells proven, ``clk_gate`` as a black
box). With bit 11 forced instead, one cell stays unproven.

``code_nco.v:83`` (``code_chips`` never reset) and ``pm_engine.v:692``
(``run_open`` never reset) cannot reach an output, as run 9 found. A lane
takes ``code_chips`` only with a valid sample, every valid sample follows a
read strobe after the reset, and every strobe rewrites ``code_chips``.
``run_open`` is read only with ``row_best_valid``, which needs a window of a
run, and every run begins with ``run_start``, which clears it. We checked
both again on a scratch copy with the two resets removed and the original
registers kept beside them, with an assertion on the code that lane 0 takes
at every valid sample and on ``run_open`` at every ``row_best_valid``. The
twelve sign-off runs, with registers starting at all ones as in the draw, and
four ``core_reset`` runs with the core reset moved to a moment when
``run_open`` is 1, all passed without an assertion. ``code_chips`` differed
from the reset copy in 214 to 3,652 cycles and ``run_open`` in 203 to 1,601.

The sign-off's own proofs of these three, each under a 20 s CPU limit, ended
without a verdict and left empty logs, so the draw keeps them as survivors.
The bar is met without them.

Not done
--------

The ECO configuration draws from the same RTL and benches but was not run
here. The pending row ``e5acq:mutants:all`` was removed in commit 62cdc48,
and run 15 draws the mutants again for both configurations.
