Integration notes
=================

``e5acq`` is a hard block of 2,859 x 2,200 um with 13 SRAMs inside, its own
power grid on met4 and met5, and signal pins on met2 and met3 at three edges.
The database that chip integration takes is the one after the kit-update ECO
(``make handoff``). This page lists what the chip around the block has to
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
during a core reset, and ``smp_valid`` is ignored during an ADC reset. ``doc/interface.rst`` gives
what each reset alone does.

Port budgets
------------

The block was closed against these budgets, counted from the mean arrival of
its clock at the block's registers (about 3.8 ns after the clock pin at ss).
Every input is taken as driven by a sky130_fd_sc_hd__buf_4 and every output
as loaded by 10 fF.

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
* The result link partner must not hold ``res_ready`` low for longer than one
  epoch (1 ms) while a command reply is waiting during a search. A reply
  held longer leaves the dwell that closes meanwhile unscanned, as
  ``doc/interface.rst`` says. If that dwell is the one that selects the
  candidates, the run stays in collection and gives no results (bench run
  ``held_select``, listed as a known failure). Results that find the result
  FIFO full are dropped and counted, and command replies are never dropped.
* The sample source keeps to 20.46 Msps on ``adc_clk``. The sustained
  workload of the testbench loses no sample at that rate.

Hand-off views
--------------

``make handoff`` builds the ECO database if needed and writes into
``build/handoff/``:

========================== ===============================================================
File                       Contents
========================== ===============================================================
``e5acq.gds``              layout after the kit-update ECO, with the SRAM layouts merged
``e5acq.lef``              abstract of the block: pins as above, obstructions on met1 to met4
``e5acq.v``                final netlist, scan chains stitched, without supply pins
``e5acq_pg.v``             the same netlist with ``VDD`` and ``VSS`` on every cell
``e5acq_slow.lib``         timing model at ss_100C_1v60, ``_typ`` at tt_025C_1v80, ``_fast`` at
                           ff_n40C_1v95
``e5acq_slow.spef``        parasitics extracted with the updated kit's rules for that corner,
                           ``_typ`` and ``_fast`` likewise
``e5acq_func.sdc``         functional constraints, and ``e5acq_shift.sdc`` for shift mode
========================== ===============================================================

Each timing model and SPEF is written in a session with only its own corner
loaded, from the functional constraints without the driving cells, so that
the model's arcs do not contain the port drivers. Timing paths that touch the
SRAMs rest on their typical-only views and are estimates. The SDC files take
their port budgets from the sign-off installation's helper
(``/opt/signoff/sdc.tcl``, procedure ``at_mean_arrival``), which the chip's
timing run must read as well, or replace by the mean clock arrival given in
the timing model.
