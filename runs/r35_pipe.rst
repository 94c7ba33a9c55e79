Run 35: release 1.6 in metal on release 1.5's spares
====================================================

Releases 1.0 to 1.5 let a run start pick up the old run's last dwell. The
detector squares each dump word in a five-stage power pipeline before the
read-modify-write queue adds it into the dwell's half of the power SRAM.
``run_start`` emptied the queue and stopped the scan, but not the pipeline
(``power_valid``). A word taken in the four cycles or so before the run start
therefore reached the emptied queue after it. When that word closed a dwell,
its write raised ``dwell_written`` while the new run was active, and the new
run scanned the old dwell's half with the old ``closing_index``. It sent the
old dwell's ``DWELL`` packets and, above the threshold, selected the old
run's candidates and began collection without a sample of its own.

The mend (``eco/pipe/rtl.patch``, on top of release 1.5's patches) clears
``power_valid`` at ``run_start``. We looked for other state that carries the
old run's work past a run start. The pipeline's slot, index, tag and flags
are read only with ``power_valid[4]``. ``closing_index`` and
``closing_epoch`` are written as the closing word enters the pipeline, so a
scan can only read those of its own run once the pipeline is emptied. The
queue, ``rmw_valid``, ``scan_read_valid``, the scan state and the dump slots
were already cleared, and ``full_valid``, ``epoch_done`` and ``trace_hit``
already keep out a word in the run-start cycle. The other units' valid
pipelines (mixer, correlator bank, history, engine, cross-check) are cleared
at ``run_start`` since release 1.3 or earlier.

Test
----

The step ``start_at_close`` (``eco/pipe/bench.patch``) runs at the end of the
``adc_reset`` run, since sign-off takes twelve runs, and alone as
``+test=start_at_close``. On the ``restart`` case (dwell 1, 256-sample
epochs, three candidates in dwell 0) each point starts a run of the first
stream that ends with the sample closing dwell 0, and starts the second
stream's run at an offset from the cycle in which that dump reaches the
detector (N_LANES + 33 cycles after the sample's ``adc_clk`` edge): by
``ABORT`` and ``START`` with 1, 2 or 3 cycles between their actions, or by an
ADC reset. Offsets run from -2 to 8, where the run start still comes before
the old dwell's write, so the old run never scans. Each point checks one
``EVENT``, a ``STATUS`` 1,000 cycles after the run start that reads search
with no candidates and no dwell counted, no ``DWELL`` packet before the new
run's own dwell 0 closes, and the new run's packets against the model's run
of the second stream. ``make pipe-bench-bad`` runs the step on release 1.5's
RTL, on the mend with stages 3 and 4 left uncleared, and on the mend::

    FAIL cycle 28736: ADC reset at offset 1 from the closing dump: the new run searches with no
      candidates and no dwell counted (word 1 00030002, word 6 1, expected 0)
    FAIL cycle 31112: ADC reset at offset 1 from the closing dump: no DWELL packet before the new
      run's dwell 0 closes (75)
    released_rtl: failing points: 13
    partial_clear: failing points: 5
    mended: start_at_close passes as expected
    test start_at_close: 562 checks, 0 errors, 352104 core cycles

Release 1.5 fails at ADC reset offsets 1 to 5 and at ``ABORT`` and ``START``
offsets 2 to 4 (1 cycle apart), 2 to 5 (2 cycles) and 4 (3 cycles), so the
sweep passes over the whole window on both sides. The patched testbench's
twelve runs pass on the mend in 114 s (``adc_reset`` 9.1 s, 3.4 s before).

Count
-----

Release 1.5's base layers are released, so a metal-only change on the spare
cells came first. Each stage needs two gates from spares: a ``nand2`` of the
stage before with ``~run_start`` and an inverter (or an inverter and a
``nor2``, or a ``mux2`` whose tied input gives the cleared value, which the
spare-use check does not allow). The change script counts the free spares
within 150 um of the pipeline::

    count: 4 clears at the power pipeline; free spares within 150 um of its middle: a21oi_1 6,
      buf_2 6, dfrtp_1 6, inv_2 7, mux2_1 8, nand2_1 11, nor2_1 10, o21ai_1 7, xor2_1 6

Nine spares are needed, and groups 57, 58 and 99 stand within about 100 um of the
five registers, below the detector SRAM. A ``run_start`` net of the
sequencer's repeater tree passes within 40 um.

Change
------

``make pipe`` (``eco/pipe_change.tcl``) starts from a copy of
``e5acq-abort-base``. It checks that each stage's D pin is a plain copy of the
stage before, finds the ``run_start`` nets as release 1.3's revision did, and
takes the free inverter nearest the pipeline for ``~run_start``, then for each
stage a ``nand2`` and an inverter of the group nearest its D pin, so that the
inverter drives the wire back to the register. Only the nets whose pins
change are routed again::

    run_start inverted by spare_58_inv_2_0
    gate: u_detector.power_valid\[1\]$_DFF_PP0_ D by spare_58_nand2_1_0 and spare_58_inv_2_1
    gate: u_detector.power_valid\[2\]$_DFF_PP0_ D by spare_99_nand2_1_0 and spare_99_inv_2_0
    gate: u_detector.power_valid\[3\]$_DFF_PP0_ D by spare_57_nand2_1_0 and spare_57_inv_2_0
    gate: u_detector.power_valid\[4\]$_DFF_PP0_ D by spare_99_nand2_1_1 and spare_99_inv_2_1
    nets routed 17, unrouted 0, other nets rerouted 1, router markers 0
    wire segments by layer: met1 238, met2 120, met3 26, met4 7
    antenna nets 0
    pins of changed nets over 0.45 ns of slew at ss 0, worst 0.417 ns
    worst setup at ss through the change 2.132, block 0.102

==================================== ==================== ====================
Item (stage's own timing)            Before               After
==================================== ==================== ====================
Setup at ss, block                   +0.102 ns            +0.102 ns
Hold at ff, block                    +0.132 ns            +0.132 ns
``power_valid[0]`` D, setup at ss    +2.477 ns            +2.371 ns
Stages 1 to 4, D at ss, worst        +7.328 ns            +2.132 ns
Stages 1 to 4, D at ff, worst        +0.170 ns            +0.335 ns
Slew and load misses                 0                    0
==================================== ==================== ====================

``make pipe-check`` passes: 9 spares used from 3 groups with every input
driven and every output loaded, the 2,291 others still tied, the logic spares
at most 86.4 um from the logic they serve, no cell added, removed, moved or
resized against release 1.5 (782 of 140,000 changed against the frozen
design, 0.56%), floorplan and scan chains of 3,315 to 3,318 flops as in
release 1.5, 0 banned cells, scan shift through the eight chains, and the
four-state reset check on the patched RTL and on the changed netlist. ``make
pipe-equiv`` proves the changed netlist equivalent to the patched RTL, and
``make pipe-fault-bound`` finds 0 of 921,630 stuck-at sites lost.

Builds before this one:

* A base-layer revision (four ``and2b`` cells in free sites on the four D
  pins) routed clean with 0 markers and +2.53 ns through the change, and passed
  its own checks and the stuck-at bound. It was set aside once the count
  showed that the spares can hold the change.
* The first metal-only layout took each spare alone, nearest its pin: an
  inverter and a ``nor2`` per stage, with ``run_start`` straight into the four
  ``nor2``. Twelve pins passed 0.45 ns of slew at ss (worst 0.50 ns): a
  ``nor2_1`` drove 155 um back to ``power_valid[3]``, and the released
  ``run_start`` branch took four loads.
* The second took both gates of a stage from one group, with one inverter
  for ``~run_start`` taken last, in group 57, 90 um west of the pipeline. Its
  net to the four ``nand2`` reached 0.47 ns on five pins. Taken first, from
  group 58 in the middle, it stays at 0.417 ns.
