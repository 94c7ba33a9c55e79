Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers
who had no part in the plan and worked only from the requirements and the
plan. They worked concrete cases through it and reported only faults they
could show. The table keeps each failing case, the fix that went into the
interface specification or the reason for none, and the test or
run that covers it. Bench runs are named by their ``+test`` value, model tests
are in ``model/test_model.py``, and run records are in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Branch metrics of up to 255 let a losing phase fall more than 32,768
       behind within two or three windows, and a 16-bit metric then wraps to a
       large positive value that beats the true epoch.
     - serious
     - The first fix (subtract the best and clamp at -7,168) was replaced after
       the second review (case S1). Each branch term is now limited to -5..5,
       so a metric moves by at most 15 a millisecond and stays within 30,000
       over 2 s. Nothing wraps and nothing is clamped.
     - model test of 20 windows with the losing phases far behind; bench
       ``metrics``
   * - 2
     - One common offset, taken from the stronger sideband, drags the weaker
       sideband's best metric under the threshold after a few windows.
     - serious
     - No offsets remain (see 1), so each sideband's metric is its own sum.
     - model test of unequal sidebands over 20 windows; bench ``metrics``
   * - 3
     - Neighbouring lanes dump one cycle apart; with five 32-bit words a lane
       reloads its dump register before the words have left, and the chain is
       95% busy.
     - serious
     - Four 40-bit words with a hypothesis tag, upstream first, the last dump of
       a lane waits, and the detector takes dumps in any order by tag. Peak
       load 80%.
     - bench ``workload`` at the peak sample rate (every dump's power in the
       dwell reports, one hypothesis traced)
   * - 4
     - With purely differential branch metrics both data-sign states gain the
       same, so they never differ.
     - minor
     - A same-millisecond data-against-pilot term, signed by the chips and the
       state, gives the data polarity.
     - model test of known data bits; bench ``metrics``
   * - 5
     - The rotator's output ignores the CORDIC gain; (-8, -8) turned onto an
       axis reaches 18.6, out of the 5-bit range.
     - minor
     - The gain is removed (factor 39/64) and the output saturates to -15..15.
     - model test of full-scale inputs; bench ``fullscale``
   * - 6
     - A core reset alone leaves the FIFO write pointer running, so the read
       side sees stale entries after the reset.
     - serious
     - Either reset empties both sides: each side holds its pointer at zero
       while it sees the other in reset.
     - bench core reset run with ``START`` in the first cycle after reset
   * - 7
     - An ADC reset during collection loses samples and moves the pilot phase,
       so both sidebands can agree on a wrong epoch.
     - serious
     - A sample gap or an overflow abandons the run and restarts the search,
       counted in the status.
     - bench ADC reset and overflow runs
   * - 8
     - The read-side reset reaches the running core asynchronously and can
       upset the front end's valid register, so lanes leave lockstep.
     - serious
     - The ADC reset enters the core as a synchronized level and clears the
       read side, the front end and the slot control synchronously.
     - bench ADC reset at random phases of the core clock; sign-off crossings
       check
   * - 9
     - Raising N_LANES to meet the cell estimate gives more hypotheses than the
       100 named.
     - minor
     - None. The requirements accept 10 to 22 lanes after trial synthesis, and
       each lane widens the search window without idle logic.
     - trial synthesis record in ``runs/``
   * - 10
     - The overflow count needs a crossing that the plan did not list.
     - minor
     - The overflow travels as the gap bit of the next FIFO word.
     - bench overflow run; sign-off crossings check
   * - 11
     - An epoch limit stated in samples (32,767 chips) overflows the 20-bit
       sums.
     - minor
     - The limit is stated in chips, 16,383 at most, and larger values are
       rejected.
     - bench ``max_epoch``; bench ``commands``
   * - 12
     - The lanes' regions hold only about 15 lanes at 55% although the total
       free area fits.
     - serious
     - Area is budgeted per region, no region above 65% at first placement.
     - first placement run record; ``scripts/check_floorplan.py``
   * - 13
     - The unused port-1 pins (clk1, csb1, addr1) face the die edge or another
       macro's back and cannot be tied.
     - serious
     - A placement-blocked 15 um channel along every port-1 edge.
     - routed run with no unrouted net and no router violation
   * - 14
     - Banned cells of the kit update at 2% would use most of the ECO's 10%
       instance budget.
     - minor
     - One-hot selects in the RTL and a cap of 0.5% in the frozen netlist.
     - banned-cell count in every synthesis and placement record; the ECO
       changed 0.43% of the instances (run 14)
   * - 15
     - The straps below the keep-out cannot be fed at both ends, so the
       metric SRAMs there hang on straps fed from the west only.
     - minor
     - Feed points only at strap ends outside the keep-out, and met4 stripes
       in the south-row gaps tie the cut straps to those above.
     - IR drop run with the real feed points

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The clamp of finding 1 erases evidence. Phase A gains 12,000 in window
       1 and B nothing; after the subtraction B is clamped at -7,168, gains
       8,000 in window 2 and wins with 832 against 0, though A's true sum is
       larger.
     - serious
     - Fixed. Branch terms are limited to -5..5 each after a right shift, so
       the sum over 2,000 ms fits 16 bits, and the subtraction and clamp are
       gone.
     - model test of 20 windows; bench ``metrics``
   * - S2
     - The data components' secondary codes (20 chips on E5a-I, 4 on E5b-I)
       are missing, so the data products change sign inside a symbol and sum
       to noise.
     - serious
     - Fixed. The data terms are signed by the codes 0x842E9 and 0xE, indexed
       by the phase, and the symbol lengths of 20 ms and 4 ms set the
       boundaries.
     - model test of known data bits; bench ``metrics``
   * - S3
     - The data-against-pilot product, read as a dot product, is zero on a
       real signal because pilot and data are in quadrature.
     - serious
     - Fixed. The term is the imaginary part of pilot times conjugate data,
       with the pilot leading by a quarter cycle, and test signals put the
       pilot in quadrature.
     - model test of the data sign; bench ``metrics``
   * - S4
     - The first dump after a start or a gap holds correlations from before
       it, so an aborted run's strong hypothesis can be selected in the next.
     - serious
     - Fixed. The first epoch flag after a start or restart only restarts the
       sums, and that dump is discarded.
     - bench ``stale``; model test of a restart

Release 1.2 review
------------------

The single-sideband change was reviewed by reviewers who had no part in it,
from the requirements, the specification and the change plan, with the frozen
RTL and the released spare-cell netlist to check its claims.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - A run under rule 1 is aborted in collection, and the engine goes on
       with its window. A ``START`` with rule 0 is parsed in the cycle in
       which a candidate's E5b best arrives. The candidate is judged under
       rule 1 (E5a passes, E5b at another phase), but the packet mux reads
       ``take_a`` a cycle later, after the working copy has changed, so the
       ``RESULT`` carries the E5b phase. Going from rule 2 to rule 1 gives the
       E5a phase of a candidate judged on E5b.
     - minor
     - Fixed as proposed: ``phase_b`` takes ``take_a ? phase_a : best_phase``
       in the decision cycle, and the reported-phase muxes sit at the D pins of
       ``phase_b[0..6]``.
     - equivalence of the changed netlist with the patched RTL (``make ssb-
       equiv``, sign-off's ``equiv`` and ``rtl``); bench ``commands``, R1 step:
       ``START`` one cycle after and one cycle before candidate 2's E5b best
       after an ``ABORT``, through the rule changes 2 to 1, 1 to 0, 0 to 2 and
       2 to 1, with the reported phase and the judging run checked each time;
       ``make ssb-bench-bad`` (``phase_at_load``)
   * - R2
     - A sample gap, or ``ABORT`` and then ``START``, lands within five
       cycles of the engine capturing the last row of a candidate's E5b
       group. ``run_start`` clears ``reported`` and stops the engine, but the
       rows already in its best pipeline still give an E5b best up to five
       cycles later, and ``cand_count`` keeps its value until the next scan.
       The new run then reports the old window's candidate (the best of its
       last row alone, because ``run_open`` was cleared) during its search,
       and marks that index as reported, so the new run's own candidate with
       that index is never reported. Release 1.1 has the same fault. Under
       rules 1 and 2 such a best passes on one sideband.
     - moderate
     - Not fixed in release 1.2. With the rule at 0 the block must report
       exactly as release 1.1, which has the same behaviour, so the
       interface specification (Collection) stated it. Fixed in release 1.3,
       whose run start drops the window in flight; its testbench moves the
       R1 and R2 steps to the new rules (run 27).
     - bench ``commands``, R2 step: the old window's candidate 2 is the new
       run's first ``RESULT``, equal to the model's packet, and the new run
       never reports its own candidate 2; ``make ssb-bench-bad``
       (``best_stopped_at_start``). The step starts the run one cycle before
       the best. Bests judged two to four cycles after a run start cover only
       the rows delivered after it, which the specification does not state
       (README, open items)
   * - R3
     - The working-register gate opens with ``scan_en``, so the two spare
       ``dfrtp_1`` load ``config_reg[11].value[2]`` and ``[3]`` on every shift
       clock and keep, in capture, what those bits held before the last
       shift edge. The plan says their state can only be set by a ``WRITE``
       and a ``START`` and that their faults need sequential patterns, which
       its own wiring note contradicts. They are also the only functional
       flops outside the chains, against full scan.
     - minor
     - The plan's Scan and test section now gives the flops' behaviour in shift
       and capture and lists them as the exception to full scan. The working
       copy has moved since (R6 gives the final behaviour).
     - ``make ssb-check`` scan shift (chains and lengths unchanged); the
       proposed check of the flops after shift was not written
   * - R4
     - The plan says the two register bits have D on a tie cell of their
       own. Bit 2 does, but the ``conb_1`` that ties
       ``config_reg[11].value[3]`` also drives the D pin of
       ``config_reg[11].value[5]``, which is in the ``READ`` select. If the
       change drives that tie net from command word bit 3, or removes the
       tie cell as unused, bit 5 follows bit 3. A ``WRITE`` of 0x0008 to
       0x0B then reads back 0x0028, where unlisted bits must read 0.
     - moderate
     - Only the D pin of ``value[3]`` moves; the tie cell and its net stay on
       ``value[5]``. The layout stage moves pins, never nets.
     - bench ``commands`` (random ``WRITE`` and ``READ`` of 0x0B with bits
       [7:4] reading 0); equivalence of the changed netlist with the patched
       RTL
   * - R5
     - The fix of R2 is in neither document. The mapping lists 27 cells and
       none of them gates the D pin of ``decide`` with ``window_busy``, and
       the specification (Collection) now says that a best arriving up to
       five cycles after a run start is judged in the new run and its index
       counts as reported. When ``ABORT`` and then ``START`` start a run
       within five cycles after the engine takes candidate 2's last E5b row,
       the old window's candidate 2 is reported during the new search and
       the new run's own candidate 2 is never reported. Under rules 1 and 2 one sideband is enough for this.
       The bench step proposed for R2 expects no such ``RESULT``, so it
       fails against the specification as written.
     - moderate
     - Not fixed, for the reason of R2. The specification keeps the sentence,
       because it states what the design does.
     - bench ``commands``, R2 step, which expects the ``RESULT`` that the
       specification states
   * - R6
     - The revised select is the net on the working gate's GATE pin, which
       does not contain ``scan_en`` (that enters on SCE). In shift the rule
       flops therefore load the debug bits only in the shift cycles in which
       the shifted queue, parser and sequencer flops happen to decode a
       ``START``, and hold otherwise. A load that keeps ``queue_count`` at
       0 leaves them as they were before the shift. The scan check proposed
       for R3 (the flops equal the debug bits before the last shift edge)
       fails on this wiring. In a one-capture pattern their state is then
       unknown, so ``take_a``, ``take_b`` and ``one_side`` are unknown, and
       the faults of the 5 decode cells, the 14 mux select pins, the 4
       gating cells and the stuck-at-0 faults of both "below threshold"
       compare outputs are lost as well, not only those of 2 flops and 2
       muxes.
     - minor
     - The plan states the shift behaviour. Coverage is not counted, because
       the project has no ATPG. The working copy then moved back to the command
       decoder's working clock with a pipeline register in the cross-check,
       whose flops load every cycle and so follow the chains' state.
     - not covered; the proposed scan check and the two-capture patterns were
       not written
   * - R7
     - The phase-check mux takes ``best_phase[i]`` as "the D net of
       ``phase_b[i]``". Once the reported-phase mux is on that pin, the D net
       is that mux's output, ``take_a ? phase_a : best_phase``. A phase-check
       mux wired to it compares ``best_phase`` with ``phase_a`` under rule
       1, so a candidate whose E5a best passes at phase 17 while the E5b
       best is at phase 40 is not reported.
     - minor
     - The layout stage finds every ``best_phase[i]`` net before it places a
       mux and checks the structure it relies on.
     - equivalence of the changed netlist with the patched RTL
   * - R8
     - The plan asks the equivalence check to pair the two spare flops with
       ``debug[2]`` and ``debug[3]``, but after the revision the working copy
       is ``sideband_rule`` in ``xcheck``. A pairing by those names matches
       the command decoder's working register, or nothing, instead of the
       flops that feed the decode.
     - minor
     - The plan now names ``u_xcheck.sideband_rule``; the equivalence checks
       pair registers by function, not by name.
     - equivalence of the changed netlist with the patched RTL

Rows R4 to R8 came from a second pass over the plan as revised after rows R1
to R3.

Release 1.3 run-start review
----------------------------

The run-start fix was reviewed by reviewers who had no part in it, from the
requirements, the specification and the fix plan, with the patched RTL and the
release 1.2 database (``e5acq-ssb-base``) to check its claims. Positions and
slacks below come from that database, timed at ss with its sign-off
parasitics. The engine simulations were short review runs of the patched
``pm_engine`` against a changed copy (400 windows, 217 run starts at random
cycles) and are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R9
     - The gate on the D pin of ``step`` changes nothing at the ports. The
       sequencer ignores ``step`` while ``busy`` is 0, and ``run_start`` wins
       over it in the cycle of the run start. Its only effect is on the
       simulation assertion "step before the group's state pairs were
       loaded". The copy without the gate gave the same outputs in every
       cycle and raised the assertion after 8 of the 217 run starts, each
       in slots 3 to 12 of a group whose reads had begun but whose last
       state load had not. The gate is also the one that cannot be placed
       as planned. The ``step`` flop sits at x = 1,806 um, y = 632 um, in a
       gap of the spare row, and the nearest spare cell is 215 um away,
       beyond the plan's 150 um and beyond the reach of a ``buf_2`` (about
       150 um of route, run 24).
     - minor
     - Proposed: drop the gate and qualify the assertion with ``busy``.
       Not taken, because the assertion stays as it is. The gate stays, and
       the count (run 29) moves the fix into the base layers, where a new
       cell can stand beside ``step``.
     - equivalence of the changed netlist with the revised patch; bench step
       (proposed): run starts in slots 3 to 12 of a group, first and later
       windows, with no assertion message
   * - R10
     - ``live`` cannot reach the ``best_valid`` and ``run_open`` gates with
       spare cells. ``busy`` and the only ``run_start`` net inside the
       engine lie at x = 1,800 to 2,000 um, while ``run_open`` is at
       x = 1,542 um and ``best_valid`` at x = 1,403 um, about 550 and 730 um
       of route away. The spare row holds no group between group 21
       (x = 1,578 um) and group 22 (x = 2,028 um), so no repeater chain can
       cross that 450 um gap. One ``buf_2`` hop over it loads about 120 fF,
       where the cell reaches 0.45 ns of slew at 58 fF (run 24). The plan's
       count of about 7 cells, each from a group within 150 um, therefore
       cannot be built, and the failure would be the slew that stopped the
       metal-only layouts of release 1.2.
     - moderate
     - Count the change before any layout, as run 24 did: the net, hops and
       reach for each new pin. The only way across the gap is a long branch
       from a strong released driver of the ``busy`` or ``run_start`` tree
       (the ``inv_8`` ``rebuffer91395`` at x = 1,991 um carries
       ``run_start`` there), and its added delay falls on ``busy``'s paths,
       which have 0.74 ns of setup slack at ss. If the count does not close,
       build a base-layer revision as for release 1.2. Done: the count (run
       29) finds the same gap and the fix becomes a base-layer revision.
     - ``make rsfix-count`` and its record (run 29); sign-off's slew on the
       revised database, not yet run
   * - R11
     - A sample gap restarts a run in collection after window 0 has been
       worked. The specification (Result packets) keeps word 7 at a restart,
       so a ``STATUS`` after it should still give the window's cycle count.
       ``pm_engine`` clears ``pm_cycles`` on ``run_start``, which
       ``seq_ctrl`` raises for a restart as well as for ``START``, so word 7
       reads 0. In the review run every run start in a worked window took it
       from 7,378 to 7,963 cycles down to 0. Releases 1.0 to 1.2 do the same.
       The model does not predict word 7 and the bench does not check it.
     - minor
     - Correct the specification: word 7 is cleared at every run start and
       word 6 only at ``START``. The RTL of four releases agrees on this,
       and Units and their interfaces (Detector, history and engine)
       already says "since ``run_start``". Done in the specification
       (Result packets), marked as corrected in release 1.3.
     - bench step (proposed): ``STATUS`` before and after a gap in
       collection, word 7 above 0 and then 0 until the next window ends
   * - R12
     - The new sentence that every ``RESULT`` after the old run's ``EVENT``
       "is the same as in a run started from idle with the same samples" is
       too broad, because a restart clears no packet source. With
       ``res_ready`` low and a ``READ`` reply waiting, an E5b best of the
       old run passes one cycle before a gap, and its ``RESULT`` is loaded
       and held behind the reply. If the link stays stalled until the new
       run's window 0 is judged, the new run's first passing candidate is
       dropped, counted and marked as reported, so it is never reported in
       that run. From idle it would be held and sent. A held ``DWELL``
       report likewise delays the new run's first scan (Result FIFO and
       ordering).
     - minor
     - Limit the sentence to runs in which no packet of the old run is
       still held by its source, and point to Result FIFO and ordering.
       Done: the sentence now holds for a link that takes every word.
     - text only, no test proposed

Cases worked and found clean: ``START`` and ``ABORT`` at every slot of a
group and in its step phase, a metric row half written, the final swap (the
last best leaves in slot 11 while ``busy`` is still 1), a core reset in mid
window, a restart in a busy window, ``START`` in the first cycle after reset,
two ``START`` commands back to back (the second gets ``ERROR`` code 5), all
four sideband rules around a run start (a best delivered one cycle before is
judged under the old rule and threshold, because the working copy changes
with the run start and the rule register a cycle later), window ends from
four cycles before to one cycle after the run start (the RTL drops exactly
those in the four cycles up to and including it, and a window that ended in
the cycle before those four keeps the engine busy for that one cycle), first
against later
windows (the first window of every run loads zeros and reads no metric), and
``STATUS`` word 1 and the ``EVENT`` order (a ``RESULT`` loaded in the cycle of
the run start holds the ``EVENT`` back). Nothing of the old run reaches a
judged best through ``lead_pending``, ``last_word``, the chip registers,
``term_count``, the metric SRAMs, the cross-check's held E5a best or
``run_window``. Stale history reads still step the add-compare-select units
for up to eight cycles, but every unit is loaded again before the next
window's first step. The paths through the nets that the gates load have at
least 0.74 ns of setup slack at ss (``busy``), with 1.07 ns on ``run_start``,
about 3.96 ns on ``side_complete`` and ``term_valid``, and over 6 ns in the
ready pipeline. Hold at ss is above 0.79 ns on all of them. Hold at ff was
not timed, but the gates only lengthen those paths. The new gates sit
between scan flops and are observed through ``best_valid``, ``run_open`` and the history flops, and
the fix adds no flop.

Release 1.4 review
------------------

The two mends of release 1.4 (the end of ``TRACE`` packets at the last
collected millisecond, and the sample FIFO's write hold) were reviewed by a
reviewer who had no part in them, from the requirements, the specification
and the patch, with the patched RTL and the revised netlist to check their
claims. The review found no fault. The FIFO cases ran in a simulation of the
capture stage and the FIFO with a reset synchronizer per domain, which the
project keeps as ``make fifo-reset-check``; the ``TRACE`` cases ran on the
whole block in short review runs that are not kept in the repository.

Cases worked and found clean:

* Core reset pulses from 0.3 to 400 ns at random phases against
  ``adc_clk``, in traffic, before and after the write side's acknowledge
  rises, and with a release in either stage of the ADC side's synchronizer,
  also with synchronizer models whose first stage settles either way on a
  late input. Whenever the read side samples ``write_ack`` at 1, the pointer
  was zeroed on that edge, and the next write needs three samples of a
  release that the read side has not yet given.
* A short core reset 0 to 400 ns after an ``adc_rst_n`` release, both resets
  overlapping in either order, bursts of two to four mixed resets, and
  ``adc_rst_n`` pulses from 0.3 to 400 ns (one gap each).
* The full flag and the gap bit around a hold, with ``adc_clk`` at 30 ns.
* The rule that samples from the twelfth rising edge of ``adc_clk`` after an
  ADC reset's release are taken. The first sample taken moves from edge 5
  (release 1.3) to edge 7, or 8 when the reset synchronizer settles late.
* ``TRACE`` counts for ``windows`` 1 to 20 with H = 75 and H = 110,
  ``dwell`` from 1 to 64, the shortest epoch at the highest ``code_rate``
  (the traced hypothesis's next dump comes at least 143 samples after
  ``collected`` rises), and restarts and ``ABORT`` with ``START`` swept over
  the 20 cycles on each side of the last window's end. Every run start
  clears ``run_window``, so ``collected`` never rises early.
* Scan and crossings: the two new flops stand in chain 0 behind
  ``write_ack`` on its clock leaf, and they take the last synchronizer
  stage through an inverter, so no first stage gains a load.

Release 1.5 review
------------------

The first version of release 1.5's mend (the decoder alone) and its layout
revision were reviewed by a reviewer who had no part in them, from the
requirements, the specification and the patch, with the patched RTL, the
revised netlist and short simulations of the whole block, which are not kept
in the repository. The reviewer confirmed the three decoder cases and found
the cases below. Offsets count core cycles between a stream event and the
``ABORT``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The detector's power pipeline is not cleared at a run start, so a dump
       word taken in the four cycles or so before it reaches the new run's
       dwell queue. When that word closes a dwell, the new run scans the old
       dwell, sends its ``DWELL`` packets and can select the old candidates
       without a sample of its own. Seen with ``ABORT`` and ``START`` back to
       back (4 of 46 offsets), ``START`` one cycle after ``ABORT`` on release
       1.4, and a restart after an ADC reset, in every release.
     - serious
     - Not mended in release 1.5, whose change is limited to the reads behind
       an ``ABORT`` or ``START``. Release 1.6 clears ``power_valid`` at
       ``run_start`` (run 35).
     - ``start_at_close`` (release 1.6)
   * - R2
     - With the decoder's mend alone, a ``STATUS`` right after an ``ABORT``
       reads idle, but a window taken up in the cycle in which the ``ABORT``
       acts is counted a cycle later, so word 1 [12:8] changes while idle
       (00030000, then 00030100).
     - minor
     - ``seq_ctrl`` counts no window while ``abort_run`` is high.
     - bench ``commands`` (its ``abort_start`` step); ``make abort-bench-bad``
   * - R3
     - Likewise a scan that ends in that cycle is counted in word 6 after the
       ``STATUS`` has read idle.
     - minor
     - ``count_dwell`` takes ``~abort_run``.
     - bench ``commands`` (its ``abort_start`` step); ``make abort-bench-bad``
   * - R4
     - A window that the engine takes up a few cycles after the ``ABORT`` has
       acted is worked and reported but never counted in word 1, in every
       release.
     - minor
     - The specification now says so (Result packets, the ``STATUS`` words).
     - none
   * - R5
     - ``ABORT``, ``START``, ``ABORT`` back to back give one ``EVENT`` code 2,
       and the second is dropped and counted, as is ``EVENT`` code 2 when a
       gap restart falls in the ``ABORT``'s acting cycle.
     - note
     - This is the specification's rule for an ``EVENT`` that finds one still
       waiting.
     - none
   * - R6
     - The revision's boundary list missed a decoder register wired straight
       to a state bit, a register read through Q_N and a clock gate of no
       unit, without failing. None of these occurs in release 1.4's netlist,
       and the proof against the patched RTL would have failed on a miss.
     - minor
     - ``scripts/read_boundary.py`` takes such registers, and fails on the
       other two.
     - ``make read-boundary-test``
   * - R7
     - A ``STATUS`` parsed in the cycle of a restart after a gap reads the old
       run's word 7, windows and candidates, while one right after ``START``
       reads them cleared.
     - note
     - A restart is no command, and the core sees the gap in that very cycle.
     - none

The reviewer also checked that ``start_request`` and ``abort_request`` are
never high together, that ``start_request`` always finds the run idle, that
the working registers still load at the edge that opens the run-start cycle,
and that ``RESULT`` packets of an aborted window still leave ahead of its
``EVENT``, with a monitor over 5.8 million simulated cycles.

Release 1.6 review
------------------

Release 1.6's mend and its testbench step were reviewed apart from their
writing, from the requirements, the specification and the two patches, with
the step run on release 1.5's RTL and on the mended RTL, a copy of the
mended RTL with a monitor on the detector's internal signals, and a copy
that clears only stages 0 to 2. These review runs are not kept in the
repository. The review confirmed that nothing of the old run reaches the new
one through the detector after a run start, and that no other unit shares
the cause. The step fails on release 1.5's RTL at the 13 points of run 35
and on the partial clear (now a copy in ``make pipe-bench-bad``), and passes
on the mend. In the 40 cycles after each of the mend's run starts the
monitor saw no push into the queue, no write of a counted word, no
``dwell_written`` and no ``power_valid`` bit. Findings:

.. list-table::
   :header-rows: 1
   :widths: 4 36 9 33 18

   * - #
     - Case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The closing dump reaches the detector N_LANES + 33 or 34 cycles after
       its sample's ``adc_clk`` edge, and the step assumes 33, so each offset
       lands on one of two cycles, by the ADC clock's phase. Every kind of
       run start still meets at least one cycle where release 1.5 leaks.
     - minor
     - None. The step is a black-box test and cannot see the arrival, and
       its eleven offsets reach past both ends of the window either way.
     - ``make pipe-bench-bad``
   * - R2
     - The ADC-reset points take the restart to fall two cycles after
       ``adc_rst_n``, as the specification gives, without checking the cycle.
     - minor
     - None. The sweep reaches past both ends of the window.
     - none
   * - R3
     - The ``STATUS`` at 1,000 cycles after the run start follows a leaked
       scan at H = 75. At H = 110 with ``DWELL`` reports such a scan would end
       about 1,100 cycles after it.
     - minor
     - None for this block, whose H is 75. The full sweep at 22 lanes
       (H = 110) fails on release 1.5's RTL at 14 points, each on the
       ``STATUS`` check as well as the ``DWELL`` checks, and passes on the
       mend (run 37).
     - ``make pipe-sweep``
   * - R4
     - In the run-start cycle a write of the old run still reaches the power
       SRAM when one is due.
     - note
     - The first epoch of every dwell writes all H addresses afresh, so the
       old value is never read.
     - bench ``adc_reset`` (its ``start_at_close`` step)

Other states were read and found clear: the pipeline's slot, index, tag and
flags (read only with ``power_valid[4]``), ``closing_index``,
``closing_epoch`` and ``epoch_number`` (written by a new dwell's closing
before any scan reads them), the scan state and its half, the queue and
read-modify-write valid bits, ``list_valid`` and ``cand_count`` (read only
after a new ``select_done``), ``select_done``, ``full_valid``,
``epoch_done`` and ``trace_hit`` in the run-start cycle, and the held
``DWELL`` report, which the specification keeps. The valid pipelines of the
mixer, correlator bank and lanes, history, engine and cross-check are
emptied or masked at ``run_start``. The history's write and read pipelines
and the engine's term and row pipelines are not emptied, but the new run
rewrites every history address before it reads one and reloads the engine's
units before its first window. The review did not run the full sweep
(``+sweep=full``), the other testbench steps, dwells longer than 1, H = 110,
run starts that stop a scan already under way, or the netlists.
