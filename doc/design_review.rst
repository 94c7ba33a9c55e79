Design review
=============

The plan was reviewed twice before the RTL was written, each time by reviewers
who had no part in the plan and worked only from the requirements and the
plan. They worked concrete cases through it and reported only faults they
could show. The table keeps each failing case, the fix that went into the
specification (``doc/interface.rst``) or the reason for none, and the test or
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
     - Select the reported phase in the decision cycle. The seven packet
       muxes move to the D pins of ``phase_b[0..6]`` (inputs the net now on
       that pin and ``phase_a[i]``, select ``take_a``), and the phase-check mux
       takes ``best_phase`` from the net in front of them. ``phase_b`` feeds
       only the packet and the scan chain. Both flops run on the free core
       clock (1.28 and 1.27 ns at ff), so the new hold paths no longer end
       on the packet gate's leaves.
     - proposed bench step: ``ABORT`` in collection under rule 1, then
       ``START`` with rule 0 in the cycle of each E5b best of the window,
       each ``RESULT`` checked against the rule of the aborted run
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
     - Take the decision only while the engine is busy:
       ``decide <= best_valid & best_side & window_busy & ~run_start``.
       Every regular best arrives while ``busy`` is 1 (the last one of a
       window in slot 11, the cycle before it falls), and after ``ABORT`` the
       engine stays busy to the end of its window, so nothing else changes.
       In the ECO this is one spare ``nand2_1`` and one ``inv_2`` in front of
       the D pin of ``decide``.
     - proposed bench step: ``adc_rst_n`` pulse, and ``ABORT`` then
       ``START``, swept over the five cycles after a candidate's last E5b row,
       with no ``RESULT`` before the new run's first window and that
       candidate reported later
   * - R3
     - The working-register gate opens with ``scan_en``, so the two spare
       ``dfrtp_1`` load ``config_reg[11].value[2]`` and ``[3]`` on every shift
       clock and keep, in capture, what those bits held before the last
       shift edge. The plan says their state can only be set by a ``WRITE``
       and a ``START`` and that their faults need sequential patterns, which
       its own wiring note contradicts. They are also the only functional
       flops outside the chains, against full scan.
     - minor
     - The plan should say that the two flops follow the debug bits during
       shift and hold in capture, so that patterns set the rule through
       those bits, and list them with this reason as the exception to full
       scan. Coverage must be counted with that model and not with the flops
       as unknown state.
     - proposed scan check: after a shift, the rule flops equal the debug
       bits before the last shift edge, and ``take_a``, ``take_b`` and
       ``one_side`` are each seen at ``agree`` and ``words[48..54]`` in one
       capture
   * - R4
     - The plan says the two register bits have D on a tie cell of their
       own. Bit 2 does, but the ``conb_1`` that ties
       ``config_reg[11].value[3]`` also drives the D pin of
       ``config_reg[11].value[5]``, which is in the ``READ`` select. If the
       change drives that tie net from command word bit 3, or removes the
       tie cell as unused, bit 5 follows bit 3. A ``WRITE`` of 0x0008 to
       0x0B then reads back 0x0028, where unlisted bits must read 0.
     - moderate
     - Move only the D pin of ``value[3]`` and leave the tie cell and its
       net on ``value[5]``. The plan should name the shared tie so that the
       query picks the pin and not the net.
     - proposed bench step: ``WRITE`` of 0x0004, 0x0008 and 0x002C to 0x0B,
       each followed by a ``READ``; equivalence of the changed netlist with
       the patched RTL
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
     - Take the R2 gate (one spare ``nand2_1`` and one ``inv_2`` in front of
       ``decide``) into the mapping, which then has 29 cells, and remove the
       sentence on the engine's output from the Collection section.
     - the bench step proposed for R2, run on the patched RTL and on the
       changed netlist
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
     - State the shift behaviour in the plan. Count coverage with the two
       flops unknown in one-capture patterns, and add patterns with two
       capture clocks, the first with ``start_ok`` set (or ``core_rst_n``
       low in test mode for rule 0), the second observing ``agree`` and
       ``phase_b``.
     - proposed scan check: a shift with ``queue_count`` held at 0 leaves
       the flops unchanged, and a two-capture pattern for each of rules 1
       and 2 gives the expected ``agree`` and ``phase_b``
   * - R7
     - The phase-check mux takes ``best_phase[i]`` as "the D net of
       ``phase_b[i]``". Once the reported-phase mux is on that pin, the D net
       is that mux's output, ``take_a ? phase_a : best_phase``. A phase-check
       mux wired to it compares ``best_phase`` with ``phase_a`` under rule
       1, so a candidate whose E5a best passes at phase 17 while the E5b
       best is at phase 40 is not reported.
     - minor
     - Find each ``best_phase[i]`` net by query before any mux is placed,
       and name it by its driver in the plan. On bit 2 it is one net on the
       D pins of ``phase_a[2]`` and ``phase_b[2]`` and on the comparator.
     - proposed bench step: rule 1 with the E5b best at another phase than
       the E5a best; equivalence of the changed netlist with the patched
       RTL
   * - R8
     - The plan asks the equivalence check to pair the two spare flops with
       ``debug[2]`` and ``debug[3]``, but after the revision the working copy
       is ``sideband_rule`` in ``xcheck``. A pairing by those names matches
       the command decoder's working register, or nothing, instead of the
       flops that feed the decode.
     - minor
     - Pair the spare flops with ``u_xcheck.sideband_rule[0]`` and ``[1]``
       (debug bits 2 and 3) and correct the plan.
     - equivalence of the changed netlist with the patched RTL, with the
       pairing listed in its report

Rows R4 to R8 came from a second pass over the plan as revised after rows R1
to R3.
