Units and their interfaces
==========================

This page splits the engine into its RTL modules and fixes the signals between
them. Every name here is a module port. Everything runs on ``core_clk`` unless
it says ``adc_clk``, and every module takes ``rst_n`` (its own synchronized
reset, active low, asynchronous assert) and, where it has registers that a
scan chain can reach through a clock gate, ``scan_en``. ``corr_bank`` takes the
reset port itself (``rst_in_n``) and ``test_mode``, and synchronizes it once for
its control and once for each group of five lanes.

Module tree
-----------

============================ ==============================================================
Module                       Contents
============================ ==============================================================
``e5acq``                    top: wrappers, units, port registers; parameter ``N_LANES``
``reset_sync``               two-stage reset synchronizer, bypassed when ``test_mode`` = 1, one per unit
``sync_2ff``                 two-stage level synchronizer, parameter ``WIDTH``
``clk_gate``                 wraps sky130_fd_sc_hd__sdlclkp (``enable``, ``test_enable``)
``sram_512x32``              wraps sky130_sram_2kbyte_1rw1r_32x512_8, read data registered
``sram_256x32``              wraps sky130_sram_1kbyte_1rw1r_32x256_8, read data registered
``smp_capture``              ``adc_clk``: port registers, FIFO write side
``smp_fifo``                 16 x 17 asynchronous FIFO, Gray pointers, both sides' reset handling, paced read side
``mixer``                    carrier NCO and pipelined CORDIC rotator (two instances)
``code_nco``                 code NCO, chip index, epoch flag, search-offset delay
``code_gen``                 one primary code from two LFSRs (four instances)
``corr_bank``                sample broadcast, code delay line, dump chain, ``N_LANES`` lanes
``corr_lane``                five hypotheses of eight 20-bit accumulators, dump register
``detector``                 dump assembly, power, dwell sums (256x32 SRAM), top-eight selection, dump numbering
``history``                  candidate dumps into eight 512x32 SRAMs, window tracking, engine read port
``pm_engine``                branch metrics, metric SRAMs (four 512x32), group sequencing, best per window
``pm_acs``                   one phase's state pair and add-compare-select (25 instances)
``xcheck``                   sideband agreement, result packets
``res_tx``                   packet arbitration, 16-word result FIFO, result link
``cmd_dec``                  command link, configuration and working registers, replies
``seq_ctrl``                 run state, start, abort, restart on a gap, events, status counters
============================ ==============================================================

SRAM wrappers
-------------

``sram_512x32`` has ``clk``, ``cs`` (active high), ``we``, ``addr[8:0]``,
``wdata[31:0]`` and ``rdata[31:0]``. A read issued in cycle t (``cs`` = 1,
``we`` = 0 at the rising edge that ends cycle t) gives ``rdata`` from the
rising edge that ends cycle t + 1, held until the next read. The macro's port 1
is tied off inside the wrapper (``csb1`` = 1, ``clk1`` and ``addr1`` to 0).
``sram_256x32`` is the same with ``addr[7:0]``. Both wrappers contain only the
macro and the read data register, with nothing between macro output and
register.

Front end (``smp_fifo`` to ``corr_bank``)
-----------------------------------------

``smp_fifo`` read side gives ``smp_strobe`` (one cycle, at most one in five),
``smp_word[15:0]`` and ``smp_gap``. It also gives ``adc_in_reset``, the ADC
reset seen as a synchronized level, so that ``seq_ctrl`` can count a gap when
it rises. The mixers and the code NCO take the strobe and hold their own
pipelines. ``corr_bank`` receives, for every sample, the rotated pair and the
four chips and flag of the same sample, aligned by the bank's input stage.

Control into the front end, from ``seq_ctrl`` and ``cmd_dec``:

* ``run_start`` (one cycle): NCO phases, code NCO and LFSRs, bank priming bits,
  delay line and dump chain return to their start state. The next sample is
  run sample 0.
* ``run_active``: while 0 the bank still runs but emits no dumps.
* working values: ``carrier_a``, ``carrier_b``, ``code_rate``, ``epoch_len``,
  ``search_offset``, ``seeds[111:0]`` (eight 14-bit start values in register
  order 0x10 to 0x17, the first in bits [13:0]).

Dump chain (``corr_bank`` to ``detector``)
------------------------------------------

============== ===== ===============================================
Signal         Width Meaning
============== ===== ===============================================
``dump_valid`` 1     a dump word is present this cycle
``dump_tag``   7     hypothesis k
``dump_index`` 2     word i (0 to 3) of the dump
``dump_data``  40    values v(2i) in [19:0] and v(2i+1) in [39:20]
============== ===== ===============================================

There is no back-pressure. The words of one dump arrive in index order, but
words of two dumps may interleave, because a lane whose last dump waits for
a free chain slot fills the gaps of the upstream stream. The bank guarantees
that no more than two dumps are partly delivered at any time, and an assertion
in the detector checks it.

Detector, history and engine
----------------------------

The detector assembles each dump, numbers it (all dumps of epoch m arrive
before any of epoch m + 1, so a count of dumps modulo H gives m), adds its
power to the dwell sum and passes the complete dump on:

* ``full_valid``, ``full_tag[6:0]``, ``full_number[15:0]`` (m), ``full_values[159:0]``
  to ``history`` and to the trace source.
* ``epoch_done`` (one cycle) with ``epoch_number[15:0]`` when all H dumps of an
  epoch are in.
* ``select_done`` (one cycle) with ``cand_count[3:0]``, ``cand_tags[55:0]``,
  ``cand_sums[255:0]`` and ``collect_first[15:0]`` (the dump number of
  millisecond 0).

At ``run_start`` the detector empties its two dump slots, the five-stage
power pipeline, the read-modify-write queue and the candidate scan, and it
takes no dump word in that cycle. A dwell of the old run that has not been
scanned by then is not scanned at all, and a ``DWELL`` report already made
stays with the detector until it leaves.

``history`` writes the two words of a candidate's dump into that candidate's
SRAM at address ``{window[0], sideband, millisecond[6:0]}`` and raises
``window_ready`` with ``window_index[4:0]`` three cycles after ``epoch_done``
of the window's last millisecond, when every hypothesis has delivered that
dump.
The engine reads through ``hist_req``, ``hist_cand[2:0]``, ``hist_addr[8:0]``;
``hist_rdata[31:0]`` is valid with ``hist_rvalid``. A history write to the same
SRAM wins, and the read is retried a cycle later.

``pm_engine`` returns ``window_busy`` while it works and, per candidate and
sideband, ``best_valid``, ``best_cand[2:0]``, ``best_side``, ``best_phase[6:0]``,
``best_sign`` and ``best_metric[15:0]``, then ``window_done`` with
``window_index[4:0]``, and it keeps ``pm_cycles[15:0]``, the most cycles one
window took since ``run_start``. ``xcheck`` turns the bests into ``RESULT``
packets and shows ``results_idle`` when it holds none. The detector shows
``trace_idle`` likewise, so that ``seq_ctrl`` sends the ``EVENT`` that ends a
run only after both are idle.

Run control
-----------

``seq_ctrl`` drives ``run_start`` (one cycle, on ``START`` and on a restart
after a gap), ``run_active`` (search or collection), ``collecting`` (set by
``select_done`` with a nonzero ``cand_count`` during search) and
``run_windows[4:0]`` (working copy). A gap is ``smp_gap`` on a sample strobe or
a rising ``adc_in_reset`` during a run. ``cmd_dec`` gives ``start_request`` and
``abort_request`` pulses and the working registers, which it loads on
``run_start`` only when it comes from ``START``. Each request acts in the
cycle after its command's parse, so in that cycle ``cmd_dec`` takes the run as
busy while ``start_request`` is high and as idle while ``abort_request`` is
high, for the next command's outcome and for ``STATUS`` words 1, 6 and 7, and
``seq_ctrl`` counts no window and no dwell while ``abort_request`` is high.

Packet sources (into ``res_tx``)
--------------------------------

Each source presents ``pkt_valid``, ``pkt_words[255:0]`` (word 0, the header,
in [31:0]) and ``pkt_length[3:0]`` (words including the header), and holds them
until ``pkt_taken`` (written) or ``pkt_dropped`` (no room; never for
command replies) for one cycle. The sources are, in priority order:
``cmd_dec`` replies, ``seq_ctrl`` events, ``xcheck`` results, ``detector``
dwell reports, and ``detector`` traces. ``res_tx`` counts drops for the status.
