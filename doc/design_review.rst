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
