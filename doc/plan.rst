Plan of the E5 acquisition engine
=================================

The engine takes 4-bit I/Q samples of both E5 sidebands at 20.46 Msps, wipes
off the carrier, correlates against the four primary codes at 5 x N_LANES
half-chip code delays, and sums the power of each delay over a dwell. The
eight strongest delays become candidates. For each of them we store 100 ms of
millisecond correlations at a time and run a path-metric search over the 100
phases of the pilot secondary code and the two data signs, which finds the
100 ms epoch and the symbol boundary. A candidate is reported when E5a and
E5b agree on the epoch. The level is ``e5acq``, one flat block on sky130hd
with 13 SRAMs, and the core clock is 107.5 MHz (9.30 ns).

The ports, packets, registers and the exact arithmetic are in the
interface specification, and the module tree with the signals between units
in Units and their interfaces. This page gives the sizes and margins behind them, the
clocking, the floorplan and the power plan.

Data flow
---------

.. code-block:: text

   smp_* --> smp_capture --> smp_fifo ==> mixer (x2) --+--> corr_bank (N_LANES x corr_lane)
             (adc_clk)       (Gray)       code_nco ----+        |  dump chain, 40-bit words
                                          code_gen (x4)         v
   cmd_* --> cmd_dec --> seq_ctrl                            detector --(256x32)
                                                                |  full dumps
                                                                v
                                                             history --(8 x 512x32)
                                                                |  history words
                                                                v
                                                             pm_engine, 25 x pm_acs --(4 x 512x32)
                                                                |  best per window
                                                                v
   res_* <-- res_tx <--------------------------------------- xcheck

Sizes and margins
-----------------

Sample rate
    The ADC delivers 20.46 Msps, which is one sample every 5.254 core cycles.
    The bank serves five hypotheses a lane in five cycles, so it reads at most
    one sample every five cycles and keeps up with 5% to spare. The FIFO
    therefore stays nearly empty, and its 16 entries only matter while the
    core is held off.

Accumulators
    A rotated component is at most 15 in magnitude, and the longest epoch is
    16,383 chips or 32,766 samples (32,900 with the code NCO 1% slow), so a sum
    reaches at most 493,500. That fits 20 bits signed (524,287).

Dump chain
    A hypothesis dumps once an epoch, and neighbouring hypotheses dump one
    sample apart, so at most one dump arrives per five cycles at the peak. Four
    words a dump give a load of 80%. A lane's last dump can wait for gaps left
    by the next lane, so two dumps can be partly delivered at the detector at
    once, never three.

Detector
    The power of a dump is at most 8 x 2048^2 = 2^25, and a dwell of 64 epochs
    at most 2^31, which fits 32 bits. Each dump costs a read and a write on the
    SRAM's port 0, 40% of the cycles at the peak. The scan of the finished half
    uses the remaining cycles and takes about 6 cycles a hypothesis, or 9 with
    ``DWELL`` reports on and the link taking every word, which is about
    110 x 9 = 990 cycles. It must end within the epoch after the dwell, because
    collection skips one epoch, and that epoch lasts at least 253 samples
    (128 chips at the highest ``code_rate``, about 1,330 cycles). With the
    smallest epoch and H = 110 this leaves about 340 cycles in all for which
    the command replies that wait during a scan may hold it with reports on.

History
    A window is 100 ms of two words (E5a, E5b) per candidate. Two windows of
    two sidebands at 128 addresses each fill the 512 words of a candidate's
    SRAM, so the engine reads window w while window w + 1 is written.

Path-metric engine
    1,600 state pairs (8 candidates, 2 sidebands, 100 phases) spread over four
    SRAMs give 400 words each (448 addresses with 7 words per group of 25).
    A window is 64 groups of 25 phases, each 101 cycles (100 milliseconds and
    the one before) plus about 8 cycles of metric reads and write-backs, about
    7,000 cycles against the 10,000 allowed. Each branch term is limited to
    -5..5, so a metric moves by at most 15 a millisecond and stays within
    30,000 over 20 windows, which fits 16 bits without a clamp.

Clocking and resets
-------------------

=========== ========= =========== ====================== =====================================
Clock       Port      Period      Uncertainty setup/hold Drives
=========== ========= =========== ====================== =====================================
core_clk    core_clk  9.30 ns     0.28 / 0.05 ns         everything but the sample capture
adc_clk     adc_clk   48.9 ns     1.5 / 0.05 ns          sample capture, FIFO write side
scan clock  both      40 ns       0.28 / 0.05 ns         every scan flop, shift mode only
=========== ========= =========== ====================== =====================================

The two functional clocks are asynchronous. The only crossings are the FIFO's
Gray pointers (data words are read only behind the synchronized write
pointer) and the two reset levels, each through a two-stage synchronizer.
Every crossing path is bounded by ``set_max_delay -ignore_clock_latency 9.30``
with its hold check removed, so that the bits of a Gray pointer cannot skew by
more than one core period. There are no clock groups and no multicycle paths.

In shift mode the tester drives one 25 MHz clock into both clock ports, and a
lockup latch sits wherever a chain passes from one clock tree to the other.
``test_mode`` bypasses the reset synchronizers, so both resets come straight
from the ports.

Timing budget
^^^^^^^^^^^^^

At the slow corner (ss, 1.60 V, 100 C) with 5% OCV on cells and nets, a
9.30 ns period less 0.28 ns uncertainty and about 0.6 ns of flop overhead leaves
about 8 ns of logic per stage after derating. A full adder or a mux4 takes
about 1.2 ns there, so a stage holds one 20-bit addition with a small select
and no more. The command and result links get 4.2 ns of input delay and 3.7 ns
of output delay, counted from the mean clock arrival, so each link has one
register right behind its pins. The sample input has 22 ns of its 48.9 ns
period outside. The frozen design keeps setup slack at ss for the kit update's
heavier wires. The plan first put that at 0.3 ns. Measured on the routed
design, the update cost the worst paths 0.11 to 0.17 ns (run 11), so the repair
after routing aims at 0.2 ns. On the released layout it lowers the worst slack by
0.05 ns, costs single paths up to 0.15 ns and the add-compare-select loop
0.08 ns (run 14).

Floorplan
---------

The block is a rectangle of 2,859 x 2,200 um (6.29 mm2) with the wide side
north, sized so that the placed standard cells take 55% of the core less the
SRAMs and the keep-out. The history SRAMs stand in the north row and the
middle pair, the metric SRAMs in the south row and at the east end of the
middle pair, and the detector SRAM in the north-west corner, each with its
port 0 facing a strip of logic. The layout page gives the derivation of
the outline, the macro rows, the region budget, pins, power grid and scan.

Power and IR drop
-----------------

Each SRAM counts 6 mW, 78 mW for the thirteen. Static drop is held to 3% of
the supply on each rail at the typical corner. The grid is fed at the ends of
the met5 straps on the west and east die edges, never inside the keep-out, and
the straps cut by the keep-out are tied to those above by met4 stripes in the
gaps of the south row.

Scan and clock gating
---------------------

Full scan with eight chains balanced within 10%, stitched by location after
global placement, with lockup latches at every change of clock tree and no
chain ending on a synchronizer's first stage. Every register group with an
enable sits behind a ``clk_gate`` (sky130_fd_sc_hd__sdlclkp) whose test enable
is ``scan_en``. Each slot of a lane has its own gate, so the accumulators need
no write-enable mux.

Kit update
----------

The late kit update bans a2111o, a2111oi, o2111a, o2111ai, mux4 and clkbuf_16
in every drive strength and raises met1 to met3 capacitance by 10%. It is
taken by an ECO on the frozen database, which may change at most 10% of the
standard-cell instances. A banned instance costs about three changes, so the
frozen netlist keeps banned cells under 0.5% of its instances: wide selects
are one-hot AND-OR in the RTL, and a type that synthesis still uses above the
cap is made dont-use in the frozen synthesis.

The ECO (``eco/kit_eco.tcl``, ``make eco``) starts from the frozen routed
database as ``make gds`` rebuilds it, with a copy of the kit whose met1 to met3
capacitance is raised (``scripts/kit_update.py``). It replaces each four-input
AOI or OAI by the three-input cell of its kind and a two-input gate, each mux4
by three mux2 and each clkbuf_16 by buf_16, all in place. It then repairs
against the updated extraction and routes only the touched nets. Pins, their
order and the outline are held by the sign-off configuration
``signoff/e5acq-eco.toml``. In run 14 it changed 0.43% of the standard-cell
instances.

RTL freeze
----------

The RTL is frozen at commit 7ad3cb0. It holds 15 lanes, which trial synthesis
found nearest the planned 85,000 cells (``runs/r01_trial_synthesis.rst``), and
the last changes came from the first placement and the first whole sign-off
(``runs/r07_timing_closure.rst``). From here on an RTL change needs a reason
from a report, a review or a failing test. Two such changes followed, each
for a failing bench run (``runs/r13_bench_fixes.rst``). A sample word read
in the cycle before the core sees an ADC reset is now dropped, and a candidate
scan held up past the epoch after its dwell now selects nothing.

The outline is fixed with it. The frozen netlist placed with the final
flow settings holds 1,355,280 um2 of standard cells before the clock tree,
and 55% of the core less the SRAMs and the keep-out then asks for 2,464,145
um2 of free area, a core of 6,152,784 um2 and a die of 2,859 x 2,200 um, or
6,289,800 um2 against the 7 mm2 budget (the layout page has the
derivation). A trial placement on this outline measured 55.2%.

For the kit update the frozen design kept 127 banned instances (0.09% of its
138,048 cells; 189 or 0.22% in synthesis) in its final netlist in run 8. After
the repair stages of runs 10 and 11 it held 205 (141 logic cells and 64
clkbuf_16, 0.15%). The released frozen database holds 270 (114 logic cells and
156 clkbuf_16, 0.19% of 140,000), and with the updated rules it keeps
+0.065 ns of setup at ss by the router's timer (run 14).


Release 1.2: single-sideband reporting
--------------------------------------

Release 1.2 lets the user report a candidate on one sideband alone. The
sideband rule in ``debug`` bits [3:2] keeps today's rule at 0 (and 3), and at
1 or 2 reports a candidate once the E5a or the E5b best metric reaches
``pm_threshold``, with that sideband's phase in the packet. The interface
specification (Configuration registers, Collection) defines the outcomes.

The frozen RTL stays as it is, so that releases 1.0 and 1.1 still rebuild.
The change is a patch in ``eco/ssb`` that ``make ssb-src`` applies to a copy
of the sources in ``build/ssb/src``:

* ``cmd_dec`` holds debug bits [3:2] in the configuration register and in
  its working copy (mask 0x7F03 becomes 0x7F0F), like every other register.
* ``e5acq`` passes the working ``debug[3:2]`` to ``xcheck`` as
  ``sideband_working``.
* ``xcheck`` takes it through one register, ``sideband_rule``, on the free
  core clock with its own reset, so the decision sees a new rule from the
  cycle after the run start. The command decoder sits about 700 um from
  the cross-check, and the register gives that hop a whole cycle, so that
  the selects start next to the logic they drive.
* ``xcheck`` decodes ``take_a`` (rule 1), ``take_b`` (rule 2) and
  ``one_side`` (either). The phase check compares ``best_phase`` with
  ``one_side ? best_phase : phase_a``, so it passes under rules 1 and 2, and
  the metric check becomes ``(pass_a | take_b) & (pass_b | take_a)``. In the
  same cycle ``phase_b`` takes ``phase_a`` under ``take_a`` and
  ``best_phase`` otherwise, and the packet's phase field is ``phase_b`` as
  before. The decision and the reported phase are both taken in the cycle of
  the E5b best, so a ``START`` between that cycle and the packet load cannot
  split them (first release 1.2 review, R1).

Metal-only mapping
^^^^^^^^^^^^^^^^^^

The change goes onto the spare-cell database of release 1.1 by rewiring
only. It adds, removes, moves or resizes no cell. Every net is found by
query on the instance and pin names below.

================== ======================================================================== =====================
Part               Netlist change                                                           Spare cells
================== ======================================================================== =====================
Register bits      ``u_cmd_dec.config_reg[11].value[2]`` and ``[3]`` already exist as scan  none
                   flops with D on a tie cell of their own and Q in the ``READ`` select.
                   Their D moves to command word bits 2 and 3, found as the D nets of
                   bits 2 and 3 of a full-width gated configuration register.
Working copy       CLK on the working-register clock leaf of ``u_cmd_dec.debug[0]``,         2 ``dfrtp_1``
                   RESET_B on its reset net, D from the two register bits' Q
Rule register      one copy of ``sideband_rule`` for each group of consumers, CLK on the    2 ``dfrtp_1`` a copy
                   core clock leaf of a nearby cross-check register, RESET_B on the reset
                   net of ``u_xcheck.decide``, D from the working copy's Q
Decode             ``take_a`` and ``take_b`` as a NOR of one rule bit and the other's        2 ``inv_2``, 2 ``nor2_1``,
                   inverse, ``one_side`` as the XOR of the two bits, one XOR for each        1 ``xor2_1`` a copy
                   copy of the rule register
Phase check        a mux in front of the comparator's ``phase_a[i]`` input, inputs           7 ``mux2_1``
                   ``phase_a[i]`` and ``best_phase[i]`` (the net on the D pin of
                   ``phase_b[i]`` before the change), select ``one_side``
Metric check       each comparator output into the NOR that forms ``both_pass`` is gated:   2 ``inv_2``, 2 ``nor2_1``
                   ``fail_a & ~take_b`` and ``fail_b & ~take_a``, an inverter and a NOR
                   each
Reported phase     a mux at the D pin of ``u_xcheck.phase_b[0]`` to ``[6]``, inputs the     7 ``mux2_1``
                   net now on that pin (``best_phase[i]``) and ``phase_a[i]``, select
                   ``take_a``
================== ======================================================================== =====================

With two copies of the rule register that is 30 logic cells, and the long
nets need repeaters from the spare ``buf_2`` and ``inv_2`` on top. A group
holds two ``mux2_1``, so the 14 muxes alone take seven groups, the nearest
ones to the pin that each mux serves. The table is the first mapping. The
layout that stands (run 23, fourth layout) keeps the reported-phase muxes
and builds the rest otherwise: one rule register pair on the decision
register's clock leaf; in place of the phase-check muxes, the five nets at
which the phase comparator joins other logic on its way to ``agree`` are
forced under ``one_side`` to the value they have with equal phases (a
``nand2_1`` with ``one_side_n`` and an ``inv_2`` or ``buf_2``, behind a
rebuilt ``xor2_1`` where no strong driver carries the net); and the metric
check as three ``nand2_1`` and an ``inv_2``. It takes 109 spares, 70 of them
repeaters (``runs/r23_ssb_layout.rst``). Only the nets whose
connections change are routed again (the used groups' tie nets, the changed
nets and the new ones), on met1 to met4, and every other wire is held.

Two details of the release 1.1 netlist decide how the muxes are wired. Every
``phase_a[i]`` Q net also drives the scan input of the next flop in its chain,
directly or behind a repair buffer, and on bits 2, 4 and 5 the comparator
input itself sits behind such a buffer. Only the comparator pin moves to the
phase-check mux. If the scan load moved as well, the chain would pass through
a mux whose select comes from two flops outside the chains. The reported-phase
mux takes ``phase_a[i]`` from the
flop's Q net, never from the phase-check mux, whose output is ``best_phase``
under rules 1 and 2.

Scan and test
^^^^^^^^^^^^^

The two working-copy flops are spare ``dfrtp_1``, not scan flops, so the
chains keep their lengths, and they are the block's only functional flops
outside a chain. The full-scan rule gives way here because a metal-only
change has no scan flop to spare. The working copy sits on the
working-register clock, whose gate opens with ``scan_en``, so during shift it
loads ``config_reg[11].value[2]`` and ``[3]``, which are scan flops, on every
clock, and the rule registers in the cross-check follow it one clock later.
After a load the rule therefore holds a known function of the pattern (the
two bits' values two shift clocks before the end). In capture the working
copy loads only on a decoded ``START``, and the rule registers take the
working copy's value, so the decode, the select pins of the seven muxes, the
forcing gates of the phase check and the metric gating are controlled from the chains and observed at ``agree`` and
``phase_b``, which are scan flops. What is lost is direct observation of the
flops themselves and of their clock and reset pins. The project has no ATPG,
so the coverage lost is not measured; by count the cells concerned are the
25 logic cells of the fourth layout (4 flops, 7 ``mux2_1``, 10 ``nand2_1``,
4 ``xor2_1``), their 14 driving buffers and inverters and the repeaters, against about 140,000
standard cells (second release 1.2 review, R6). The two register bits were scan flops
before the change and stay in their chains (first release 1.2 review, R3).

Timing
^^^^^^

* Each ``best_phase[i]`` net gains a mux input, and the path from
  ``best_phase`` through the comparator to ``agree`` gains a ``mux2_1`` on the
  ``phase_a`` side.
* The path from ``best_metric`` through the signed compare to ``agree`` gains
  an inverter and a NOR, and so does the path from ``metric_a``.
* The reported-phase muxes put a ``mux2_1`` between ``best_phase`` and
  ``u_xcheck.phase_b[0..6]`` and open short paths from ``phase_a`` to
  ``phase_b``, which are hold paths to check at ff.
* The new flops load existing clock leaves, so their slew and the hold of
  their other flops are checked again.
* The working copy's outputs travel about 0.4 to 0.9 mm from ``cmd_dec`` to
  the rule registers, through repeaters, with a whole cycle for it.

The selects change only at ``START`` but are timed as ordinary paths, with no
exception.

What to review
^^^^^^^^^^^^^^

A reviewer should check that only the comparator pins of ``phase_a`` move,
that the reported-phase muxes take the flops' Q nets, and that the metric gating lands
on the right comparator, because each output is the "below threshold" side of
its compare. The equivalence check runs against the patched sources and must
pair the spare flops with ``u_cmd_dec.debug[2]`` and ``[3]`` and, as clones,
with ``u_xcheck.sideband_rule[0]`` and ``[1]``, whose names they do not
carry. It also shows that only the D pins of the two debug
register bits moved, because bit 3's tie net also ties ``value[5]``, which
must stay low (second review, R4), and that the phase-check mux takes
``best_phase`` from the net in front of the reported-phase mux (R7). The instance change, the rerouted nets and the slack come from
the ECO run and go into its run record.

Base-layer revision
^^^^^^^^^^^^^^^^^^^

Five metal-only layouts left 37 pins of the change's nets over the slew
limit at ss, because the spare buffers and inverters near the cross-check
are used up (``runs/r24_ssb_fifth_layout.rst``). The metal-only database
stays the one for wafers built on release 1.1's base layers. For the next
mask set, ``make ssb-base`` (``eco/ssb_base.tcl``) makes the same change in
the base layers of the spare-cell database, and release 1.2 is that
database once it is signed off with the release bars.

The stage finds the same points in the netlist as the metal stage and
builds the logic from new library cells, each named ``ssb_*``, sized as the
timing needs and placed beside the pins they serve:

* the working copy and the rule register as four ``sdfrtp_1``, on the clock
  leaves and resets of ``u_cmd_dec.debug[0]`` and ``u_xcheck.decide``
* the decode beside the rule register (``and2b_1``, two ``nand2b``, ``xor2_1``)
* the metric check as one ``a22oi_1`` in place of the comparator ``nor2``,
  which stays in place and drives nothing
* a forcing gate at each of the five nets where the phase comparator joins
  other logic (``or2_1`` or ``and2b_1``), as in the fourth metal layout
* the seven reported-phase ``mux2_1`` beside ``phase_b``
* buffers on the new nets only, from ``repair_design`` with every released
  cell and net held

Released cells stay locked through legalization and repair, so none moves,
is resized or removed. Fill goes back in place except under the new cells,
only the nets that the change touches are routed, on met1 to met4, and met5,
via4 and the grid are untouched. The 2,415 spare cells stay unused and tied
for later metal changes. The four new flops are scan flops and join chains
5 and 7 behind a flop on the same clock net, so the block is full scan
again, and the chains hold 3,315 to 3,318 flops. Its sign-off configuration
(``signoff/e5acq-ssb-base.toml``) keeps placement, pins, pin order, outline,
the clock tree (the four new sinks excepted), via4 and met5 of the
spare-cell database (``runs/r25_ssb_base.rst``).
