Run 3: placement at 15 lanes
============================

Commit dcc20d3, synthesized netlist of 85,540 cells (N_LANES = 15), outline
re-derived for 55% at 2,842 x 2,186 um (6.21 mm2), flow SDC with ``test_mode``
held low, eight threads. Floorplan to detailed placement took 45 s.

The floorplan check passes all eight items: utilization 55.1% (1,316,825 um2
of cells over 2,391,561 um2 of free area), no cell, wire or grid shape in the
keep-out, every pin on its side, the macros in their rows and orientations,
eight chains of 3,283 or 3,284 flops, signals on met1 to met4. Each region
stays under 65%:

=================================== =========
Region                              Use
=================================== =========
North strip                         56.2%
North-west corner                   58.3%
West block                          64.7%
South strip west and SW corner      64.0%
South strip east and over keep-out  62.7%
Gaps between macros                 7.5%
=================================== =========

Setup at ss after placement is -0.36 ns worst and -0.97 ns total, inside the
5% bar (-0.47 ns). The worst paths:

=================================================================== ========
Path                                                                Slack
=================================================================== ========
``u_detector.scan_sum`` to ``u_detector.list_greater`` (top eight)   -0.36 ns
``u_core_reset.stage_2`` to lane chain-control flops (recovery)      -0.06 ns
``res_ready`` to ``u_res_tx.stored``                                 +0.01 ns
``u_pm_engine.pilot_chips`` to ``pm_acs`` branch terms               met
=================================================================== ========

The detector compares the scan sum with all eight list entries and inserts in
one cycle, into enable flops mapped to sky130_fd_sc_hd__sedfxtp with 0.94 ns of
setup. The reset leaves one synchronizer and crosses the die through a
30-buffer chain. ``res_ready`` still reaches the FIFO storage. Each gets an RTL
fix (a pipelined insertion, a synchronizer per unit, and a result register
that ``res_ready`` only enables), because the frozen design must keep 0.3 ns of
setup slack for the kit update.

The picture is ``doc/images/e5acq_place.png``. No clock tree, routing or
extraction was run on this database.
