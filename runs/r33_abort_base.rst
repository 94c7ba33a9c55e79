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
state one cycle early in the same way: word 1 of a ``STATUS`` right after an
``ABORT`` gave the aborted run's state rather than idle, and words 6 and 7 of
a ``STATUS`` right after a ``START`` gave the last run's dwell count and
``pm_cycles`` rather than those of the run that ``START`` begins, which it
clears.

The mend (``eco/abort/rtl.patch``, on top of release 1.4's patches) changes
``cmd_dec`` alone:

* ``run_busy = (run_active & ~abort_request) | start_request``, which decides
  ``START`` against ``ERROR`` code 5 and whether an ``ABORT`` has a run to
  stop.
* Word 1's state field takes ``run_state & {2{~abort_request}}``.
* Words 6 and 7 take ``pm_cycles`` and ``dwell_count`` masked by
  ``~start_request``.

The sequencer's own reads of ``run_active`` in the cycle after an
``ABORT``'s parse (the dwell count, the detector's scan start, the restart
on a gap) were left as they are. That cycle is still the old run's last one
for the datapath, and the specification's rule for a scan that ``ABORT``
stops holds for it.

Count
-----

Release 1.4's base layers are released, so a metal-only change on the spare
cells came first. The revision script counts the spares within 150 um of
each new cell. The three gates of ``run_busy`` and word 1 have every kind
within 10 to 38 um. The 48 masks of words 6 and 7 sit at the ``STATUS``
registers, 160 x 170 um in the channel between the north SRAM row and the
middle pair, and each must keep the register's polarity. From spares that
takes a ``mux2`` with a tie cell, or a ``nor2`` with an inverter, and within
150 um of those registers stand 11 ``mux2``, 15 ``nor2`` and 11 ``inv``, at
most 22 masks::

    count: 48 masks at the STATUS registers; spares within 150 um of their middle:
      a21oi 10, buf 11, dfrtp 11, inv 11, mux2 11, nand2 16, nor2 15, o21ai 11, xor2 10

So the mend goes into the base layers, as a revision of release 1.4's
database.

Revision
--------

``scripts/decoder_boundary.py`` reads release 1.4's routed netlist and lists
the nets on which logic that serves decoder registers alone reads the
sequencer's state bits, with the loads on the decoder side and the net's
value when the state is idle. It fails when such a net also depends on
another signal, or when the decoder reads no state at all
(``make decoder-boundary-test`` shows both on hand-written netlists). On
release 1.4's netlist it finds three nets, all idle at 1::

    _005579_ 1 rebuffer47023/A
    _005580_ 1 rebuffer42611/A
    net43062 1 _067057_/A

``make abort-base`` (``eco/abort_base.tcl``) starts from a copy of
``e5acq-mend-base``, puts an ``or2`` with ``abort_request`` on each of the
three nets beside its load, so that every read of the state by the decoder
sees idle while ``abort_request`` is high, and puts an ``and2b`` with a tap
of ``start_request`` on the D pin of each of the 48 word 6 and 7 registers,
after checking that each D pin is a copy of its counter bit. The stage's
summary::

    cells added 57: and2b_1 48, buf_2 2, buf_4 4, or2_1 3
    taps 2, farthest legalized from its wanted place 14.4 um
    placed: released cells moved or resized 0
    nets routed 110, unrouted 0, other nets rerouted 54, router markers 0
    wire segments by layer: met1 566, met2 511, met3 99, met4 24
    antenna nets 0
    after setup_ss 0.102 hold_ff 0.132 slew_violations 0 cap_violations 0
    worst setup at ss through the change 1.177, block 0.102

==================================== ==================== ====================
Item (stage's own timing)            Before               After
==================================== ==================== ====================
Setup at ss, block                   +0.100 ns            +0.102 ns
Hold at ff, block                    +0.132 ns            +0.132 ns
``start_request`` D, setup at ss     +2.780 ns            +2.781 ns
``abort_request`` D, setup at ss     +3.211 ns            +3.117 ns
``reply_value[0]`` D, setup at ss    +0.597 ns            +0.603 ns
Words 6 and 7 registers, D at ss/ff  +6.673 / +0.190 ns   +4.217 / +0.265 ns
Slew and load misses                 0                    0
==================================== ==================== ====================

The first routing round left no pin of a new net over 0.45 ns of slew at ss,
so no second round ran. ``make abort-base-check`` passes: floorplan (scan
chains of 3,315 to 3,318 flops, as in release 1.4), 0 banned cells, 57
cells added and nothing else changed against release 1.4's revision, 778 of
140,000 frozen cells changed against the frozen database (0.56%), no spare
in use, scan shift through the eight chains, and the four-state reset check
on the patched RTL and on the revised netlist. ``make abort-base-equiv``
proves the revised netlist equivalent to the patched RTL. ``make
abort-base-fault-bound`` finds 0 of 921,564 stuck-at sites lost, and none
of the change's 920.

A first build read its database under the wrong name and stopped before any
change. A sign-off run of the ``slack`` and ``electrical`` checks on this
build passed with setup at ss +0.116 ns and hold at ff +0.124 ns. The whole
sign-off is run 34.
