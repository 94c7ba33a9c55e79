Run 18: spare cells on the kit-update ECO database
==================================================

``make spare`` copies the released ECO database (``eco/6_final.odb``, as
``make eco`` rebuilt it in this checkout) into the flow variant ``spare``
and runs ``flow/spare_cells.tcl`` on it with the updated kit, then the
flow's final report and GDS merge. The stage took 72 s on 8 threads, GDS
included. The layout is that of commit b44af26.

Design figures
--------------

``spare_summary.txt`` (router's timer, updated extraction rules at both
corners):

.. code-block:: text

   released setup_ss 0.096 hold_ff 0.131 slew_violations 0 cap_violations 0
   grid pitch 150 um: 95 groups, 164 points on SRAMs or the keep-out, 7 points without room
   control groups 24, reach 100 um
   control cmd_dec registers 1576 worst distance 97.0 um at u_cmd_dec.pilot_b\[42\]$_DFF_PP0_
   control seq_ctrl registers 122 worst distance 95.5 um at u_seq_ctrl.run_window\[4\]$_DFFE_PP0P_
   control detector registers 152 worst distance 92.3 um at u_detector.closing_epoch\[2\]$_DFFE_PP0P_
   control xcheck registers 223 worst distance 92.4 um at u_xcheck.words\[158\]$_DFF_P_
   control res_tx registers 629 worst distance 93.3 um at u_res_tx.slot\[4\].data\[20\]$_DFF_P_
   control registers beyond 100 um of a group 0
   standard cells to the nearest group: median 75.5 um, 99% within 196.3 um, worst 591.1 um at load_slew55891
   spare cells 2499 in 119 groups, 1.78% of 140196 standard cells
   group mix conb_1 1 dfrtp_1 2 mux2_1 2 xor2_1 2 a21oi_1 2 o21ai_1 2 nand2_1 3 nor2_1 3 buf_2 2 inv_2 2
   fill cells taken out 3427
   nets near the groups held 53351, left free 2911
   tie nets routed 119 of 119, other nets whose wire length changed 564, router markers 0
   antenna nets 0
   final setup_ss 0.094 hold_ff 0.131 slew_violations 0 cap_violations 0
   unconstrained endpoints 0, unclocked register pins 0

=============================== ============== ==============
Router's timer, updated kit     Released ECO   Spare cells
=============================== ============== ==============
Setup at ss                     +0.096 ns      +0.094 ns
Hold at ff                      +0.131 ns      +0.131 ns
Pins over the slew limit        0              0
Pins over the load limit        0              0
Routed utilization              63.2%          63.9%
=============================== ============== ==============

Keeping the other wiring
------------------------

The first try routed the tie nets with a plain incremental global and
detailed route, on 64 groups of a 250 um grid. The router reached every
spare pin with no marker, but it moved 570 other nets to do so, each by a
short local detour. Leaving a site of fill between spares and released
cells gave 535 on 57 groups, about as many for each group.

The second try made every other net within 20 um of a group special for
the routing, with its wires copied as special wiring, and put the same
wires back afterwards. The router then stopped at pin access, with no
access point for 692 spare pins, ``spare_0_o21ai_1_1/A1`` the first.
Released met1 runs over most free sites, and a pin under it has no room for
its via. Placing spares only where each pin had a clear met1 track left room
for 12 groups, and the router still ended with 13 markers, which the
extraction refused as layout faults.

The stage now holds every net near a group except those with met1 or a
met1 via over a spare cell, which must move to clear the spare's pins, and
chooses each spare's site by distance plus 8 um for every released met1
wire across it. On about 80 groups that gave 480 moved nets, where a cost
of 3 um gave 561. The final layout holds 53,351 nets and leaves 2,911 free,
of which 564 changed. So the rest of the wiring is not kept entirely: the
nets that cross a spare's pins are routed again near it.

Own checks
----------

``make spare-check`` ran on the final database:

.. code-block:: text

   PASS  released cells   0 of 172909 non-fill cells moved, resized or removed
   PASS  new cells        0 new cells that are neither fill nor named spare_*
   PASS  groups           119 groups, 2499 spare cells
   PASS  ties             every spare input tied in its group, every output open
   PASS  places           no spare in the keep-out, an SRAM ring, a blockage or a pin field
   PASS  tie padding      every tie cell has a free site on each side
   PASS  control reach    2702 control registers, worst 97.0 um to a group (u_cmd_dec.pilot_b\[42\]$_DFF_PP0_), limit 100 um
   PASS  routing          119 of 119 tie nets routed, 0 router markers, 0 antenna nets
   PASS  timing           setup 0.094 ns at ss, hold 0.131 ns at ff, 0 slew and 0 load violations, 0 unconstrained endpoints, 0 register pins without clock
   all 9 checks passed

The floorplan check passed all 7 checks (chains of 3,315 and 3,316 flops,
routed utilization 63.9%), and the banned-cell count found 0 in 142,708
instances. The instance change counts the spares apart:

================================= =============== ===============
Instance change, spares apart     Against the ECO Against frozen
================================= =============== ===============
Standard cells changed            0 of 140,196    609 of 140,000 (0.43%)
Spare cells added                 2,499           2,499
Fill added, removed               1,852, 1,667    2,569, 2,392
================================= =============== ===============

The scan shift simulation passed every chain (26,525 scan flops, lengths
3,315 to 3,316, 0 errors), and the four-state reset check on the stitched
netlist passed. ``tests/spare_check/run.sh`` passed the good pair and
rejected each of its nine faults on its own check, and
``tests/instance_change/run.sh`` passed with its spare cases.

Sign-off
--------

Each group ran alone, with its own ``--out``, on the final database:

.. code-block:: text

   signoff validate signoff/e5acq-spare.toml
   The keys, types and limits are valid. No check was run.

   signoff run signoff/e5acq-spare.toml --only logic --out build/signoff-c-logic
   PASS  size, structure, crossings, equiv, frozen, rtl
   figures: cells_added 2499, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 947
   SIGNOFF PARTIAL e5acq-spare (not signed off): 6 passed

   signoff run signoff/e5acq-spare.toml --only timing,layout --out build/signoff-c-tl
   PASS  grid, placement, macros, antenna, parasitics, electrical, slack, corners, power,
         exceptions, constrained, sdc, clocks, routing, ir
   PASS  slack        setup/func/ss_100C_1v60 0.10293 ns, u_pm_engine.slot[0] -> u_pm_engine.pilot_chips[12]
                      hold/func/ff_n40C_1v95 0.1241 ns, lane[13] slot_bank[3].sums[87] -> slot_bank[1].sums[87]
   PASS  electrical   slew/func/ss_100C_1v60: 0 pins over; worst u_detector.u_power.u_macro/addr0[2] 0.3725 ns
                      capacitance/func/ss_100C_1v60: 0 pins over; worst ...u_history.u_macro/dout0[9] 21.16 fF
   PASS  routing      0 of 143135 signal nets open, 0 violations, 0 shorts
   PASS  antenna      0 nets break an antenna rule
   PASS  ir           drop/VDD 0.40289 % (7.25 mV)
   SIGNOFF PARTIAL e5acq-spare (not signed off): 15 passed

The frozen check passed without an ``except``, so the fill that the spares
replaced does not count against ``placement``. Its 947 rerouted nets are
the 119 tie nets and the nets moved near the spares. Our own count, 564,
compares wire lengths only. No check of the command failed on the spare cells, so no item went
to the pending list. The spare flops with tied clock pins add no unclocked
register and no unconstrained endpoint, and ``constrained`` passed.

For the figures before, ``signoff run signoff/e5acq-eco.toml --only
slack,electrical --out build/signoff-c-eco`` ran on the released ECO
database of this checkout (2 passed, setup 0.10585 ns, hold 0.12414 ns).

===================================== ================== ================
Sign-off, updated kit                 Released ECO       Spare cells
===================================== ================== ================
Setup at ss (same worst path)         +0.106 ns          +0.103 ns
Hold at ff (same worst path)          +0.124 ns          +0.124 ns
Worst slew at ss, limit 0.5 ns        0.3725 ns          0.3725 ns
Worst load at ss, limit 27.56 fF      21.16 fF           21.16 fF
Static drop, VDD                      0.40% (run 15)     0.40% (7.25 mV)
Power at tt, workload                 228.4 mW (run 15)  228.4 mW
===================================== ================== ================

The worst setup path, ``u_pm_engine.slot[0]`` to
``u_pm_engine.pilot_chips[12]``, lost 3 ps, which was not traced further.
The worst slew and load stay on SRAM pins, unchanged.

Not run
-------

The whole sign-off of ``e5acq-spare`` (the function group, the decks for
DRC and LVS, the record), which is left to a release run. The router's
marker count is 0 and sign-off's routing and antenna checks pass, but
KLayout's DRC and LVS have not seen this GDS. The project's own
equivalence run (as ``make eco-equiv`` does for the ECO) was not made on
the spare netlist, where sign-off's equiv and rtl checks stand.

Second layout: spares clear of the released wiring
--------------------------------------------------

The first layout moved 828 nets besides the 119 tie nets (sign-off's
``nets_rerouted`` 947), where the stage's own count, by wire length only,
saw 564. We then chose the spare sites so that the released wiring does
not block them, and held every other net. This ran in a flow variant of
its own (``spare_try``), because a sign-off was reading ``spare`` at the
time, with the same variables as ``make spare``.

A released met1 wire or via blocks a spare only where it crosses a tied pin
(no room for the pin's via) or the flop's own met1 obstruction (a short).
The stage now counts such wires on the met1 tracks of the row, with 0.2 um
around each pin and obstruction. Grid groups take only sites with none,
within 60 um of their point instead of 30 um. A cell of a control group
that finds no clear site within 60 um takes the site with the fewest such
wires. Only nets with met1 over a tied pin or obstruction stay free, and
the stage compares those shape by shape after the routing.

Several steps came before that:

* Every spare clear of li1 and met1 over its whole footprint plus one track
  pitch. At 30 um of group reach the two passes found room for 15 groups,
  at 60 um for 66 (3 of them near control registers), and both routed with
  no other net moved and no marker. At 60 um 2,410 control registers
  stayed beyond 100 um of a group. The free sites clear of met1 lie mostly in the SRAM
  rings and channels that spares may not take. Around the command decoder
  and the result link nearly every gap of fill has met1 across it.
* Control groups under met1 at the fewest wires across the whole cell, with
  only the nets over the tied pins left free: 943 nets free and 198 changed
  in length.
* Counting the wires across the pins by track centre alone, without their
  width, left 60 spare pins with no access point (``DRT-0073`` on
  ``spare_0_nand2_1_2/B`` first), so the pin box must take in the wire.
* Wider groups moved more nets, not fewer: clear sites up to 120 um for
  every cell gave 426 other nets, up to 180 um for the flops alone 513, and
  a reach of 40 um 319 (with 98 groups). Longer tie nets pass more of the
  free nets. We kept 60 um.

``spare_summary.txt`` of the final layout:

.. code-block:: text

   grid pitch 150 um: 69 groups, 164 points on SRAMs or the keep-out, 33 points without room
   control groups 46, reach 100 um
   control registers beyond 100 um of a group 0
   standard cells to the nearest group: median 78.7 um, 99% within 277.0 um, worst 709.2 um at load_slew53781
   spare cells 2415 in 115 groups, 1.72% of 140196 standard cells
   spare cells with released met1 across a tied pin 635
   nets near the groups held 67216, left free 730
   tie nets routed 115 of 115, other nets rerouted 258, router markers 0
   antenna nets 0
   final setup_ss 0.103 hold_ff 0.131 slew_violations 0 cap_violations 0

Every one of the 258 nets is one of the 730 left free over the 635 spares
in control groups that had no clear site. The flops account for 120 of
them, because their met1 obstruction takes most of the cell, and the nand2,
nor2 and buffer spares for 68. No net of a grid group and no held net
moved. Two nets (``clknet_leaf_1__000837_``, ``net53054``) come out of the
round trip with the same shapes in another order in the DEF, and sign-off
does not count them. So the stage does not yet route the tie nets alone.
That needs clear room for a group within reach of every control register,
which this database does not have near the control units.

Sign-off on the variant, from a copy of ``signoff/e5acq-spare.toml`` that
points to it:

.. code-block:: text

   signoff run ... --only frozen,routing --out build/signoff-d-frozen
   PASS  frozen       4 of 4 items passed
   PASS  routing      6 of 6 items passed
   figures: cells_added 2415, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 373, router_violations 0

   signoff run ... --only slack,electrical,antenna --out build/signoff-d-timing
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   setup/func/ss_100C_1v60 0.11397 ns, u_pm_engine.slot[0] -> u_pm_engine.pilot_chips[12]
   hold/func/ff_n40C_1v95 0.12424 ns, lane[13] slot_bank[3].sums[87] -> slot_bank[1].sums[87]

``scripts/check_spares.py`` passed all 9 checks on the variant (115 groups,
worst control register 99.1 um from a group, at
``u_res_tx.slot[3].data[1]``), the floorplan check passed its 7, the
banned-cell count was 0, and the instance change was 0 of 140,196 standard
cells against the ECO and 609 of 140,000 (0.43%) against the frozen
database. ``tests/spare_check/run.sh`` passed.

=============================================== ================== ==================
Spare cells, updated kit                        First layout       Second layout
=============================================== ================== ==================
Nets rerouted, sign-off (tie nets)              947 (119)          373 (115)
Other nets moved                                828                258
Nets left free while routing                    2,911              730
Groups, grid and control                        95 and 24          69 and 46
Spare cells                                     2,499 (1.78%)      2,415 (1.72%)
Worst control register to a group               97.0 um            99.1 um
Standard cells to a group, median and 99%       75.5 and 196.3 um  78.7 and 277.0 um
Router markers, antenna nets                    0, 0               0, 0
Setup at ss, sign-off (released +0.106 ns)      +0.103 ns          +0.114 ns
Hold at ff, sign-off                            +0.124 ns          +0.124 ns
=============================================== ================== ==================

The worst setup path is the same in all three and gained 11 ps against the
first layout, which was not traced. The whole sign-off, KLayout's DRC and
LVS, ``make spare`` into its own variant and the scan and reset checks of
``make spare-check`` were not run on the second layout.

Traced later from run 19's reports of the same second layout: the worst
setup path is 8 ps better than on the ECO database because its capture clock
arrives later, not because a data net changed. The launch path is identical
in both. The capture branch's trunk nets ``clknet_6_5_0_core_clk`` and
``clknet_7_11_0_core_clk`` keep the same wires in both DEFs, but gained 3.7
and 3.4 fF of coupling at ss from new tie nets routed beside them
(``spare_92_tie_lo`` 4.6 fF, ``spare_101_tie_lo`` 2.7 and 1.9 fF,
``spare_86_tie_lo`` 2.1 fF, ``spare_69_tie_lo`` 2.3 fF, ``spare_70_tie_lo``
1.7 fF, from the two SPEF files). That slows the four inverters from
``clkbuf_5_4_0`` to ``clkbuf_8_19_0`` by 9 ps in total, so the clock at
``u_pm_engine.pilot_chips[12]`` comes 9 ps later.

================================ ============ ============
Net, ss SPEF of run 19           ECO (pF)     Spare (pF)
================================ ============ ============
``clknet_5_4_0_core_clk``        0.10372      0.10455
``clknet_6_5_0_core_clk``        0.17895      0.18264
``clknet_7_11_0_core_clk``       0.17864      0.18201
``clknet_8_19_0_core_clk``       0.03177      0.03179
================================ ============ ============
