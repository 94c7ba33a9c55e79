Run 31: release 1.4 as a base-layer revision
============================================

Two faults of release 1.3's RTL are seen at the ports. TRACE packets go on
after the dump of the last collected millisecond while the engine works the
last window, because ``trace_hit`` in the detector is set on every completed
dump of the chosen hypothesis while ``run_active`` is 1, and nothing ends it
at the last collected dump. A short core reset 60 to 135 ns after another
reset's release makes the sample FIFO read stale, out-of-order words and
count a false gap. The write side's acknowledge is a delayed copy of the
hold level, so for up to three ADC periods after a hold ends it still reads 1
while the release is on its way through the synchronizer. The read side,
reset again in that time, takes that old 1 as the answer to its new hold and
lets go at once. The ADC side then acts on the old release, writes a word,
sees the new hold and zeroes its pointer behind the read pointer.

The mends (``eco/mend/rtl.patch``, on top of release 1.3's patches):

* ``seq_ctrl`` gives ``collected = collecting & (run_window == windows)``,
  which rises four cycles after the last window's end, and ``trace_hit``
  takes ``~collected`` into its D term. The next dump of any hypothesis
  comes at least 144 samples (over 700 cycles) after that window's end,
  since an epoch holds at least 253 samples (128 chips at the highest
  ``code_rate``) and the dumps of one epoch span at most 109.
* The write side keeps its hold until three successive synchronized samples
  show the release (``write_hold = core_hold | ~release_seen[0] |
  ~release_seen[1]``), while ``write_ack`` stays a copy of ``core_hold``.
  The acknowledge lags the newest sample by two ADC edges, and a release is
  only acted on when it is older than that, so an acknowledge that the read
  side samples after its reset can only be 1 if the write side will stay
  held. The cost is two ADC edges more from a hold's release to the first
  sample taken.

Count
-----

Release 1.3 is itself a base-layer revision that has not been released,
so its base layers are still open, and the mends join it there as new cells.
The revision's script counts the spares that a metal-only change would take
for each new cell all the same. Every place has spares within 150 um:
xor2, nand2, nor2, inv and buf of several kinds beside the window counter
(the nearest group 2.7 to 42.7 um away) and beside ``trace_hit`` (7.4 um),
and two ``dfrtp_1`` beside ``write_ack`` (5.2 um). Built from spares, each
xnor2 would take an xor2 and an inverter and the and-tree about six nand2,
nor2 and inverters, and the two flops would be plain ``dfrtp_1`` outside the
scan chains. In the base layers they are scan flops in chain 0 behind
``write_ack`` on its clock leaf, so full scan is kept.

Revision
--------

``make mend-base`` (``eco/mend_base.tcl``) starts from a copy of
``e5acq-rsfix-base``, finds the registers by name, puts each new cell
beside the logic it serves, and moves the one load of ``core_hold`` other
than ``write_ack`` and the scan chain (the inverter ``_065659_``, behind which
stand the three gates of the pointer and write logic) to ``write_hold``. A
first build moved the three gates themselves and left two released inverters
with no load, which lost 8 stuck-at sites, so the script moves the pin on
``core_hold``'s own net instead. The stage's summary::

    cells added 30: and2_1 1, and2b_1 1, and3_1 1, and4b_1 1, buf_1 2, buf_2 2,
      buf_4 7, buf_6 1, clkbuf_1 5, inv_1 1, nand3b_1 1, sdfrtp_1 2, xnor2_1 5
    taps 6, farthest legalized from its wanted place 64.3 um
    nets routed 48, unrouted 0, other nets rerouted 177, router markers 0
    wire segments by layer: met1 303, met2 274, met3 94, met4 20
    antenna nets 0
    after setup_ss 0.100 hold_ff 0.132 slew_violations 0 cap_violations 0
    worst setup at ss through the change 0.970, block 0.100

================================= ==================== ====================
Item (stage's own timing)         Before               After
================================= ==================== ====================
Setup at ss, block                +0.098 ns            +0.100 ns
Hold at ff, block                 +0.132 ns            +0.132 ns
``trace_hit`` D, setup at ss      +1.420 ns            +0.970 ns
``release_seen`` D, setup at ss   n/a                  +45.538 ns
Slew and load misses              0                    0
================================= ==================== ====================

The repair added buffers on two new nets after the first routing round
(two pins over 0.45 ns of slew at ss), and the third round found none.
``make mend-base-check`` passes: floorplan (scan chains of 3,315 to 3,318
flops), 0 banned cells, 30 cells added and nothing else changed against
release 1.3's revision, 721 of 140,000 frozen cells changed against the
frozen database (0.52%, the kit-update ECO's 609 and releases 1.2 to 1.4
included), no spare in use,
scan shift through the eight chains, and the four-state reset check on the
patched RTL and on the revised netlist. ``make mend-base-equiv`` proves the
revised netlist equivalent to the patched RTL. ``make
mend-base-fault-bound`` finds 0 of 921,234 stuck-at sites lost against
release 1.3's revision.

On the first build (31 cells), a sign-off run of the ``placement``,
``frozen``, ``electrical``, ``slack``, ``routing`` and ``power`` checks
passed with setup at ss +0.111 ns, hold at ff +0.124 ns and 228.4 mW. The
whole sign-off of the final build is run 32.
