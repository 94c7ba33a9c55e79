Interface of the E5 acquisition engine
======================================

The engine ``e5acq`` searches one Galileo satellite's E5 signal over a window of
code phases, keeps the eight strongest hypotheses and then finds, for each of
them, the 100 ms pilot epoch and the data symbol sign from up to 2 s of
millisecond correlations. This page defines everything that can be seen at its
ports: the sample input, the command packets and configuration registers, the
result packets, the arithmetic that produces every reported number, and the
behaviour on reset and overload. The reference model in ``model/`` follows this
page, and the testbench checks the RTL against that model.

Ports
-----

============== === ===== ======== ===== =====================================================
Port           Dir Width Clock    Edge  Function
============== === ===== ======== ===== =====================================================
``adc_clk``    in  1              west  ADC sample clock, 20.46 MHz
``adc_rst_n``  in  1              west  ADC-domain reset, active low, asynchronous assert
``smp_data``   in  16    adc_clk  west  E5a I [3:0], E5a Q [7:4], E5b I [11:8], E5b Q [15:12]
``smp_valid``  in  1     adc_clk  west  ``smp_data`` holds a sample
``core_clk``   in  1              north core clock, 107.5 MHz
``core_rst_n`` in  1              north core reset, active low, asynchronous assert
``cmd_data``   in  32    core_clk north command word
``cmd_valid``  in  1     core_clk north command word present
``cmd_ready``  out 1     core_clk north command word accepted when valid and ready
``res_data``   out 32    core_clk north result word
``res_valid``  out 1     core_clk north result word present
``res_ready``  in  1     core_clk north result word taken when valid and ready
``scan_en``    in  1              south scan shift enable, 0 in functional mode
``test_mode``  in  1              south test mode, 0 in functional mode
``scan_in``    in  8     core_clk south scan chain inputs
``scan_out``   out 8     core_clk south scan chain outputs
============== === ===== ======== ===== =====================================================

The four sample fields are 4-bit two's complement (-8 to 7). A sample is taken on
a rising edge of ``adc_clk`` when ``smp_valid`` is 1. Both links transfer a word
on a rising edge of ``core_clk`` when valid and ready are both 1. ``cmd_data``
may change freely while ``cmd_valid`` is 0. Once the engine sets ``res_valid``,
it keeps it at 1 and holds ``res_data`` stable until the word is taken.
A latency of n core cycles from an event off the core clock (an ``adc_clk``
edge or a change of ``adc_rst_n``) means the cycle that begins with the nth
rising edge of ``core_clk`` after the event.

Reset
-----

Each domain has its own reset, asserted asynchronously and released
synchronously through two-stage synchronizers. In the core each unit has its
own synchronizer on ``core_rst_n``, so that every reset tree stays local. Two
units can therefore leave reset one cycle apart when the release meets a clock
edge, which is harmless because a command word takes at least three cycles
from ``cmd_ready`` to any other unit. While a domain is in reset, the
port behind it accepts nothing: ``smp_valid`` is ignored during ADC reset,
``cmd_ready`` and ``res_valid`` are 0 during core reset.

``core_rst_n`` alone
    Every core register and every configuration register returns to its reset
    value, the result FIFO is emptied and any run is lost. The ADC side sees the
    core reset as a synchronized level: while it lasts, the sample FIFO's write
    pointer is held at zero and incoming samples are discarded without a gap
    bit. A pulse of any width acts in full, also one that begins soon after
    another reset of either domain has been released. After the release the
    engine is idle, and the first command word can be accepted in the first
    cycle in which ``cmd_ready`` is 1. Samples from the seventh rising edge of
    ``adc_clk`` after the release on are taken, and earlier ones may be
    discarded without a gap bit. After two resets close together the edges
    count from the later release.

``adc_rst_n`` alone
    The sample capture registers and the FIFO write side return to reset, and
    samples are ignored. The core sees the ADC reset as a synchronized level,
    two core cycles after ``adc_rst_n`` falls, and acts on it synchronously:
    the FIFO read side holds its pointer at zero and
    reports empty until both pointers read zero again, and the front end's valid
    flag, the carrier NCOs and the slot sequencing of the correlator bank are
    cleared. An ADC reset during a run counts as a sample gap (below), so the run
    is restarted. An ADC reset that is asserted before ``START`` is taken,
    or before the next rising edge of ``core_clk`` after the one that takes
    it, is no gap of that run, which begins with the first sample read after
    the release. A pulse of any width acts in full. Configuration, counters and every packet already made are
    kept (see Result FIFO and ordering).

After ``adc_rst_n`` rises, the two sides answer each other's reset level
through their synchronizers before the FIFO takes samples again. Samples from
the twelfth rising edge of ``adc_clk`` after the release on are taken, and
earlier ones may be discarded without a gap bit, since the core counts the ADC
reset itself as a gap. A second ADC reset that begins before that twelfth edge
may be counted with the first as one gap, with one ``EVENT`` code 1.

No reset is applied asynchronously to the other domain's logic. In test mode
(``test_mode`` = 1) the reset synchronizers are bypassed so that both resets are
controlled from the ports.

Samples and the sample FIFO
---------------------------

Samples cross into the core through a 16-entry FIFO with Gray-coded pointers.
When a sample arrives and the FIFO is full, it is dropped, and the next word
that is written carries a gap bit. The core reads at most one sample every five
core cycles (21.5 Msps against 20.46 Msps delivered), so the FIFO only fills
when the core is held off, for example by a reset.

The core reads samples whenever the FIFO is not empty, also while idle, where
they are discarded. Every sample read is counted in the status (``samples``).
A *sample gap* is either a word with the gap bit set or an ADC reset seen by the
core. The core sees a word with the gap bit three core cycles after the
``adc_clk`` edge that follows the one taking its sample (eight or nine after
the taking edge at 20.46 MHz), and up to five cycles later for each word ahead
of it in the FIFO. Each gap is counted in the status (``gaps``). A
gap during a run (search or collection) abandons it, emits an ``EVENT`` packet
with code 1, and restarts the search with the same working configuration. The
restarted run begins with the first sample read after the gap (the word that
carries the gap bit, or the first word after the ADC reset). Nothing measured
before the gap is reported, apart from packets that were already made (see
Result FIFO and ordering).

A run begins with the first sample read after the ``START`` command is accepted.
To give a known start, the testbench stops the sample stream, lets the FIFO
drain (the core empties it within 100 core cycles), sends ``START`` and then
resumes the stream.

Command packets
---------------

Every packet starts with a header word, and only ``WRITE`` has data words after
it.

========== ======= ====================== =====================================
Opcode     [31:24] [23:16]                [15:8]
========== ======= ====================== =====================================
``WRITE``  0x01    first register address word count N (data words that follow)
``READ``   0x02    register address       ignored
``START``  0x03    ignored                ignored
``ABORT``  0x04    ignored                ignored
``STATUS`` 0x05    ignored                ignored
========== ======= ====================== =====================================

Bits [7:0] of a header are ignored. The N data words of a ``WRITE`` go to the
addresses A, A + 1, ..., A + N - 1. Each word is checked on its own, so that one
bad word does not stop the rest. The outcomes are:

================================================== ==================================================
Case                                               Outcome
================================================== ==================================================
Unknown opcode                                     header dropped, ``ERROR`` code 1
``WRITE`` with N = 0                               ``ERROR`` code 2, no data words are taken
``WRITE`` word to an unmapped or read-only address word dropped, ``ERROR`` code 3
``WRITE`` word with a value out of range           word dropped, register unchanged, ``ERROR`` code 4
``READ`` of an unmapped address                    ``ERROR`` code 3
``START`` while a run is active                    ignored, ``ERROR`` code 5
``START`` when idle                                working registers loaded, search begins
``ABORT`` during a run                             run stopped, ``EVENT`` code 2, engine idle
``ABORT`` when idle                                no effect, no packet
``STATUS``                                         ``STATUS`` packet
``READ`` of a mapped address                       ``READ`` packet with the register's value
================================================== ==================================================

The address of a ``WRITE`` word counts on in 9 bits, so a word past address
0xFF is unmapped, and its ``ERROR`` byte holds the low 8 bits of the address
(0x00 for 0x100). Bits that a register does not hold are cleared before its
range check (``epoch_len`` 20,000 is taken as 3,616), and the unused chips 100
to 127 of the pilot codes are stored and read back.

Registers may be written at any time. At ``START`` they are copied into working
registers, so a write during a run takes effect at the next start. ``READ``
returns the configuration register, not the working copy. Every error is
counted in the status (``cmd_errors``).

A command that produces a reply (``READ``, ``STATUS``, and any error) hands it
to the result transmitter, which holds at most one reply. The reply waits,
ahead of every other packet, until it fits into the result FIFO, and
``cmd_ready`` is 0 while a reply waits. Up to two command words taken before
``cmd_ready`` falls wait in the decoder and are parsed once the reply has been
written into the result FIFO, so a ``STATUS`` among them copies its words 2 to
7 only then. Commands are therefore never lost, and their replies leave in
command order. Each command finds the run as the commands before it leave it,
also in the cycle right after them: a ``START`` right after an ``ABORT``
begins a run, a ``STATUS`` right after an ``ABORT`` reads idle, and one right
after a ``START`` reads words 6 and 7 as cleared.

Configuration registers
-----------------------

Unlisted bits read as 0 and are ignored on write. A value outside the range is
rejected as above.

======= ================= ==== ========== =========================================================================================
Address Name              Bits Reset      Range and meaning
======= ================= ==== ========== =========================================================================================
0x00    ``carrier_a``     32   0          E5a carrier NCO word, phase step per sample (2^32 = one cycle)
0x01    ``carrier_b``     32   0          E5b carrier NCO word
0x02    ``code_rate``     32   0x80000000 code NCO word, chips per sample x 2^32; 0x7EB851EC to 0x8147AE14
0x03    ``epoch_len``     14   10230      primary code length in chips; 128 to 16383
0x04    ``search_offset`` 15   0          code delay of hypothesis 0, in samples (half chips); 0 to 32767
0x05    ``dwell``         7    1          epochs summed per search dwell; 1 to 64
0x06    ``windows``       5    20         100 ms collection windows per run; 1 to 20
0x07    ``det_threshold`` 32   0x00100000 least dwell sum of a candidate
0x08    ``pm_threshold``  16   0x0100     least best path metric, signed 16-bit
0x09    ``hist_shift``    4    4          right shift from dump values to history bytes; 0 to 12
0x0A    ``bm_shift``      4    6          right shift from products to branch terms; 0 to 15
0x0B    ``debug``         15   0          bit 0 dwell reports, bit 1 trace, [3:2] sideband rule, [14:8] trace hypothesis
0x10    ``seed_ai1``      14   0x3FFF     E5a-I code, register 1 start value
0x11    ``seed_ai2``      14   0x3FFF     E5a-I code, register 2 start value
0x12    ``seed_aq1``      14   0x3FFF     E5a-Q code, register 1
0x13    ``seed_aq2``      14   0x3FFF     E5a-Q code, register 2
0x14    ``seed_bi1``      14   0x3FFF     E5b-I code, register 1
0x15    ``seed_bi2``      14   0x3FFF     E5b-I code, register 2
0x16    ``seed_bq1``      14   0x3FFF     E5b-Q code, register 1
0x17    ``seed_bq2``      14   0x3FFF     E5b-Q code, register 2
0x20-23 ``pilot_a``       4x32 0          E5a-Q secondary code, chip i in word i/32, bit i mod 32; bits of chips 100 to 127 ignored
0x24-27 ``pilot_b``       4x32 0          E5b-Q secondary code, same layout
0x30    ``hypotheses``    8    H          read only: number of hypotheses (5 x N_LANES)
======= ================= ==== ========== =========================================================================================

A start value of zero is legal but gives a constant register output.

The sideband rule in ``debug`` bits [3:2] was added in release 1.2. It selects
which sidebands must pass before a candidate is reported (see Collection). All
four values are accepted and read back, and 3 acts as 0. Release 1.1 did not
hold these bits and read them as 0. The reset value 0 keeps its behaviour.

Result packets
--------------

Every packet starts with a header: type in [31:24], the number of words that
follow in [23:16], and two type-specific bytes in [15:8] and [7:0].

====== ==== ===== =============================== ===================================
Type   Code Words Header [15:8], [7:0]            Words that follow
====== ==== ===== =============================== ===================================
STATUS 0xA0 7     0, 0                            see below
READ   0xA1 1     0, register address             register value
ERROR  0xA2 0     error code, opcode or address   none
EVENT  0xA3 0     event code, 0                   none
RESULT 0xA4 4     window index, candidate index   see below
DWELL  0xA5 1     dwell index mod 256, hypothesis dwell sum
TRACE  0xA6 5     dump number mod 256, hypothesis the eight dump values, 20 bits each
====== ==== ===== =============================== ===================================

The ``ERROR`` byte [7:0] is the opcode for codes 1, 2 and 5 and the register
address for codes 3 and 4. ``EVENT`` codes are 0 (run done), 1 (run restarted
after a sample gap) and 2 (run aborted).

The ``STATUS`` words are:

==== =========================================================================================================
Word Content
==== =========================================================================================================
1    [1:0] state (0 idle, 1 search, 2 collection), [12:8] windows collected (handed to the path-metric
     engine), [19:16] number of candidates
2    ``samples``: samples read since core reset, modulo 2^32
3    ``gaps``: sample gaps since core reset
4    ``dropped``: packets dropped since core reset because the result FIFO was full
5    ``cmd_errors``: command errors since core reset
6    dwells scanned in time in the current or last run (below)
7    ``pm_cycles``: the most core cycles the path-metric engine took for one window in the current or last run
==== =========================================================================================================

Word 1 [12:8] and [19:16] are cleared at every run start and keep the current
or last run's values while the engine is idle. A window that the engine takes
up in or after the cycle in which ``ABORT`` stops the run is still worked and
its candidates are reported, but it is not counted.
Word 6 is cleared at ``START``, but not at a restart after a gap. Word 7 is
cleared at every run start, a restart after a gap included, as in every
release (this sentence was corrected in release 1.3).
``pm_cycles`` counts the cycles from the one in which the engine takes up a
window (see Timing of a run) to the one in which it has written back its last
state pair of that window, both included.
Words 2 to 7 are copied in the cycle in which the ``STATUS`` header is parsed.

Word 6 counts the dwells whose candidate scan ended in time, whether the scan
found candidates or not. In time means that the epoch after the dwell has not
ended yet: the scan of dwell d must end before the cycle in which the last dump
of epoch ``(d + 1) * dwell + 1`` reaches the detector, and a scan that ends in
that very cycle is late. That dump is the one of hypothesis H - 1, and it
reaches the detector N_LANES + 33 or N_LANES + 34 core cycles after the
``adc_clk`` edge that takes the sample bringing its epoch flag. This is the
same test that decides whether the scan may select (see Result FIFO and
ordering). A late scan still gives all its ``DWELL`` packets but is not
counted, and a dwell left unscanned is not counted either. A scan that ends in
time is counted from the second cycle after it ends, so a ``STATUS`` sent after
the dwell's last ``DWELL`` packet has left the block always includes it. If a
scan has not ended before the cycle in which ``ABORT`` stops the run, it runs on
until it ends or the next run start stops it, gives its ``DWELL`` packets
(possibly after the ``EVENT``), and is not counted.

Without ``DWELL`` reports, a waiting command reply does not delay the scan.
With them, the scan waits while a reply waits, and every dwell of the search
is scanned in time as long as the replies that wait during a scan hold it for
no longer than one epoch less the scan's own time in all (see Timing of a
run). Word 6 is then the number of
dwells closed in the run so far, the selecting dwell included, and it stays
the same through collection.

The ``RESULT`` words are:

==== ================================================================================================
Word Content
==== ================================================================================================
1    [6:0] hypothesis k, [22:16] epoch phase p, [24] E5a data sign, [25] E5b data sign (1 = negative)
     (p is the E5a best phase under sideband rule 1 and the E5b best phase otherwise)
2    E5a best path metric, sign-extended from 16 bits
3    E5b best path metric, sign-extended
4    dwell sum of the hypothesis in the dwell that selected it
==== ================================================================================================

The ``TRACE`` words hold the eight 20-bit dump values v0 to v7 packed from bit 0
of word 1 upwards (value i in bits 20i to 20i + 19 of the 160-bit string).

Result FIFO and ordering
^^^^^^^^^^^^^^^^^^^^^^^^

The result FIFO holds 16 words, the ``res_data`` register included. A packet
is written whole or not at all. Each source (command replies, events, results,
dwell reports, traces) holds at most one packet. When several are waiting, the
next packet written is the first of command reply, event, result, dwell
report and trace. A waiting command reply holds the command link as described
above. Any other packet that does not fit
when its turn comes is dropped and counted in ``dropped``; one produced while
its source still holds a packet is dropped the same way, except dwell reports,
whose scan waits instead. A scan that waits so long that the next dwell closes
first (a command reply held by ``res_ready`` low) leaves that next dwell
unscanned: it gives no ``DWELL`` packets and no selection, and the
search goes on with the dwell after it.

Collection starts when the epoch after the selecting dwell ends (see
Function). A scan that selects candidates but is held up until that epoch has
ended, or ends in the cycle in which it ends, selects nothing. It still gives
its ``DWELL`` packets, the run stays in search, and the next dwell that is
scanned may select. For example, with ``dwell`` = 1 a reply held from the close
of dwell 1 until after the close of dwell 2 drops the selection of dwell 1 and
leaves dwell 2 unscanned, so dwell 3 is the first that can select.

Packets of one type leave in the order in which they are listed below. The order
between types is free, except that the ``EVENT`` that ends a run follows every
``RESULT`` and ``TRACE`` of that run.

A restart after a sample gap or an ADC reset clears neither the result FIFO
nor any packet source. A packet that its source has made by the end of the
cycle in which the core sees the gap stays with the source and is offered as
usual, and it can still be dropped like any other if it does not fit when its
turn comes. For ``DWELL`` reports this concerns the one report that the
detector may hold, usually because a command reply is waiting. The scan stops
at the restart, so that report is the last one of the old dwell, and its header
keeps the old dwell index. The hypotheses after it give no ``DWELL`` packets.
The held report leaves ahead of every ``DWELL`` packet of the new run, because
a scan makes no report while the detector still holds one (the new run's
first scan waits for it, with the consequences described above). Against
command replies and the ``EVENT`` of the restart it keeps its place in the
priority order: whatever waits beside it when the transmitter next picks a
packet goes first. For example, suppose ``debug`` bit 0 is set, ``res_ready``
is held low during the scan of dwell 3 until a ``READ`` reply waits, and
``adc_rst_n`` is then pulsed. When ``res_ready`` goes high again, the block
sends the words already in the result FIFO, the ``READ`` reply, ``EVENT`` code
1, the held ``DWELL`` report of dwell 3, and later the ``DWELL`` reports of the
new run from dwell 0, hypothesis 0.

Function
--------

A run has two phases. The *search* correlates the incoming signal with the
four primary codes at H = 5 x N_LANES code delays (hypotheses) and sums their
power over dwells. When a dwell has hypotheses above the detection threshold,
up to eight become *candidates*, and the *collection* stores their millisecond
correlations and runs the path-metric search for the pilot secondary-code
epoch and the data sign, window after window. N_LANES is fixed after trial
synthesis (see the plan), and H is at most 110. The read-only register 0x30
gives H.

Samples and carrier wipe-off
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Samples are numbered n = 0, 1, ... from the start of a run. For each sideband
the carrier NCO phase of sample n is ``phi(n) = n * carrier mod 2^32``, and the
sample (I, Q) is rotated by -phi(n) as follows, all values two's complement:

1. ``a = phi[31:16]``, quadrant ``q = ((a + 0x2000) >> 14) mod 4``, residual
   ``r = ((a + 0x2000) mod 0x4000) - 0x2000`` (-8192 to 8191).
2. ``x = I * 64``, ``y = Q * 64``, turned by -q quarter turns: q = 0 gives
   (x, y), 1 gives (y, -x), 2 gives (-x, -y), 3 gives (-y, x).
3. ``z = -r``. For i = 0 to 7, with ``T = [8192, 4836, 2555, 1297, 651, 326,
   163, 81]``: if z >= 0, ``(x, y, z) = (x - (y >>> i), y + (x >>> i), z - T[i])``,
   else ``(x + (y >>> i), y - (x >>> i), z + T[i])``. ``>>>`` is an arithmetic
   shift (rounding towards minus infinity).
4. The rotated sample is ``xr = sat15((x * 39 + 2048) >>> 12)`` and
   ``yr = sat15((y * 39 + 2048) >>> 12)``, where sat15 limits to -15 to 15.
   The factor 39/64 removes the rotator's gain of 1.6468.

Codes
^^^^^

Each of the four primary codes (E5a-I, E5a-Q, E5b-I, E5b-Q) is the exclusive OR
of two 14-bit shift registers. A register R[13:0] puts out R[13]; its next
value is ``{R[12:0], f}`` with f the parity of ``R & T``. The tap masks T follow
the feedback polynomials of the Galileo Open Service Signal-In-Space Interface
Control Document, section 3.4.1 (octal, with the constant term dropped):

===== ================== ==================
Code  Register 1         Register 2
===== ================== ==================
E5a-I 40503 (T = 0x20A1) 50661 (T = 0x28D8)
E5a-Q 40503 (T = 0x20A1) 50661 (T = 0x28D8)
E5b-I 64021 (T = 0x3408) 51445 (T = 0x2992)
E5b-Q 64021 (T = 0x3408) 43143 (T = 0x2331)
===== ================== ==================

A chip is +1 when the XOR is 0 and -1 when it is 1. The code NCO holds a chip
index c, a 32-bit fraction and the eight registers. The generator idles for
samples n < ``search_offset`` (chips +1, no epoch flag). At n = ``search_offset``
it starts with c = 0, fraction 0 and the registers at their start values. Each
sample takes the current chips, then the fraction grows by ``code_rate``; on a
carry the registers step and c grows by one, and when c reaches ``epoch_len``
it returns to 0 and the registers reload their start values. The *epoch flag*
marks the first sample of chip 0, including the sample n = ``search_offset``.

The data components carry fixed secondary codes from the same document,
section 3.4.2: E5a-I has the 20-chip code 0x842E9 and E5b-I the 4-chip code
0xE, each sent from its most significant bit, one chip a millisecond, where bit
value 1 is the chip -1. The data symbols last 20 ms on E5a and 4 ms on E5b and
start with the secondary codes. The pilots carry the 100-chip codes
``pilot_a`` and ``pilot_b`` (bit value 1 is -1). The pilot leads the data by a
quarter cycle of the carrier, so with zero carrier phase a +1 data chip shows
as (+A, 0) and a +1 pilot chip as (0, +A).

Correlation and dumps
^^^^^^^^^^^^^^^^^^^^^

Hypothesis k (0 to H - 1) correlates sample n with the chips and epoch flag
that the generator gave for sample n - k (chips +1 and no flag for n - k < 0).
Each hypothesis keeps eight 20-bit sums, v0 to v7: E5a data I and Q (E5a-I chip
times xr and yr of E5a), E5a pilot I and Q (E5a-Q chip), then the same four for
E5b. When its epoch flag arrives with sample n, the sums before sample n form a
*dump*, and the sums restart with sample n alone. The first flag after a start
or restart only restarts the sums, so the first dump that counts is number
m = 1, which holds exactly one epoch. A sum cannot overflow: the largest epoch
is 16,383 chips or about 32,900 samples of at most 15.

Search
^^^^^^

The power of a dump is ``sum over the eight values of (v >>> 8)^2``, at most
2^25. Dwell d (d = 0, 1, ...) sums the power of dumps ``d * dwell + 1`` to
``(d + 1) * dwell`` of each hypothesis into 32 bits. When every hypothesis has
delivered its last dump of the dwell, the dwell is complete, ``DWELL`` packets
carry the sums of hypotheses 0 to H - 1 in order (if ``debug`` bit 0 is set),
and the candidates are chosen: the hypotheses whose sum is at least
``det_threshold``, largest first, ties to the lower hypothesis, at most eight.
They are candidates 0, 1, ... in that order. If there is none, the search goes
on with the next dwell, which was already summing meanwhile. Dwell sums and
``DWELL`` packets stop once collection begins. If ``debug`` bit 1 is set, every
counted dump of the chosen hypothesis is sent as a ``TRACE`` packet, in search
and in collection, up to the dump of the last collected millisecond.

Collection
^^^^^^^^^^

Collection skips one epoch after the selecting dwell d: for each candidate,
millisecond j (j = 0, 1, ...) is its dump ``(d + 1) * dwell + 2 + j``. Each dump
gives one word for each sideband b (0 for E5a, 1 for E5b): bytes ``sat8(v >>>
hist_shift)`` of v(4b), v(4b+1), v(4b+2), v(4b+3) from bit 0 upwards, that is
data I, data Q, pilot I and pilot Q, each limited to -128 to 127. Window w
holds milliseconds 100w to 100w + 99.

For every candidate, sideband and epoch phase p (0 to 99) the engine keeps two
16-bit path metrics, M+ and M- (data sign +1 and -1), zero at the start of
collection. With (DI, DQ, PI, PQ) the bytes of millisecond j and the primed
bytes those of j - 1, it forms

* ``Tpp = PI * PI' + PQ * PQ'``, ``Tdd = DI * DI' + DQ * DQ'``, both 0 for j = 0,
* ``Tdp = PQ * DI - PI * DQ``,
* ``A = sat5(Tpp >>> bm_shift)``, ``B = sat5(Tdd >>> bm_shift)``,
  ``C = sat5(Tdp >>> bm_shift)``, where sat5 limits to -5 to 5.

For phase p, let ``cp(i)`` be pilot chip ``i mod 100`` and ``cd(i)`` data chip
``i mod L`` (L = 20 on E5a, 4 on E5b), each +1 or -1, and ``i = j + p``. Then
``a = cp(i) * cp(i - 1) * A``, ``b = cd(i) * cd(i - 1) * B`` and
``c = cp(i) * cd(i) * C``. Millisecond j is a symbol boundary of phase p when
``i mod L = 0`` and j > 0. The update is:

* at a boundary: ``M+ = max(M+ + b, M- - b) + a + c`` and
  ``M- = max(M- + b, M+ - b) + a - c``, both from the old values, where max
  takes its first argument on a tie;
* otherwise: ``M+ = M+ + a + b + c`` and ``M- = M- + a + b - c``.

Each step changes a metric by at most 15, so 2,000 milliseconds stay within 16
bits and no clamp or offset is needed. After each window, the best of a
candidate and sideband is the largest of M+ and M- over all phases, ties to
the lower phase and then to M+. Its data sign is 0 for M+ and 1 for M-.

The engine delivers the bests of a window candidate by candidate, E5a first,
and the candidate is judged in the cycle in which its E5b best arrives, against
the E5a best of the same candidate and window. The ``RESULT`` packet is loaded
in the next cycle. A candidate is eligible when its index is below the number
of candidates and it has not been reported yet in this run. An eligible
candidate is reported with a ``RESULT`` packet after the first window in which
it passes, so it is reported at most once a run. A candidate that passes while
the previous ``RESULT`` is still held is dropped and counted, and it counts as
reported. The results of one window leave in candidate order. After the last
window (``windows``) the run ends with ``EVENT`` code 0 and the engine is idle.

A run start (``START``, or a restart after a sample gap) clears the reported
set and drops the window that the engine is working on. This was added in
release 1.3, and the integration notes give the behaviour of earlier releases
(Errata). The run start is the cycle that begins with the second rising edge
of ``core_clk`` after the one that takes ``START`` at ``cmd_data``, unless a
waiting command reply holds the ``START`` in the decoder (see Command
packets), and for a restart it is the cycle in which the core sees the gap
(see Samples and the sample FIFO). ``ABORT`` stops the run in the cycle in
which a ``START`` taken in its place would start one.
``ABORT`` alone ends the run but lets the engine finish its window, whose
candidates are judged and reported as usual, so a ``START`` that follows
while that window is still running drops the rest of it. In detail:

* A best delivered before the cycle of the run start is judged in the old
  run. Its ``RESULT``, if any, leaves ahead of the ``EVENT`` that ends the old
  run.
* A best delivered in the cycle of the run start belongs to the dropped window
  and is not judged.
* From the cycle after the run start on, the engine delivers no best of the
  dropped window. History reads that it had issued and rows that were on their
  way to a best are discarded, so no candidate of the new run is judged on
  anything measured before the run start.
* A window whose last millisecond ends in the four cycles up to and including
  the run start is not taken up by the engine.

Every ``RESULT`` that leaves after the ``EVENT`` of the old run therefore comes
from windows of the new run. Note that a run start clears no packet source, so
a packet of the old run that is still held on a stalled result link (see
Result FIFO and ordering) can delay the new run's packets, and a new
``RESULT`` that finds it held is dropped and counted as usual. With the link
taking every word, the new run reports as a run started from idle with the
same samples.

What passes depends on the sideband rule in ``debug`` bits [3:2], which was
added in release 1.2. Metrics are compared signed.

==== ================================================================ =====================
Rule A candidate passes when                                          Phase p in ``RESULT``
==== ================================================================ =====================
0    the best phases of E5a and E5b are equal and both best metrics   E5b (equal to E5a)
     are at least ``pm_threshold``
1    the E5a best metric is at least ``pm_threshold``                 E5a
2    the E5b best metric is at least ``pm_threshold``                 E5b
3    as rule 0                                                        E5b (equal to E5a)
==== ================================================================ =====================

Under rules 1 and 2 the phase and metric of the other sideband play no part,
but the decision still waits for the E5b best. The phase p is taken in the
same cycle as the decision and under the same rule, so a ``START`` between the
decision and the packet load changes neither. The packet keeps its layout,
with both data signs and both metrics. Like every register, the rule is copied
at ``START`` and read from that copy, so a write during a run takes effect at
the next ``START`` and a restart after a gap keeps it. The cross-check takes
the copy through one register, so a decision sees a new rule from the cycle
after the run start. ``READ`` returns the
written value, and the core reset clears the register and its copy to 0. With rule 0 the engine
reports exactly as in release 1.1. For example, with rule 1 a candidate whose
E5a best metric reaches ``pm_threshold`` in window 0 is reported after window 0
with the E5a best phase, even if E5b finds another phase or a metric below the
threshold, and it is not reported again in that run.

Timing of a run
^^^^^^^^^^^^^^^

The scan of a dwell takes about 6 core cycles a hypothesis, or 9 with
``DWELL`` reports on and the link taking every word, which is about 660 or 990
cycles for H = 110. It must end in time (see Result packets), which the skipped
epoch guarantees unless the command replies that wait during the scan hold it. The engine needs
fewer than 10,000 core cycles for a window of eight candidates. It takes up a
window four cycles after every hypothesis, not only the candidates, has
delivered the dump of the window's last millisecond, which can be up to about
5 cycles a hypothesis after the last candidate's dump. With the smallest epoch
(128 chips, about 1,300 cycles) a window lasts over 130,000 cycles, so the
engine always finishes before the next window ends.
