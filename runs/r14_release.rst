Run 14: release 1.0, sign-off of the frozen design and its kit-update ECO
=========================================================================

Layout of commit cfba9f3, built in the working checkout with the locked
limits beside it, then ``signoff run signoff/e5acq-eco.toml`` and
``signoff run signoff/e5acq.toml`` whole, one after the other, without
``--record`` or ``--release``, and the project's own checks on both
databases. The RTL is the frozen RTL with the two changes of run 13. The
release run from a clean checkout with ``--release --record`` was started
and stopped before its end, so it gave no result.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL e5acq (not signed off): 28 passed; failed: record; open: mutants
   SIGNOFF FAIL e5acq-eco (not signed off): 29 passed; failed: mutants, record

   FAIL  mutants  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR record   runs/signoff.csv has no row for e5acq-eco: run once with --record, and commit it

Slew at a repair buffer's load
------------------------------

The first ECO on the new RTL (the build of commit 7033e35) failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew99066/A 0.535 ns (at most 0.5),
              load_slew98856/X 0.5108 ns (at most 0.5)

Both pins sit on one chain of slew buffers that the routed repair had put on
``res_data[4]`` from ``u_res_tx`` towards its north-edge pin. The net from
``load_slew98856`` (buf_6) to ``load_slew99066`` (clkbuf_1) joins two pins
194 um apart, but its route is 752 um long. It runs south and west round the
south-west corner of history SRAM 0, inside a box of 231 x 230 um. The
repair had sized the buffer for the estimate, the wire came out four times
as long, and nothing looked at the net again after it was routed. Sign-off
passed the frozen database's slew, and the ECO's heavier met1 to met3 took
this net over. The flow's own report of the frozen database showed the same four
pins over its 0.45 ns limit after the routed repair.

``flow/route_repair.tcl`` and ``eco/kit_eco.tcl`` now extract the routed
result once more after their repair and, while any pin is over the slew or
load limit, repair slew and load again, legalize the changed cells with the
rest locked and route their nets. In the frozen database one round changed
14 cells and rerouted 22 nets. The ECO then needed no round of its own.

================================== =========== ===========
Router's report, frozen database   Before      After
================================== =========== ===========
Pins over the slew limit (0.45 ns) 4           0
Setup at ss                        +0.250 ns   +0.250 ns
Hold at ff                         +0.137 ns   +0.137 ns
Sign-off slew, ECO database        0.535 ns    within 0.5
================================== =========== ===========

Floorplan check on routed databases
-----------------------------------

``scripts/check_floorplan.py`` had only been run on placed DEFs. On the two
routed DEFs it failed three items that were not misses: chains broke at
clkdlybuf4s hold buffers, which it did not follow, the L1M1 vias at cell pins
were read as li1 wiring, and the utilization target, which holds for the
placed design before the clock tree, was applied to the final cell area. It
now follows those buffers, counts a layer only where a wire segment lies on
it, and on a routed DEF reports utilization (63.1%) without judging it. The
bad floorplan of ``tests/floorplan_check`` is still rejected on the same
five items.

Frozen design and ECO
---------------------

.. code-block:: text

   e5acq-eco  PASS antenna, frozen, electrical, slack, corners, gatesim, routing, power, ir,
              lvs 11 of 11, drc 3 of 3, coverage (100% lines, 100% branches), goals
   figures: power_mw=228.39 setup_slack_ns=0.10585 hold_slack_ns=0.12414
   e5acq      PASS the same checks; drc 3 of 3, lvs 11 of 11
   figures: power_mw=226.54 setup_slack_ns=0.27807 hold_slack_ns=0.12399

Worst paths, functional mode:

.. code-block:: text

   frozen, setup at ss
     +0.278 u_pm_engine.slot[0] -> u_pm_engine.pilot_chips[12]
     +0.335 u_pm_engine.pilot_chips[21] -> g_unit[20].u_acs.vm[4]
     +0.356 u_mixer_a.z[2][15] -> u_mixer_a.y[3][11]
     +0.381 u_pm_engine.pilot_chips[21] -> g_unit[20].u_acs.vp[4]
     +0.404 u_pm_engine.pilot_chips[21] -> g_unit[20].u_acs.vm[3]
   frozen, hold at ff
     +0.124 lane[10].pending_tag[1] -> lane[10].dump_sums[81]
     +0.128 lane[8].operand[6][4] -> lane[7].slot_bank[1].sums[145]
     +0.130 lane[8].slot_bank[4].sums[46] -> lane[8].slot_bank[1].sums[55]
     +0.131 lane[8].slot_bank[4].sums[134] -> lane[8].slot_bank[1].sums[134]
     +0.131 lane[8].slot_bank[4].sums[90] -> lane[8].dump_sums[12]
   ECO, setup at ss
     +0.106 u_pm_engine.slot[0] -> u_pm_engine.pilot_chips[12]
     +0.198 u_pm_engine.pilot_chips[21] -> g_unit[20].u_acs.vm[4]
     +0.205 cmd_data[31] -> u_cmd_dec.port_word[31]
     +0.210 u_history.read_pipe[1][7] -> u_history.hist_rdata[28]
     +0.247 u_pm_engine.term_shift[3] -> u_pm_engine.term_b_neg[2]
   ECO, hold at ff
     +0.124 lane[13].slot_bank[3].sums[87] -> lane[13].slot_bank[1].sums[87]
     +0.124 lane[10].pending_tag[1] -> lane[10].dump_sums[81]
     +0.128 lane[13].slot_bank[2].sums[31] -> lane[13].slot_bank[4].sums[31]
     +0.129 lane[13].slot_bank[3].sums[99] -> lane[13].slot_bank[1].sums[43]
     +0.130 lane[13].slot_bank[3].sums[142] -> lane[13].slot_bank[4].sums[85]

===================================== ================ ================
Figure                                Frozen           ECO
===================================== ================ ================
Setup at ss (sign-off)                +0.278 ns           +0.106 ns   
Hold at ff (sign-off)                 +0.124 ns           +0.124 ns   
Add-compare-select loop at ss         +0.349 ns        +0.279 ns
(router's timer, ECO with new rules)
core_clk latency, min / max (router)  3.70 / 4.09 ns   3.68 / 4.09 ns
Banned cells                          270              0
Standard-cell instances               140,000          140,196
Cell area                             1,557,200 um2    1,558,400 um2
Wire length                           6.064 m          6.068 m
Workload power at tt                  226.5 mW         228.4 mW
IR drop, VDD                          0.40%            0.40%
===================================== ================ ================

The ECO's worst setup path is the frozen design's: ``u_pm_engine.slot[0]``
to ``pilot_chips[12]`` went from +0.278 to +0.106 ns, 0.172 ns lower, with the
heavier wires, the replaced cells and the repair together. ``make
kit-margin`` on the same frozen layout, with only the rules changed, read
0.147 ns lost on that path by the router's timer (0.264 to 0.117 ns) and the
worst slack 0.050 ns lower (0.115 to 0.065 ns), because the worst path at the
installed rules, in ``u_mixer_a``, loses less. The add-compare-select loop
lost 0.079 ns (0.349 to 0.270 ns) there, and holds +0.279 ns in the ECO
database. The frozen design's 0.2 ns setup target in the routed repair covers
every loss measured so far.

Instance change
---------------

``scripts/instance_change.py`` counted 310 standard cells added (82 of them
buffers and inverters), 114 removed and 185 resized, 609 of 140,000, or
0.43% against a limit of 10%. Fill, taps, diodes and SRAMs are counted apart
(fill changed in 725 places and one diode was added). Sign-off's frozen
check reported cells_added 310, cells_removed 114 and cells_resized 185, the
same, and cells_moved 112 and nets_rerouted 2,350, which our script does not
count as changes. ``scripts/banned_cells.py`` found no banned cell in the
ECO netlist. Pins, pin order and outline did not change.

Own checks
----------

Scan shift on both databases: 8 chains of 3,315 or 3,316 flops, 256 bits
each, 0 errors. Four-state reset checks on the RTL and both netlists pass.
Floorplan check: all seven judged items pass on both routed DEFs, all eight
on the placed DEF (55.4%). Routed checks (``make route-check``, ``make
eco-check``) pass. CI (``make ci``) on a clean clone of commit df2444f passed
26 steps in 20 minutes.

Not run here: the hand-off views (``make handoff``), which were built from
the ECO database separately and are not judged by sign-off.
