Integration notes
=================

``e5acq`` is a hard block with its own power grid on met4 and met5, 13 SRAMs
inside, and signal pins on met2 to met4 at three edges. This page lists what
the chip around it has to provide and what it gets back.

Placement in the chip
---------------------

* The block is a rectangle of about 1.3:1 with the wide side north. Its
  south-east corner is a 300 x 300 um keep-out on every layer, grid included,
  which is left for the chip's synthesizer PLL and loop filter.
* The sample pins and ``adc_clk`` are on the west edge, next to the front end.
  The command and result links, ``core_clk`` and ``core_rst_n`` are at the
  west end of the north edge. Scan and test pins are on the south edge.
* Supplies are ``VDD`` and ``VSS`` (the SRAMs' ``vccd1`` and ``vssd1`` join
  them). The block's met5 straps end at the west and east die edges in 101
  supply pins for each net, where the chip grid joins them; none ends inside
  the keep-out. The block's own static drop is held to 3% of the supply, and
  the chip's grid drop adds to it, so the chip must budget its share on top.

Clocks and resets
-----------------

=========== =========== ================================================================
Signal      Rate        Note
=========== =========== ================================================================
core_clk    107.5 MHz   setup uncertainty 0.28 ns assumed inside the block
adc_clk     20.46 MHz   from the ADC, asynchronous to core_clk, uncertainty 1.5 ns
core_rst_n  async       asserted at any time, released by the block's own synchronizer
adc_rst_n   async       may be asserted alone while the core runs (the run restarts)
=========== =========== ================================================================

The port budgets the block was closed against are 22 ns of input delay on the
sample pins, 4.2 ns of input delay on the command link and ``res_ready``, and
3.7 ns of output delay on the result link and ``cmd_ready``, each counted from
the mean arrival of the clock at the block's registers. Every input is assumed
to be driven by a sky130_fd_sc_hd__buf_4, and every output to see 10 fF.

Test
----

In shift mode (``scan_en`` = 1, ``test_mode`` = 1) one 25 MHz tester clock
drives both clock ports. There are eight scan chains from ``scan_in[i]`` to
``scan_out[i]``, balanced within 10%. ``test_mode`` also bypasses the reset
synchronizers. In functional mode both pins must be held at 0.

Using the engine
----------------

A typical session writes the configuration with one ``WRITE`` packet, sends
``START`` and then reads ``RESULT`` and ``EVENT`` packets from the result link.
For example, ``0x01000C00`` followed by twelve words writes registers 0x00 to
0x0B, and ``0x03000000`` starts the run. ``STATUS`` (``0x05000000``) can be sent
at any time and returns the run state and counters. The result link can be
held off with ``res_ready``; replies to commands are never lost, while results
that find the result FIFO full are dropped and counted.

Hand-off views
--------------

``make handoff`` rebuilds the final database if needed and writes into
``build/handoff/``:

=================== ===================================================================
File                Contents
=================== ===================================================================
``e5acq.gds``       layout with the SRAM layouts merged
``e5acq.lef``       abstract of the block (signal pins on met2 and met3, supply pins on met5)
``e5acq_slow.lib``  timing model at ss_100C_1v60, and ``_typ`` and ``_fast`` likewise
``e5acq.v``         final netlist, scan chains stitched
``e5acq.spef``      parasitics of the final routing
``e5acq_func.sdc``  functional constraints, and ``e5acq_shift.sdc`` for shift mode
=================== ===================================================================

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without the driving cells, so that the
model's arcs do not contain the port drivers. Timing paths that touch the
SRAMs rest on their typical-only views and are estimates.
