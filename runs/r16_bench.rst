Run 16: testbench for release 1.1, control survivors and bench time
===================================================================

The RTL, the sign-off configuration and the mutant draw are those of release
1.0 (commit 62cdc48). Only the testbench, the case generator and the cases
changed: commit 93bd9f8 adds a check for one control survivor and brings
``held_select`` and ``adc_race`` into the sign-off's runs, and commit 5bed0fa
shortens the cases' idle lead. Commit 2836027 corrects the wording of the
design review. We drew the mutants before and after the change, and ran the
final checks on commit d90efac, which holds both::

    signoff run signoff/e5acq.toml --only mutants --out build/signoff-a-mut
    signoff run signoff/e5acq.toml --only mutants --out build/signoff-a-mut2
    signoff run signoff/e5acq.toml --only design,bench,coverage,mutants --out build/signoff-a-final
    signoff run signoff/e5acq.toml --only gatesim --out build/signoff-a-gates
    signoff run signoff/e5acq-eco.toml --only gatesim --out build/signoff-a-gates-eco

The first draw ran on commit f099bc5, the second on the tree that became
commit 5bed0fa, before it was committed. The final run reads::

    PASS  bench        16 of 16 items passed, 63 s
            note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 75 s
    PASS  mutants      2 of 2 items passed, 577 s
            note: survivor 110 (control): rtl/history.v:205: u_history.hist_rvalid is never reset
    "100 % (at least 90), 1265 of 1265 covered"
    "100 % (at least 90), 485 of 485 covered"
    "90 % (at least 85), 27 of 30 caught (1 others proved equivalent)"
    "95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)"

Gate simulation ran every run on the synthesized netlist and on the routed
netlists of both databases (rebuilt on the day of this run), from three random
starts and from all ones::

    e5acq:      PASS  gatesim      24 of 24 items passed, 474 s
    e5acq-eco:  PASS  gatesim      24 of 24 items passed, 435 s

Survivor caught: ``scan_request`` set at a start
------------------------------------------------

Mutant 103 inverts the constant in the ``run_start`` branch of the
detector's scan state machine (``detector.v:429``), so every ``START`` or
restart leaves ``scan_request`` set while the scan is idle. In idle the
request only makes spare reads of the power SRAM when its port is free, and
the first read of the next scan clears it. What changes is that first read.
The scan takes hypothesis 0 at once, without waiting for the previous
``DWELL`` report to leave. Such a report can only still be waiting at a new
run's first scan if a command reply holds the result link across the start,
because a report that does not fit with no reply waiting is dropped, and no
``START`` is taken while a reply waits. An ADC reset restarts the run
without a command, and the report source keeps its packet over
``run_start``.

``adc_reset`` now has a run on the ``held`` case, ahead of the
``adc_race`` steps, that does exactly that. It holds ``res_ready`` low with three ``STATUS`` replies once ten
reports of dwell 0 have arrived, resets the ADC side, sends the stream again
from the twelfth edge, and lets the replies go 40 samples after the restarted
run has closed its dwell 0. The interface specification keeps queued results
over an ADC reset and never drops a waiting dwell report, so after the
restart's ``EVENT`` the waiting report (hypothesis 11) must come first, then
hypotheses 0 to 74 of the new dwell 0, all as in the model's run, with
nothing dropped. The design passes::

    check ADC reset in the scan of dwell 0 (11 reports before it): ok
    check waiting report after the restart, then the 75 of the new dwell 0 (76 seen, 0 wrong): ok

On a scratch copy of the RTL with the constant set to 1, the run fails, and
the draw fails it the same way (``mutants/runs/103.log``)::

    FAIL cycle 172012: report 0 after the restart at cycle 170157: expected a501000b 00000003 seen a5010000 00000003
    FAIL cycle 172012: waiting report after the restart, then the 75 of the new dwell 0 (76 seen, 76 wrong)

The specification says that queued results are kept, and we take a report
held by its source as queued. It does not say so for a held report in as
many words.

Survivor that changes no output: ``hist_rvalid`` without reset
---------------------------------------------------------------

Mutant 110 drops the reset of ``hist_rvalid`` (``history.v:205``). The
register takes ``|read_pipe[1]`` at every edge, and ``read_pipe`` keeps its
asynchronous reset. When the core reset asserts, the register holds its old
value only until the first ``core_clk`` edge inside the reset, where it takes
0. The internal reset is released through two synchronizer stages, so that
edge always comes, and from it on the register equals the original. At that
one edge ``pair_valid`` and ``lead_pending`` are in reset themselves, and only
``last_word``, ``word_now`` and ``word_before`` in ``pm_engine``, which have
no reset, may load ``hist_rdata``. None of them is read before it is written
again. The two word registers load with every valid read and are used only
one cycle later with ``pair_valid``, and ``last_word`` is set to 0 when a
run's first window starts and by the lead read of every later window, which
makes no pair. So no output can change.

We checked this on a scratch copy with the reset removed and the original
register kept beside it, counting the edges at which the two differ. The
twelve runs, with registers starting at all ones as in the draw, passed and
differed at one edge each, inside the power-up reset. A scratch version of
``core_reset`` that puts the core reset into the history reads of the first
window (``hist_rvalid`` at 1) passed with seeds 1 to 5 and random starts, and
its full run after the reset matched the model. The two registers differed
at one or two edges, every one inside a reset. The draw's own proof of the
mutant ends without a verdict and leaves an empty log, so it stays a
survivor.

The two scenarios in the sign-off's runs
----------------------------------------

``held_select`` is now the third run of ``held_reply``, after the reply held
across the scan of dwell 0 and the scan of dwell 1 held into epoch 3, with
one power-up for all three. The ``adc_race`` steps follow the new run at the
end of ``adc_reset``, which loads the ``held`` case for them. Every check of
both stays as it was. ``design.json`` keeps its twelve runs, and
``tb/run.sh`` runs exactly those, in the same order. Its list of tests that
fail on the design was empty, so it is gone, and a failing run fails the
script.

We also tried one run of ``held`` with both holds, the second across the
scan of dwell 2, which would have saved a whole window. It changes what
``STATUS`` word 6 must read at the second hold. The RTL counts a dwell when
its scan ends in time, so dwell 0, whose scan the first hold delays past the
next epoch, is not counted and the word reads 0. The specification calls a
dwell complete when its last dump is in, which gives 2 (Status words, word
6, and Search). With no reading that both agree on, the ``held_select``
check of word 6 would have had no counterpart, so we kept the separate run.
Word 6 after a held scan is left for the specification to settle.

Bench time
----------

The runs spend their time streaming samples, 5.26 core cycles each. A run
that reaches a ``RESULT`` goes through a window of 100 epochs of at least 256
samples, about 135,000 cycles. The bench has eleven such windows (two each in
``workload``, ``metrics`` and ``held_reply``, one each in ``core_reset``,
``adc_reset``, ``backpressure``, ``stale`` and ``candidates``), and with the
65,536 samples of ``fullscale`` and the 32,766-sample epoch of ``max_epoch``
they make 2.0 million of the 2.36 million cycles. Most of the rest is the
search ahead of each window and the 25 ``adc_race`` steps (105,000 cycles).

Before this run, much of the rest was idle lead. The code generator idles
until sample ``search_offset``, which the generator drew at 4,745 to 5,991 in
the ``restart``, ``metrics`` and ``stale`` cases, and most runs on them
waited through that lead once or twice. ``commands`` ran the ``workload``
case, whose lead is 6,205 samples, twice. These cases now start their codes
300 samples in, and ``commands`` runs on ``restart``, which takes 348,000
cycles (13%) off the bench. The ``workload`` case keeps its lead, so its figures stay
comparable. A side effect is that the three random ADC resets in
``adc_reset`` now fall into the code search, where before they all came
during the idle lead.

Per run, with the seconds the fastest of two runs of each binary taken
alternately on the shared machine (``tb/run.sh``'s -O2 build, and sign-off's
own build from ``build/signoff-a-bench``):

=============== ========= ========= ========= ========= ========= =========
Run             Cycles    Cycles    Bench s   Bench s   Sign-off  Sign-off
                before    after     before    after     s before  s after
=============== ========= ========= ========= ========= ========= =========
workload          314,339   314,339      3.94      4.00      5.56      5.52
core_reset        228,074   171,055      2.83      2.21      4.02      3.31
adc_reset         250,322   274,344      3.37      4.11      4.95      5.00
adc_race          105,265                1.41
overflow           38,748    11,623      0.72      0.19      0.71      0.23
commands           87,245    23,845      1.10      0.33      1.47      0.43
backpressure      178,725   147,085      2.25      2.00      3.07      2.60
held_reply        156,770   307,547      2.02      4.06      3.51      5.49
held_select       150,852                2.18
metrics           306,675   283,299      3.87      3.62      5.37      5.23
fullscale         346,244   346,244      4.80      4.46      5.88      6.24
max_epoch         173,940   173,940      2.35      2.53      4.04      3.09
stale             214,823   156,423      2.70      2.07      4.21      2.87
candidates        149,091   149,091      2.02      1.97      2.90      3.27
All             2,701,113 2,358,835     35.55     31.55     45.69     43.28
=============== ========= ========= ========= ========= ========= =========

The sign-off columns before hold the twelve runs that sign-off took then
(2,444,996 cycles). The machine's speed moved by up to half from one run of
the same binary to the next, so the cycle counts are the firm figures.
``tb/run.sh`` took 34.4 s and 34.8 s for the whole list (``BENCH_DIR``
pointing at the same build), and the final run's bench check reports
45 s for its twelve runs.

The bench meets the 32 s aim only in the fastest measurement, and sign-off's
own runs stay over its 40 s guidance. At sign-off's 18.3 µs per core cycle
the eleven windows, ``fullscale`` and ``max_epoch`` alone take 36.6 s, and the
searches ahead of the windows are set by what each case tests. Getting under 40 s
needs runs that share a window between scenarios, which changes checks (see
above), so that is not done.

Mutant figures
--------------

=============================== ============== ============== ==============
Figure                          Before         After          Bar
=============================== ============== ============== ==============
Mutants, all                    27 of 30       27 of 30       85% (26 of 30)
Mutants, control                18 of 20       19 of 20       14 of 20
Survivors, all                  9, 25, 28      9, 25, 28
Survivors, control              103, 110       110
Runs in the sign-off            12             12             12 at most
Runs in ``tb/run.sh``           14             12
Core cycles, ``tb/run.sh``      2,701,113      2,358,835
=============================== ============== ============== ==============

Before is the draw on commit f099bc5, after the final run. The draw on the
tree of commit 5bed0fa gave the same figures as the final run.

Not run and open
----------------

The ECO configuration's bench, coverage and mutant draw were not run. They
take the same RTL and bench. Sign-off's twelve runs stay over its 40 s
guidance (43.3 s in the fastest measurement, 45 s in the final run). Two
points are left for the interface specification: whether a dwell report held
by its source counts as a queued result over an ADC restart, as the bench
takes it, and what ``STATUS`` word 6 counts after a held scan. The
``README.md`` still describes the 14-test list and the two scenarios outside
sign-off, and is not updated here.

Cost per cycle
--------------

After the cycle count, we looked at what each simulated cycle costs. Commit
d1f8d8b holds the one change that came of it. We profiled ``tb/run.sh``'s
build of ``fullscale`` with ``perf`` and the whole of ``stale`` and
``commands`` with callgrind, which counts instructions and calls exactly and
so does not depend on the load of the machine. Almost all the time is the
design's own evaluation. In ``stale`` the simulator's trigger computation,
active region and NBA region take 30%, 31% and 30% of the instructions, and
the resumption of timed and event-waiting processes takes 4.7%. The
testbench's own code (the result monitor, packet assembly, polls and
comparisons) is under 1%. Because the design has a gated clock for each
correlator slot, its trigger vector is long, and each time step computes it
about four times at about 2,300 instructions a pass. What a step costs is
fixed by the RTL, and what the testbench sets is how many time steps there
are.

Before the change a core cycle had 2.63 time steps: the two core_clk edges,
the two adc_clk edges and the sample drive 2 ns after the rising adc_clk edge
(0.57 per core cycle together), and the poll wakeups 1 ns after a rising core
edge (one in 16 cycles). The sample drive was the only step that the
testbench added on every sample. Samples now change at the falling adc_clk
edge, a step that exists anyway. The design captures them at the next rising
edge as before, so every run checks the same thing. In the ``core_reset`` and
``adc_race`` sweeps a sample is on the pins at the rising edge in the same
way, and the reset positions are the same.

=================================== ================ ================
Figure                              Before           After
=================================== ================ ================
Time steps, ``stale``               411,475          381,725
Trigger passes, ``stale``           1,577,023        1,517,509
Instructions, ``stale``             11.72 billion    11.46 billion
Instructions, ``commands``          1.891 billion    1.851 billion
Core cycles, twelve runs            2,358,835        2,358,895
Checks, twelve runs                 515              515
=================================== ================ ================

The instruction counts fell by 2.2%. The core cycles moved in three runs
(``core_reset`` +47, ``adc_reset`` +16, ``held_reply`` -3), because a test
that starts or stops the stream between the rising and the falling edge now
moves its first or last sample by one ADC period. Every run prints the same
number of checks (10, 72, 174, 9, 175, 8, 33, 6, 6, 6, 10 and 6 in the order
of ``design.json``).

We timed the twelve runs of both binaries of each build, taken in turn, on
the shared machine. The ``tb/run.sh`` columns are its -O2 build (the before
binary run by the same loop). The sign-off columns are the sign-off's own
builds from ``build/signoff-a-final`` and ``build/signoff-t-bench``, run with
the sign-off's command lines:

======= ========= ============ ============ ============ ============
Round   Load      Bench before Bench after  Sign-off     Sign-off
                                            before       after
======= ========= ============ ============ ============ ============
1       7.8       32.3 s       30.4 s
2       6.3       31.2 s       31.1 s
3       7.7       31.7 s       30.7 s
4       2.4       32.4 s       32.6 s       43.8 s       43.1 s
5       1.1       31.3 s       29.0 s       49.5 s       41.9 s
======= ========= ============ ============ ============ ============

The fastest figures are 31.2 s against 29.0 s in ``tb/run.sh``'s loop and
43.8 s against 41.9 s in the sign-off's builds, but the machine's speed moved by up
to 6 s between two runs of one binary, so only the instruction counts show the
gain firmly. ``tb/run.sh`` itself, run twice on the new tree at a load of 0.9,
took 30.9 s and 30.0 s. The sign-off's own runs of the new bench read::

    signoff run signoff/e5acq.toml --only design,bench,coverage,mutants --out build/signoff-t-final
    PASS  bench        16 of 16 items passed, 53 s
            note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
    PASS  coverage     8 of 8 items passed, 64 s
    PASS  mutants      2 of 2 items passed, 444 s
    "100 % (at least 90), 1265 of 1265 covered"
    "100 % (at least 90), 485 of 485 covered"
    "90 % (at least 85), 27 of 30 caught (1 others proved equivalent)"
    "95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)"

    signoff run signoff/e5acq.toml --only bench --out build/signoff-t-bench
    PASS  bench        16 of 16 items passed, 43 s

Two callgrind runs shared the machine during the first bench check. The
second ran at a load of 3.6 and gave no note, with 39.8 s of simulation in
its report (45.0 s in ``build/signoff-a-final``). The survivors are the same
as before (9, 25 and 28 of all, 110 of control).

The other candidates were left alone. Polling without the 1 ns step would
remove at most 2.5% of the time steps, and those steps change no input, so
they are the cheapest ones. Fewer event controls in the testbench would save
part of the 2.3% that the trigger schedulers take. The sign-off's build takes
about 40% longer per run than ``tb/run.sh``'s, and the bench cannot change
its options. So the bench now sits at the 40 s guidance on a quiet machine
and over it on a busy one. A margin needs fewer cycles or a cheaper design
evaluation, and not a cheaper testbench.
