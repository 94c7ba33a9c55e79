Run 33: release 1.5 as a base-layer revision
============================================

Release 1.4 refuses a ``START`` that the command link delivers in the core
cycle right after an ``ABORT``: the block gives ``EVENT`` code 2, then
``ERROR`` code 5 (0xA2000503), counts a command error and starts no run. The
decoder decides between a run start and ``ERROR`` code 5 on
``run_busy = run_active | start_request``. An ``ABORT`` acts through
``abort_request`` in the cycle after its parse, and ``run_active`` only falls
at the end of that cycle, so a ``START`` parsed in it still sees the old run.
``start_request`` already covered a ``START`` in flight, but nothing covered
an ``ABORT`` in flight. Two more values that the decoder reports read the run
one cycle early in the same way: word 1 of a ``STATUS`` right after an
``ABORT`` gave the aborted run's state rather than idle, and words 6 and 7 of
a ``STATUS`` right after a ``START`` gave the last run's dwell count and
``pm_cycles`` rather than those of the run that ``START`` begins, which it
clears.

The mend (``eco/abort/rtl.patch``, on top of release 1.4's patches):

* ``cmd_dec``: ``run_busy = (run_active & ~abort_request) | start_request``,
  which decides ``START`` against ``ERROR`` code 5 and whether an ``ABORT``
  has a run to stop. Word 1's state field takes
  ``run_state & {2{~abort_request}}``, and words 6 and 7 take ``pm_cycles``
  and ``dwell_count`` masked by ``~start_request``.
* ``seq_ctrl``: in the cycle in which an ``ABORT`` acts, no window is
  counted in ``run_window`` and no dwell in the dwell count. A first version
  of the mend left them, and a review of it found that a ``STATUS`` right
  after an ``ABORT`` then read idle while word 1's window count (a window
  taken up in that cycle) or word 6 (a scan that ended in it) still went up
  by one a cycle later, which the specification does not allow while idle.

Count
-----

Release 1.4's base layers are released, so a metal-only change on the spare
cells came first. The revision script counts the spares within 150 um of
each new cell. The gates on the run's reads have every kind within 10 to
38 um. The 48 masks of words 6 and 7 sit at the ``STATUS`` registers,
160 x 170 um in the channel between the north SRAM row and the middle pair,
and each must keep the register's polarity. From spares that takes a
``mux2`` with a tie cell, or a ``nor2`` with an inverter, and within 150 um
of those registers stand 11 ``mux2``, 15 ``nor2`` and 11 ``inv``, at most 22
masks::

    count: 48 masks at the STATUS registers; spares within 150 um of their middle:
      a21oi 10, buf 11, dfrtp 11, inv 11, mux2 11, nand2 16, nor2 15, o21ai 11, xor2 10

So the mend goes into the base layers, as a revision of release 1.4's
database.

Revision
--------

``scripts/read_boundary.py`` reads release 1.4's routed netlist and lists
the nets on which logic that serves one unit's registers alone reads given
registers, with the loads on that unit's side and the net's value while
those registers are 0. It fails when such a net also depends on another
signal and is not constant with the registers at 0, when the unit reads none
of them, when a register is read through Q_N, or when a register or clock
gate of no unit reads them (``make read-boundary-test`` shows each on
hand-written netlists). For the decoder's reads of the sequencer state and
the sequencer's reads of ``select_done`` and ``window_ready`` it finds three
nets each::

    _005579_ 1 rebuffer47023/A        net25116 1 _085640_/A
    _005580_ 1 rebuffer42611/A        net46203 1 rebuffer46213/A
    net43062 1 _067057_/A             net8662 0 _083629_/A

``make abort-base`` (``eco/abort_base.tcl``) starts from a copy of
``e5acq-mend-base``, puts an ``or2`` (value 1) or an ``and2b`` (value 0)
with a tap of ``abort_request`` on each of the six nets beside its load, so
that each listed read sees its value for registers at 0 while
``abort_request`` is high, and puts an ``and2b`` with a tap of
``start_request`` on the D pin of each of the 48 word 6 and 7 registers,
after checking that each D pin is a copy of its counter bit. The stage's
summary::

    cells added 61: and2b_1 49, buf_12 1, buf_2 1, buf_4 4, clkbuf_1 1, or2_1 5
    taps 2, farthest legalized from its wanted place 14.4 um
    placed: released cells moved or resized 0
    nets routed 117, unrouted 0, other nets rerouted 58, router markers 0
    wire segments by layer: met1 695, met2 619, met3 157, met4 41
    antenna nets 0
    after setup_ss 0.102 hold_ff 0.132 slew_violations 0 cap_violations 0
    worst setup at ss through the change 1.184, block 0.102

==================================== ==================== ====================
Item (stage's own timing)            Before               After
==================================== ==================== ====================
Setup at ss, block                   +0.100 ns            +0.102 ns
Hold at ff, block                    +0.132 ns            +0.132 ns
``start_request`` D, setup at ss     +2.780 ns            +2.782 ns
``abort_request`` D, setup at ss     +3.211 ns            +3.125 ns
``reply_value[0]`` D, setup at ss    +0.597 ns            +0.603 ns
Words 6 and 7 registers, D at ss/ff  +6.673 / +0.190 ns   +4.219 / +0.265 ns
``run_window`` D, setup at ss        +4.105 ns            +4.108 ns
Slew and load misses                 0                    0
==================================== ==================== ====================

``make abort-base-check`` passes: floorplan (scan chains of 3,315 to 3,318
flops, as in release 1.4), 0 banned cells, 61 cells added and nothing else
changed against release 1.4's revision, 782 of 140,000 frozen cells changed
against the frozen database (0.56%), no spare in use, scan shift through
the eight chains, and the four-state reset check on the patched RTL and on
the revised netlist. ``make abort-base-equiv`` proves the revised netlist
equivalent to the patched RTL. ``make abort-base-fault-bound`` finds 0 of
921,586 stuck-at sites lost, and none of the change's 958.

Builds before this one:

* The first read its database under the wrong name and stopped before any
  change.
* The second held the decoder's mend alone (57 cells). It passed its own
  checks and proof, and sign-off's ``slack`` and ``electrical`` checks
  (setup at ss +0.116 ns, hold at ff +0.124 ns).
* The third added the sequencer's masks with a tap of ``abort_request`` for
  each gate. Four tap buffers and two gates then hung on the released
  ``abort_request`` net, which repair may not touch, and its slew reached
  0.56 ns at ss on 8 pins against 0.45. One shared tap, whose own net repair
  then buffered, cured that.

A sign-off run of the ``slack`` and ``electrical`` checks on this build
passed with setup at ss +0.116 ns and hold at ff +0.124 ns. The whole
sign-off is run 34.
