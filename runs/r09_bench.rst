Run 9: testbench against the surviving mutants
==============================================

The mutant check stood at 24 of 30 against a bar of 26 after run 6. We drew
the mutants again on commit 791e33d and read the six survivors, strengthened
the testbench and its cases, and drew them again on commit d80b81e and on
commit f7bc59e, the last that touches the testbench or the cases (commit
890507c after it only tidies the case generator, whose output is unchanged).
The RTL and the sign-off configuration are unchanged, so the draw is the same.
The draws came from::

    signoff run signoff/e5acq.toml --only mutants --out build/signoff-mutA0
    signoff run signoff/e5acq.toml --only mutants --out build/signoff-mutA3
    signoff run signoff/e5acq.toml --only mutants --out build/signoff-mutA5

The last two give the same verdict for every mutant. The last report reads::

    FAIL  mutants      2 of 3 items passed, 548 s
            fail pending/all: nothing fails under the pending row e5acq:mutants:all: remove the row
    "86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent)"
    "90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)"

Both bars are met. The check still fails because the row
``e5acq:mutants:all`` in ``signoff/pending`` now has nothing under it and must
be removed.

================================ ================ ================ ========
Figure                           Before (791e33d) After (f7bc59e)  Bar
================================ ================ ================ ========
Mutants, all                     24 of 30         26 of 30         26 of 30
Mutants, control                 17 of 20         18 of 20         14 of 20
Mutant check wall time           504 s            514 s, 548 s
Bench runs                       11               12               12
Core cycles, all runs            2,412,738        2,437,357
``--only bench``, runs in all    64 s, 73 s       67 s, 68 s       40 s
Runs back to back, same load     50.0 s           47.6 s           40 s
================================ ================ ================ ========

The cycle counts are the sum of the ``core cycles`` lines of the run logs. The
two timed rows compare both commits minutes apart on the shared machine while
other work loaded it (load averages of 5 to 16): ``signoff run
signoff/e5acq.toml --only bench`` twice, which notes the runs' total, and each
commit's bench binary run over its own cases one run after the other. Each
figure moves by more from one measurement to the next than between the
commits, so we take the cycle count, 1% up, as the change. The 35 s of the
bench on an idle machine is not measured again here.

Survivors caught
----------------

``history.v:219`` was misread in run 6. The report names
``u_history.cand_rdata[77]``, which is bit 13 of the read data of history SRAM
5 (the array is flattened with element 0 at the top), not of SRAM 2. Only
the ``candidates`` case has six candidates, and its candidate 5 is the
satellite with the weak E5a, which is never reported, so its metrics never
reached the link. Bit 13 is bit 5 of the data Q byte, and clearing it raises
that candidate's E5a best metric from 231 to 261. The case now sets
``pm_threshold`` one above the weak metric, instead of half-way to the next
one, so any rise of it reports candidate 5. On a scratch copy with the bit
forced to 0 the ``candidates`` run fails with an eighth ``RESULT``
(``a4040005 004a002d 00000105 ...``), and the draw catches the mutant there.

``sync_2ff.v:15`` (``write_ack_sync`` stage 2 stuck at 1) lets the read side of
the sample FIFO leave its hold as soon as the synchronized write pointer reads
zero, without the write side's answer. That only goes wrong when a core reset
falls between two ``adc_clk`` edges with both pointers at zero and the first
sample is written at the next edge. The ADC side then sees the hold after that
write and zeroes its pointer under a read pointer of 1, and the core reads
about 30 stale words. The ``core_reset`` run now sweeps a 6 ns core reset over
one ``adc_clk`` period in 16 steps of 2.6 ns, each after a reset that leaves
both pointers at zero, and checks that no more samples are read than sent. On
a scratch copy with the mutant, the steps 2 to 15 ns after the edge read 118
to 142 samples against 116 sent. The design reads 113 to 115.

Survivors that are equivalent
-----------------------------

``pm_acs.v:75`` forces bit 4 of ``delta_plus_two_b`` in a signed compare
against zero, which only reads bit 11. Yosys proves the mutated ``pm_acs``
equal to the original (``equiv_make``, ``equiv_simple``, ``equiv_status``: 380
of 380 cells proven, with ``clk_gate`` as a black box). The same script with
bit 11 forced instead leaves ``take_minus_path`` unproven, so the proof does
see the compare.

``code_nco.v:83`` (``code_chips`` never reset) and ``pm_engine.v:692``
(``run_open`` never reset) cannot reach an output. A lane takes
``code_chips`` only with a valid sample, every valid sample in the bank
follows a read strobe after the reset, and every strobe rewrites
``code_chips``. ``run_open`` is only read when ``row_best_valid`` is set,
which needs a window of a run, and every run begins with ``run_start``, which
clears it. We checked both on a scratch copy with the two resets removed and
the original registers kept beside them, with an assertion on the code that
lane 0 takes at every valid sample and on ``run_open`` at every
``row_best_valid``. All twelve runs, with registers starting at all ones as
in the mutant runs, and four ``core_reset`` runs with the reset moved into a
window's path-metric work, passed. ``code_chips`` differed from the original
in 214 to 3,636 cycles and ``run_open`` in 203 to 1,601, and no assertion
fired.

Survivor left
-------------

``pm_acs.v:45``, unit 5 ``b_term[0]`` stuck at 0, is not equivalent. It moves
a boundary compare of phases 5, 30, 55 and 80 by 2, and the unit's delta by 2
after a crossing on one side only, so it shows only when the best path of a
reported candidate passes a boundary within 2 of a tie. We ran the unit's
delta arithmetic with the mutation on the model's history bytes, in a scratch
copy, for the cases and for over 200 variants of the ``metrics``,
``candidates`` and ``held`` cases (phase on unit 5, E5b
amplitude, ``bm_shift``, noise seed). No reported metric changed, because the
data-pilot term keeps the true path several steps clear of a tie at every
boundary. Catching it needs a case built for it, for example a noise-free
satellite with a weak pilot and chosen data bytes. That is not done.

Resets
------

A core reset now comes in collection with the stream running (as before), in
the middle of a ``WRITE`` and with a ``STATUS`` reply three words out on the
result link. The command taken in the first ready cycle must be decoded as a
header, every ``STATUS`` word after the reset is compared, and no packet of the
lost run may follow the release.

An ADC reset used to be followed by samples from its fourteenth edge only. The
second stream's first sample now comes with the first ``adc_clk`` edge after
the release and the rest from the twelfth edge, the first from which the
specification requires samples to be taken. A ``STATUS`` during the reset and
one after the first edge tell whether that sample was taken, and the restarted
run is compared with the model's run with it (``expect2.hex``) or without it
(``expect2_late.hex``). In every run so far the design discards it.

Result FIFO during search
-------------------------

The ``held_reply`` run holds ``res_ready`` low in search, fills the result FIFO
with two ``STATUS`` replies and lets a third wait from 100 samples before dwell
0 closes until 40 samples after dwell 1 has closed, 2,075 cycles against an
epoch of 12.5 us. The specification's outcome follows: ``cmd_ready`` stays low,
dwell 1 gives no ``DWELL`` packets, the satellite that appears in dwell 1 is
selected in dwell 2, and the whole run matches the model with dwell 1 left
unscanned. It passes.

The same hold one dwell later, across the scan of dwell 1, which selects
(``held_select``), fails on the design. The scan ends before the first
collected dump, so the specification's run is the plain one. The history,
however, is armed only after the epoch before that dump has ended, and it waits
for the end of that epoch, so collection never starts. The run stays in
collection with three candidates and gives no ``RESULT`` and no ``EVENT``::

    FAIL cycle 182995: no EVENT code 0 within 40000 cycles of the stream's end
    FAIL cycle 183295: held reply RESULT: 0 packets received, 3 expected
    FAIL cycle 183309: idle after the run and nothing dropped (00030002, 0)

Whatever the dwell, the epoch that the history waits for ends one epoch after
the selecting dwell closes, so any reply held for over an epoch across a
selecting scan loses the run this way. With a dwell of 1 that epoch is the one
of the next dwell, which the specification leaves unscanned. A scratch run that
holds the reply across the scan of dwell 0 for 2.2 epochs, past the first dumps
of dwell 2, also ends in collection without results. Those dumps overwrite
sums that the waiting scan has still to read, which most likely makes it
select the satellite for a collection whose first dump has passed. In both
cases the run's results are lost until an ``ABORT``, with no packet or count to
show it, and the specification does not say so. The RTL is frozen, so
``held_select`` stays in ``tb/run.sh`` as a listed failure, which runs after
the others and does not fail the bench. The sign-off takes at most twelve runs
and does not run it.

ADC reset against a sample read
-------------------------------

Running ``adc_reset`` with other seeds (``+seed=4`` and ``+seed=6``) fails at
the fourth or fifth restart, and the bench of commit 791e33d fails the same way
with ``+seed=4``, ``5`` and ``7``. The restarted run is one sample off the
model's. When the core sees the ADC reset in the cycle that strobes a word it
read just before, the sequencer raises ``run_start`` with that strobe, and the
front end takes the word, which was written before the reset, as sample 0 of
the new run. The specification has the restarted run begin with the first word
after the ADC reset. A scratch copy that printed the strobe at each restart
showed it set at exactly the restarts that fail.

The ``adc_race`` test steps an ADC reset over one ``adc_clk`` period in 25
steps, each in search with the stream running into it and sent again from its
start after the twelfth edge, and compares each restarted run's ``DWELL``
reports with the model's run of the ``held`` stream (``expect2.hex``). Restarts
4 to 8 fail on the design::

    FAIL cycle 105265: restart 4 DWELL packet 0 at cycle 17604: expected a5010000 00000007 seen a5010000 00000003

It is listed in ``tb/run.sh`` with ``held_select``. The ``adc_reset`` run
passes with the default seed, which ``tb/run.sh`` and the sign-off use, so it
does not hit the race.

``tb/run.sh`` now takes its build folder from ``BENCH_DIR`` (default
``build/bench``).
