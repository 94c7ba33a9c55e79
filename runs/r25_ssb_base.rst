Run 25: release 1.2 as a base-layer revision
=============================================

Five metal-only layouts of release 1.2 left the change's own nets over the
slew limit, because the spare buffers and inverters near the cross-check are
used up (run 24's count: 20 repeaters needed, 2 in reach). The same function
therefore goes into the base layers, as the next mask set would take it.
The metal-only database stays the one for wafers already built on release
1.1's base layers.

The stage
---------

``make ssb-base`` runs ``eco/ssb_base.tcl`` on the release 1.1 spare-cell
database, with the patched RTL of ``eco/ssb/``. It finds the change's
points in the released netlist as the metal stage does (the configuration
bits, the clock leaves and resets of ``debug[0]`` and ``decide``, the metric
check's ``nor2``, the five nets where the phase comparator joins other
logic and their values with equal phases, and the ``phase_b`` D pins), and
builds the logic from new library cells, each named ``ssb_*``:

* the working copy of ``debug[3:2]`` beside ``debug[0]`` on its clock leaf
  and reset, and the rule register beside ``decide`` on its leaf, as four
  ``sdfrtp_1``
* the decode beside the rule register: ``and2b_1`` (``take_a``), two
  ``nand2b`` and an ``xor2_1`` (``one_side``)
* the metric check as one ``a22oi_1``, ``pass = ~(fail_a & take_b_n |
  fail_b & take_a_n)``, in place of the ``nor2``, which stays in place and
  drives nothing
* a forcing gate beside each of the five comparator nets (two ``or2_1``,
  three ``and2b_1``)
* the seven reported-phase ``mux2_1`` beside ``phase_b``

New cells are placed beside the pins they serve and legalized with every
released cell locked, and ``repair_design`` buffers the new nets only, with
the released cells and nets held. The repair moved seven released cells
(antenna diodes, a tie cell and two hold buffers) in a first try even though
they were marked dont_touch, so they stay locked through the repair as well,
and the stage counts released cells moved or resized after every step (0
each time). Only the nets that the change touches are routed, on met1 to
met4, in two rounds, the second after a repair of the pins over 0.45 ns.
Released fill goes back in place except under the new cells.

The four new flops are stitched into the chains behind a flop on their own
clock net: ``ssb_debug_2`` and ``_3`` after ``u_cmd_dec.debug[0]`` in chain
7, ``ssb_sideband_rule_0`` and ``_1`` after ``u_xcheck.decide`` in chain 5.
The chains now hold 3,315 to 3,318 flops. ``make ssb-base-check`` reads the
new order from the stage's report.

From the stage's report::

    cells added 72: a22oi_1 1, and2b_1 4, buf_1 2, buf_12 1, buf_2 5, buf_4 17, buf_6 11, clkbuf_1 15, mux2_1 7, nand2b_1 1, nand2b_2 1, or2_1 2, sdfrtp_1 4, xor2_1 1
    taps 10, farthest legalized from its wanted place 45.8 um
    nets routed 108, unrouted 0, other nets rerouted 327, router markers 0
    wire segments by layer: met1 1205, met2 1039, met3 381, met4 128
    antenna nets 0
    after setup_ss 0.099 hold_ff 0.132 slew_violations 0 cap_violations 0
    worst setup at ss through the change 0.530, block 0.099

The 51 buffers follow the wire lengths. ``phase_a`` runs 300 to 900 um to
the muxes beside ``phase_b``, the configuration bits about 390 um to the
working copy and the working copy about 750 um to the rule register. Ten of
them tap a released net beside its nearest pin, so released nets only get
short stubs.

Results
-------

The stage's figures come from the build of commit e26e128. Sign-off's
figures in this table are from ``--only`` runs on that development build
(``frozen,slack,electrical``, then ``frozen``, ``routing,antenna,equiv``,
``routing`` alone and ``clocks``). The whole sign-off with the release bars
is run 26's.

=================================== ================ ==================== ===================================
Figure                              Spare cells, 1.1 Metal-only, run 24   Base-layer revision
=================================== ================ ==================== ===================================
Setup at ss, stage                  +0.103 ns        -0.135 ns            +0.099 ns (change +0.530)
Setup at ss, sign-off               +0.114 ns        +0.0014 ns           +0.113 ns (``u_pm_engine``)
Hold at ff, sign-off                +0.124 ns        +0.124 ns            +0.124 ns
Shift setup at ss, sign-off                                               +1.496 ns
Slew pins over 0.5 ns, ss / tt      0 / 0            37 / 0               0 / 0
Cells                                                100 spares           72 new (21 logic, 51 buffers)
Nets routed, other nets moved                        156, 67              108, 327
Router markers, antenna nets        0, 0             0, 0                 0, 0
Frozen                                               base layers          placement, pins, pin order,
                                                                          outline, clock tree, via4, met5
Spares tied                         2,415            2,200                2,415
=================================== ================ ==================== ===================================

Sign-off's ``frozen`` check shows 72 cells added and none removed, resized
or moved, and 582 nets rerouted. Its ``clock_tree`` item failed on the four
new flops as new sinks until the configuration excepted them by name, with
that reason. No exception for fill was needed. ``equiv`` (6 of 6) and
``make ssb-base-equiv`` prove the netlist equal to the patched RTL, and
``make ssb-base-check`` passes: floorplan 7 of 7, no banned cell, 72 cells
added and none removed, moved or resized against the spare-cell database,
0.49% of cells changed against the frozen database, every spare tied and in
place, scan shift through all 8 chains, and the four-state reset check on
the patched RTL and on the netlist.

The block's worst setup path at ss is in ``u_pm_engine``, as before the
change; the change's worst path into ``u_xcheck.agree`` has 0.530 ns.

One ``routing`` try was killed by the kernel for lack of memory while two
other sign-off runs were going; it passed when run alone.
