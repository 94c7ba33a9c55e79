Integration notes
=================

``e5acq`` is a hard block of 2,859 x 2,200 um with 13 SRAMs inside, its own
power grid on met4 and met5, and signal pins on met2 and met3 at three edges.
Chip integration takes the newest database that passed sign-off with the
release bars, and ``make handoff`` builds the views from it. The Makefile
names that database in one place (``HANDOFF_VARIANT`` and ``HANDOFF_SIGNOFF``).
It is release 1.6's metal-only change of release 1.5's base-layer revision
(Releases 1.3 to 1.6 below), and was release 1.5's and release 1.4's
base-layer revisions, release 1.2's base-layer database and release 1.1's
spare-cell database before. This page lists what the chip around the block has to
provide and what it gets back.

Outline and pins
----------------

The wide side faces north. The south-east corner is a 300 x 300 um keep-out
on every layer, grid included, which is left for the chip's synthesizer PLL
and loop filter. No pin, strap or feed point lies in it.

=========== ======= ==================================================================
Edge        Layer   Pins
=========== ======= ==================================================================
West        met3    ``smp_data[15:0]``, ``smp_valid``, ``adc_clk``, ``adc_rst_n`` (19)
North       met2    ``cmd_data[31:0]``, ``cmd_valid``, ``cmd_ready``, ``res_data[31:0]``,
                    ``res_valid``, ``res_ready``, ``core_clk``, ``core_rst_n`` (70), all
                    at the west end of the edge
South       met2    ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode`` (18)
West, east  met5    ``VDD`` and ``VSS`` feed points, 101 for each net
=========== ======= ==================================================================

The ECO kept the pins, their order and the outline of the frozen database,
and the sign-off configuration of the ECO checks that.

Supplies and IR drop
--------------------

The supplies are ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and ``vssd1`` join
them inside the block. The block's met5 straps, 5 um wide on a 40 um pitch,
end at the west and east die edges in 5 x 5 um met5 feed points, about 54 for
each net on the west edge and 47 on the east edge above the keep-out. The
chip grid must join every one of them. The straps below the keep-out are fed
from the west only.

The static drop inside the block is held to the specification's 3% per rail
at the typical corner, with 6 mW for each SRAM. Sign-off measured 0.40% at
228 mW of workload power on the ECO database in run 14. The chip's own grid drop adds to the
block's, so the chip must hold its share of the 3% on top.

Clocks and resets
-----------------

=========== =========== ================================================================
Signal      Rate        Note
=========== =========== ================================================================
core_clk    107.5 MHz   9.30 ns, setup uncertainty 0.28 ns, hold 0.05 ns
adc_clk     20.46 MHz   48.9 ns, from the ADC, asynchronous to core_clk, uncertainty 1.5 ns
core_rst_n  async       asserted at any time, released by the block's own synchronizers
adc_rst_n   async       may be asserted alone while the core runs (the run restarts)
=========== =========== ================================================================

The two clocks have no phase relation. Every crossing between them goes
through the sample FIFO's two-stage synchronizers, so the chip need not
balance them. Each reset is synchronized to its own domain inside the
block and may be asserted without a running clock. While a domain is in
reset its ports accept nothing: ``cmd_ready`` and ``res_valid`` are 0
during a core reset, and ``smp_valid`` is ignored during an ADC reset. The interface specification (Reset) gives
what each reset alone does.

Port budgets
------------

The block was closed against these budgets, counted from the mean arrival of
its clock at the block's registers (about 3.8 ns after the clock pin at ss).
Every input is taken as driven by a sky130_fd_sc_hd__buf_4 and every output
as loaded by 10 fF. The hand-off SDC files give the budgets as numbers for
each corner (see SDC files below).

================================ ========== ========================
Ports                            Clock      Budget outside the block
================================ ========== ========================
``smp_data``, ``smp_valid``      adc_clk    22.0 ns input delay
``cmd_data``, ``cmd_valid``,     core_clk   4.2 ns input delay
``res_ready``
``res_data``, ``res_valid``,     core_clk   3.7 ns output delay
``cmd_ready``
================================ ========== ========================

Scan
----

Shift mode has ``scan_en`` = 1 and ``test_mode`` = 1, with one 25 MHz tester
clock on both ``core_clk`` and ``adc_clk``. ``test_mode`` also bypasses the
reset synchronizers, so that the tester drives the resets from the pins, and
holds them inactive while shifting. There are eight chains, from
``scan_in[i]`` to ``scan_out[i]``, of 3,315 or 3,316 cells each (run 14), with lockup
latches where a chain passes from one clock tree to the other. In functional
mode both control pins must be held at 0. ``make scan-check`` shifts a pattern
through every chain of the final netlist.

What the link partners must guarantee
-------------------------------------

* The command link partner holds ``cmd_data`` stable with ``cmd_valid`` until
  ``cmd_ready`` is seen high, and the result link partner takes a word only in
  a cycle with ``res_valid`` and ``res_ready`` both high.
* With ``DWELL`` reports on (``debug`` bit 0), the scan of a dwell waits
  while a command reply waits for room in the result FIFO. The result link
  partner must then not let the replies that wait during one scan hold it for
  longer than one epoch less the scan's own time in all, which is about
  9 x H core cycles (interface specification, Timing of a run). A scan held longer ends late and selects
  nothing, the dwell that closes meanwhile may go unscanned, and the run
  stays in search and selects at a later dwell (interface specification,
  Result FIFO and ordering). Without ``DWELL`` reports a waiting reply does
  not delay the scan. The testbench's ``held_reply`` test holds a reply across the
  scan of dwell 0, into the end of the scan of dwell 1 and across it, and
  checks each outcome. It is in the bench's main list and passes. Results that find the result FIFO full
  are dropped and counted, and command replies are never dropped.
* The sample source keeps to 20.46 Msps on ``adc_clk``. The sustained
  workload of the testbench loses no sample at that rate.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` in about two
minutes, from the results folder of the flow variant that the Makefile names
and against that database's sign-off report. Release 1.0 handed off the
kit-update ECO database, release 1.1 the spare-cell database, release 1.2
its base-layer database, and releases 1.4 and 1.5 their base-layer
revisions. Release 1.6 hands off its metal-only change. Views of a database that is not signed off can
be built for inspection with ``make handoff-unsigned UNSIGNED_VARIANT=rsfix-base
UNSIGNED_SIGNOFF=e5acq-rsfix-base``, which writes them into
``build/handoff-unsigned-rsfix-base/`` and checks them against that
database's own sign-off report, once a sign-off run has written it. They are
not for the chip.

=========================== ==============================================================
File                        Contents
=========================== ==============================================================
``e5acq.gds``               layout with the SRAM layouts merged, the database's own GDS
``e5acq.lef``               abstract of the block, described below
``e5acq.v``                 final netlist without supply pins, antenna diodes included
``e5acq_pg.v``              the same cells with ``VDD`` and ``VSS`` on each
``e5acq_slow.lib``          timing model of functional mode at ss_100C_1v60, ``_typ`` at
                            tt_025C_1v80, ``_fast`` at ff_n40C_1v95
``e5acq_slow.spef``         parasitics of the updated kit at ss with its max rules, ``_typ``
                            with nom and ``_fast`` with min
``e5acq_func_slow.sdc``     constraints of functional mode with the port budgets as numbers
                            for ss, and likewise ``func`` and ``shift`` for each corner
=========================== ==============================================================

Paths that touch the SRAMs rest on their typical-only timing views and are
estimates.

SDC files
~~~~~~~~~

The SDC files hold the block's own constraints in plain SDC, so that the
chip's timing run reads them with nothing else. Sign-off counts each port
budget from one register whose clock arrival is nearest the mean of all
registers. An input's ``-max`` budget is launched on that register's late
arrival and its ``-min`` budget on the early one; an output's ``-max`` is
captured on the early arrival and its ``-min`` on the late one. The hand-off
files add these arrivals to the budgets, rounded to 1 ps towards less slack,
and a comment names the register and its arrivals. For example, at ss
``core_clk`` reaches it 3.604 ns early and 3.983 ns late, so the 4.2 ns
command input budget is written as ``set_input_delay -max 8.184`` and the
3.7 ns result output budget as ``set_output_delay -max 0.097``. The arrivals
differ by more than 2 ns between ss and ff, so each mode has one file for each
corner. The files also set the clocks propagated, because the budgets count
from the block's own tree.

Inputs then time exactly as in sign-off. Outputs can come out worse by up to
the register's early-to-late spread (0.38 ns at ss, 0.14 ns at ff), because
sign-off also credits the part of the clock path that an output's launching
register shares with that register, and a plain number can't carry that
credit. The figures of run 17 are in its run record.

Timing models and SPEF
~~~~~~~~~~~~~~~~~~~~~~

Each model is written in a session with only its own corner loaded, from the
functional constraints without the driving cells, so that the arcs do not
contain the port drivers. The model covers functional mode only, with
``scan_en`` and ``test_mode`` at 0. Shift mode is timed on the netlist and
SPEF. The model's arcs carry no derate, so the chip must apply the SDC's 5% early and
late derates to the block's cell as to any other. The bound of 9.3 ns on the
reset inputs is not in the model, which gives ``core_rst_n`` and
``adc_rst_n`` a setup check against their clock instead.

The SPEF files are extracted from the routed DEF by OpenROAD's extractor with
the updated kit's rules, as sign-off extracts them. The router's own
extractor gave about 8% more wire capacitance from the same rules and
0.04 to 0.11 ns less setup slack, so it is not used for them.

LEF
~~~

The LEF has the die size, every signal pin at its layer and rectangle, and
``VDD`` and ``VSS`` as all of the block's met5 straps together with the
feed points at the west and east edges. Met1 to met4 are obstructed over the
whole die except the keep-out, which the LEF leaves free on every layer. No
other layer is obstructed: met5 over the block holds the supply straps, which
the chip sees as pins, and the gaps between them.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check`` checks the views after ``make handoff``, in about 15
seconds. ``HANDOFF_REPORT`` names sign-off's report of the same database
(``report.json`` of a whole run, or of ``--only timing``). Every item must
pass, and a missing file, an unreadable line or a timing session that fails
fails the check.

=========== ====================================================== =========================
Item        Compared                                               Tolerance
=========== ====================================================== =========================
files       every view present and not empty                       none
gds         the database's GDS, which sign-off's DRC and LVS       same bytes
            judge
netlist     the database's final netlist, which the equivalence    same statements
            check proves, plus the antenna diodes; the supply
            netlist has the same instances
sdc         only SDC commands, a clock and a number in every       none
            port delay, no ``source`` and no sign-off helper
lef         die size, signal pins against the routed DEF, supply   0.5 nm
            pins over the DEF's feed points, obstructions on met1
            to met4 only, nothing in the keep-out
setup, hold netlist, SPEF and SDC of each mode and corner in a     0.010 ns
            fresh session with only the kit's Liberty and the
            SRAM views, worst slack against sign-off's
budgets     slack at every port, the hand-off SDC against the      inputs 0.002 ns, outputs
            project's SDC on the same netlist and SPEF             the spread below to
                                                                   0.002 ns above
model       the model in a wrapper top with the SDC's clocks,      0.025 ns
            drives, loads, derates and port budgets, against flat
            timing of the same ports, functional mode
=========== ====================================================== =========================

``make handoff-check-bad`` runs the check on a copy of the views with a pin
moved 10 um in the LEF, the sample input budget 0.5 ns longer in one SDC, the
helper sourced in another, one output 0.3 ns slower in the ff model and the
supply netlist missing, and passes only if exactly those five items fail.

Not checked: the pin shapes in the GDS, which stand on datatype 16 with their
labels on 5, the models' power and leakage, and the supply connections of
``e5acq_pg.v`` beyond its instances.

Spare cells
-----------

The block carries 115 groups of spare cells (2,415 cells) for metal-only
changes, placed as described in the layout document (Spare cells). Each group
holds two ``dfrtp_1``, two ``mux2_1``, two ``xor2_1``, two ``a21oi_1``, two
``o21ai_1``, three ``nand2_1``, three ``nor2_1``, two ``buf_2``, two ``inv_2``
and one ``conb_1``, 21 cells within about 60 um of the group's centre. In
release 1.1, 69 groups stand on a 150 um grid over the standard-cell area and
46 beside the command decoder, sequencer, detector control, cross-check and
result link, so that every register of those units has a group within 100 um.
No group is in the keep-out, the SRAM port channels or the pin fields.

A change finds a group by name: every instance of group 12 matches
``spare_12_*``, its tie cell is ``spare_12_tie`` and the net that ties the
group's inputs low is ``spare_12_tie_lo``. ``spare_summary.txt`` in the
variant's reports lists each group's centre in um, and the README's picture
marks them. The spare flops have their clock and reset tied low, so they sit
in reset outside every scan chain. The spares are in the hand-off netlists,
LEF obstructions and GDS like any other cell, and have no timing arc that
reaches a port.

Release 1.2
-----------

For the chip's software, ``debug`` bits [3:2] (register 0x0B) now hold the
sideband rule, which lets a candidate be reported on E5a or E5b alone when
the other sideband is jammed. It resets to 0, which reports exactly as
release 1.1. The interface specification (Configuration registers,
Collection) gives the values and outcomes.

Release 1.2 exists as two databases with the same function, both proved
equal to the patched RTL.

==================== ======================================= ===================================
Database             Made as                                 Status
==================== ======================================= ===================================
``e5acq-ssb-base``   new cells in the base layers of the      signed off with the release bars,
(``make ssb-base``)  spare-cell database                      handed off until release 1.4
``e5acq-ssb``        spare cells rewired in met1 to met4      for wafers built on release 1.1's
(``make ssb``)                                               base layers, not signed off (slew),
                                                             no longer built
==================== ======================================= ===================================

The base-layer database adds 72 cells (21 logic cells and 51 buffers) in
free sites beside the logic they serve, and moves, resizes or removes no
released cell. The pins, their order, the outline, the SRAMs, the keep-out,
the clock tree's cells, met5 and the supply grid are as in release 1.1, so
the block drops into a chip that took release 1.1 without a change to the
floorplan. The LEF differs only where met1 to met4 obstructions follow the
new wires. The four new flops are scan flops in chains 5 and 7, which now
hold 3,317 and 3,318 flops, so the chip's scan patterns must be generated
again. All 2,415 spare cells stay tied for later metal changes. It meets
setup at ss by 0.113 ns, with its worst path in the path-metric engine as
before the change, and has no slew, load or hold miss (run 26).

The metal-only database takes 100 spare cells from the groups around the
cross-check and the command decoder (run 24, fifth layout) and keeps every
cell, the fill and met5 of release 1.1. Its four new flops are spare
``dfrtp_1`` outside the chains, which keep their order and lengths. It
meets setup at ss on the updated kit by 0.001 ns, but 37 pins of the
change's nets exceed the 0.5 ns slew limit at ss (worst 0.746 ns), and
``signoff/pending`` lists them. The count in run 24 shows that the spare
groups within reach hold 2 of the 20 repeaters those nets need. A chip that
uses it must treat those slews as known misses of the block.

Stuck-at test
~~~~~~~~~~~~~

The project has no ATPG, so ``make ssb-fault-bound`` and ``make
ssb-base-fault-bound`` bound the stuck-at sites that each change leaves
outside scan. Every signal pin carries two sites. A site counts as lost
unless the ports and scan flops can drive its net to the opposite value and
gates whose other inputs can be set carry the fault to a scan flop or an
output port, and every pin of a non-scan flop is lost. The count covers the
cells that the change added or reconnected against release 1.1's netlist,
plus the released sites that release 1.1 covered and the change leaves lost.
``test_mode`` is held at 1, the SRAMs are black boxes, and the block's total
leaves out fill, tap, decap, antenna and tie cells, the SRAMs and the spares
that are still tied.

================= ============ ============ ============== ==========================
Database          Change cells Lost on them Released lost  Bound
================= ============ ============ ============== ==========================
e5acq-ssb         114          449 of 616   885            1,334 of 921,120 (0.145%)
e5acq-ssb-base    88           3 of 534     6              9 of 921,016 (0.001%)
================= ============ ============ ============== ==========================

In the metal-only database the rule flops' outputs are unknown to a
single-capture pattern, so the flops, the rule's decode and repeaters and
the cross-check's metric comparators, whose results reach a scan flop only
through the gates that the decode holds, are lost. In the base-layer
database the new flops are on the chains, and what is left is the released
``nor2`` that the metric check no longer uses (6 sites) and an SRAM read
flop whose scan input moved (3 sites, its data pin was already lost). The
same rule finds 2.3% of the block's sites lost in release 1.1 already,
almost all in the logic into and out of the SRAMs, which need a memory test
of their own. The bound takes the rule flops as unknown even where a longer
test could load them through the command port.

Releases 1.3 to 1.6
-------------------

Release 1.3 drops the work of the old run in the path-metric engine at every
run start, and release 1.4 ends ``TRACE`` packets at the last collected
millisecond and lets the sample FIFO take up samples after a core reset only
once the write side has seen the release three times (see Errata below). For
the chip's software, ``TRACE`` packets now stop at the last collected
millisecond, and samples after a core reset are taken from the seventh
rising edge of ``adc_clk`` after its release (two edges later than before).
The interface specification (Reset, Collection) gives the rules. Release 1.5
lets the command decoder see the run as an ``ABORT`` or ``START`` just parsed
leaves it, so a ``START`` right after an ``ABORT`` begins a run (Errata below).
A window that the engine takes up, or a scan that ends, in the very cycle in
which an ``ABORT`` stops the run is no longer counted in ``STATUS`` word 1
or 6, so that both keep their values once a ``STATUS`` has read the run idle.
Release 1.6 empties the detector's power pipeline at every run start, so a
new run no longer scans or reports a dwell of the old run (Errata below).

Releases 1.3 to 1.5 are base-layer revisions: release 1.3's of release 1.2's
base-layer database (``make rsfix-base``), which was not released on its
own, release 1.4's of that one (``make mend-base``), and release 1.5's of
release 1.4's (``make abort-base``). Together they add 101 cells in
free sites beside the logic they serve and move, resize or remove no released
cell. The pins, their order, the outline, the SRAMs,
the keep-out, the clock tree's cells, met5 and the supply grid are as in
release 1.2, so the block drops into a chip that took release 1.2 without a
change to the floorplan, and the LEF differs only where met1 to met4
obstructions follow the new wires. The two new flops of release 1.4 are scan
flops in chain 0 behind ``write_ack``, which now holds 3,317 flops, so the
chip's scan patterns must be generated again. All 2,415 spare cells stay
tied. Release 1.5 adds no flop, so its chains are those of release 1.4.
``make abort-base-fault-bound`` and ``make mend-base-fault-bound`` find no
stuck-at site lost against the revision before, and
``make rsfix-base-fault-bound`` none of release 1.3's 126 new sites against
release 1.2.

Release 1.6 changes only met1 to met4 and their vias (``make pipe``). It
connects nine spare cells of release 1.5's database, four ``nand2`` and five
inverters in three groups below the detector SRAM, and leaves every cell,
the fill, met5 and the supply grid as release 1.5 has them. The LEF differs
from release 1.5's only where met1 to met4 obstructions follow the new
wires, the scan chains are those of release 1.5, and 2,291 spare cells stay
tied. ``make pipe-fault-bound`` finds no stuck-at site lost against
release 1.5.

Errata
------

Releases 1.0 to 1.2 share a fault of the path-metric engine at a run start.
A ``START`` that follows an ``ABORT`` while the engine still works the
aborted run's window, or a sample gap or ADC reset that restarts a run while
the engine is busy, stops the engine's sequencing, but the work already on
its way inside the engine is not dropped. The testbench's run-start steps
(run 27) reached each case below on release 1.2's RTL, by ``ABORT`` and
``START`` and by a restart alone. Cycles count from the run start to the E5b
best of the candidate concerned.

* History reads that were issued before the run start still return, and their
  steps reach the engine. In simulation this fires the RTL assertion "step
  before the group's state pairs were loaded" (run starts 6 to 10 cycles
  before a best, and in later windows). The steps themselves do not reach
  the ports.
* Rows on their way to a best still deliver a best up to five cycles after
  the run start, which is judged in the new run. One cycle before, the whole
  best is judged there: the old window's candidate is reported during the
  new run's search with the old window's phase, its index counts as
  reported, and the new run never reports its own candidate with that index
  (review rows R2 and R5). Four or five cycles before, a partial best can
  pass and give an extra ``RESULT`` with a wrong metric (660 for 1,490 in
  the testbench's case).
* Rows that arrive later still mark the engine's running best as open, so
  the first E5a best of candidate 0 in the new run's first window is merged
  with the old row's best, and its metric and phase can be wrong (1,490 for
  274 in the testbench's case, and candidate 0 reported at the old phase).
* A window whose last millisecond ends in the three cycles up to a restart
  after a gap is still taken up by the engine in the new run. Its candidates
  are reported there, and when that window finishes the new run ends early:
  ``STATUS`` shows it idle and its ``EVENT`` is dropped.

Release 1.3 drops all of this at the run start, as the interface
specification (Collection) states. Until then a host can avoid the cases
that follow an ``ABORT``: wait for the ``EVENT`` with code 2 before sending
``START``. That ``EVENT`` leaves only once the engine has stopped and the
result and trace sources have been idle for three cycles, and the testbench
step that waits for it saw every ``RESULT`` of the aborted window ahead of
the ``EVENT`` and a new run equal to one started from idle. Polling
``STATUS`` is not enough, because word 1 reads idle as soon as the
``ABORT`` has acted, while the engine still works its window. A restart after
a sample gap cannot be avoided from the host.

Releases 1.0 to 1.3 share two more faults, which release 1.4 mends.

* With ``debug`` bit 1 set, ``TRACE`` packets go on after the dump of the
  last collected millisecond for as long as the engine works the last
  window, and the shorter the epoch, the more of them. With 128-chip epochs,
  one window and selection at dwell 0, the testbench saw the dumps 103 to
  107 traced after the last collected one (102). They all come before the
  run's ``EVENT`` code 0, so a host can drop every ``TRACE`` whose dump
  number lies past the last collected millisecond.
* A short core reset that begins within about three ADC periods of the
  release of an earlier reset (of either domain) can let the sample FIFO's
  read side take the write side's answer to the earlier reset as the answer
  to the new one. The core then reads stale, out-of-order words for about
  14 us, counts a false gap and restarts a run with ``EVENT`` code 1. It
  was seen with second pulses of 3.5 to 56 ns. A host avoids it by holding
  ``core_rst_n`` low for at least 100 ns every time, since any release still
  on its way to the write side then reaches it during the reset. The sample
  FIFO's random reset test (``make fifo-reset-check``) finds the fault on
  release 1.3's RTL and none when every core reset lasts 100 ns or more.

Releases 1.0 to 1.4 share a fault of the command decoder, which release 1.5
mends. A command parsed in the cycle right after an ``ABORT`` or ``START``
finds the run as it was before that command.

* A ``START`` taken at ``cmd_data`` in the core cycle right after an
  ``ABORT`` is refused with ``ERROR`` code 5 (0xA2000503) after the
  ``EVENT`` code 2, ``cmd_errors`` counts one, and no run starts.
* A ``STATUS`` taken right after an ``ABORT`` reads the aborted run's state
  in word 1 rather than idle.
* A ``STATUS`` taken right after a ``START`` reads the last run's words 6
  and 7 rather than 0.

A host avoids the first two by waiting for the ``EVENT`` code 2 of an
``ABORT`` before it sends the next ``START`` or ``STATUS``, as above. Spacing
the words on the link is not enough, because words that wait in the decoder
behind a reply are parsed in successive cycles. For the third, the host takes
words 6 and 7 as 0 in a ``STATUS`` that it sends right after a ``START``.

Releases 1.0 to 1.5 share a fault of the detector, which release 1.6
mends. The detector's power pipeline is not cleared at a run start, so a dump
word that it took in the four cycles or so before the run start still
reaches the new run's dwell queue. When that word closes a dwell, the new
run scans the old dwell's sums, sends that dwell's ``DWELL`` packets (with
the old dwell index), and can select the old run's candidates and begin
collection without a sample of its own. The testbench step
``start_at_close`` finds it on release 1.5's RTL at 13 of 44 run starts
around a dwell's closing dump, by ``ABORT`` and ``START`` 1 to 3 cycles apart
and by a restart after an ADC reset, and its full sweep of 60 run starts at
13 at 15 lanes and at 14 at 22 lanes (``make pipe-sweep``). A host avoids it after an ``ABORT`` by
waiting for the ``EVENT`` code 2 before ``START``. A restart after a gap
cannot be avoided from the host.
