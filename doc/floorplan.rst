Layout
======

The engine is one flat block of 2,859 x 2,200 um, wide side north, with the
thirteen SRAMs in four horizontal rows and a 300 x 300 um keep-out in the
south-east corner for the chip's synthesizer PLL. Between the rows run two
strips of standard cells, about 230 um tall, which hold most of the
correlator lanes. The west block holds the front end and the detector, the
north-west corner the detector SRAM with the command decoder and result FIFO
beside it, and the area over the keep-out the path-metric engine. The flow
is OpenROAD-flow-scripts with our own hooks in ``flow/``, and the settings
are in ``flow/config.mk``. ``tools/`` says which program runs each step, and
``make picture`` draws the routed block after the kit-update ECO.

Outline
-------

Utilization is the standard-cell area of the placed design before the clock
tree (taps and fill left out) over the core area less the SRAM footprints
and the keep-out. The outline is fixed so that this comes to 55%.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Item
     - Area (um2)
     - Note
   * - Core
     - 6,152,784
     - 2,838.20 x 2,167.84, the die less 5.52 um west, 15.28 east, 16.32 south and 15.84 north
   * - 12 sky130_sram_2kbyte_1rw1r_32x512_8
     - 3,414,475
     - 683.10 x 416.54 each
   * - 1 sky130_sram_1kbyte_1rw1r_32x256_8
     - 190,712
     - 479.78 x 397.50
   * - Keep-out inside the core
     - 80,769
     - 284.72 x 283.68
   * - Free area
     - 2,466,828
     -
   * - Placed cells at 55%
     - 1,356,755
     -

Placement adds to the synthesized area: about half of the growth is the scan
flops, which are 6.3 um2 larger than plain ones, and the rest is port
buffers, the buffer trees of the resets and ``scan_en``, and repair. We sized
the outline twice. The first time, from the 15-lane netlist's 953,301 um2 of
synthesized cells and a growth of 1.38 times, it came to 2,842 x 2,186 um. The
frozen RTL placed with the final flow settings then held 1,355,280 um2 before
the clock tree, 56.7% of that outline, and the west block and south-west
strip reached 66.9% and 66.2%. Sized again from that placed area, the free
area is ``1,355,280 / 0.55`` = 2,464,145 um2, the core is that plus 3,685,956
um2 of SRAMs and keep-out, and the die keeps the 1.3:1 ratio with the margins
above, 2,859 x 2,200 um (6.29 mm2). A trial placement measured 55.2%. A change
of netlist changes only ``DIE_AREA`` and ``CORE_AREA``, because the macro and
grid scripts work from them.

The core edges are on the site grid (0.46 x 2.72 um). The east, south and
north margins are wider than the west one because the outer macro edges
there carry port-1 pins, which need a routing channel between macro and die
edge.

Macro rows
----------

Each SRAM has port 0 on its bottom edge and lower left side and port 1 on its
top edge and right side. Port 1 is unused, but its ``clk1``, ``csb1`` and
``addr1`` pins are tied and must be reached. So port 0 faces a logic strip,
and every port-1 edge has a 15 um placement-blocked routing channel. Only
R0, MX, MY and R180 are used. The macros are found by master name and
hierarchy (``*history*``, ``*pm_engine*``, ``*detector*``) and placed by
``flow/macro_place.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 34 18

   * - Row
     - Macros
     - Orient
     - Lower left to upper right (um)
     - Port 0 faces
   * - North
     - history 0 to 2
     - R0
     - (694.14, 1764.66) to (2843.72, 2181.20)
     - north strip
   * - North-west corner
     - detector
     - MY
     - (20.52, 1783.70) to (500.30, 2181.20)
     - west block and command logic
   * - Middle, upper
     - history 3 to 5
     - MX
     - (694.14, 1109.16) to (2843.72, 1525.70)
     - north strip
   * - Middle, lower
     - history 6 and 7, metric 3 at the east end
     - R0
     - (694.14, 674.46) to (2843.72, 1091.00)
     - south strip
   * - South
     - metric 0 to 2
     - MX
     - (327.52, 18.96) to (2477.10, 435.50)
     - south strip

The vertical stack from the south edge is: 18.96 um channel, south row,
239.0 um south strip, lower middle row, 18.16 um channel, upper middle row,
239.0 um north strip, north row and an 18.80 um channel. The north and
middle rows sit flush with the east core edge, and their east port-1 pins
use the 15.28 um margin outside the core.

Some values look odd, and they come from these rules:

* Routing into an SRAM converged only where its top edge lay 0.8 um above a
  multiple of 6.9 um, so every top edge is snapped to that grid (2,181.20 =
  316 x 6.9 + 0.8). For the middle pair this widens the channel from 15 to
  18.16 um, since both top edges must land on the grid.
* Gaps between macros are 50.14 um, 50 rounded up to whole sites, so that
  every macro edge is on the site grid and no row piece is left under 14 um,
  where it would get no tap.
* The south row is shifted 366.62 um (half a macro pitch) west of the rows
  above. Its gaps then fall on the met4 stripes of the grid (below), and
  its east end stays 81.9 um clear of the keep-out, which leaves room for
  the 15 um channel and a column of path-metric logic.
* The detector SRAM is mirrored (MY) and stands 15 um from the west core
  edge with its top level with the north row, so its port 0 faces east and
  south and its port 1 faces the west channel and the north channel. It
  first stood in the west block, one gap west of the middle pair, but that
  left only a 46 um gap at the west end of the north strip for every net
  between the north and south halves, and global routing overflowed there
  (run 4). The west block is now all logic, and 194 um between the detector
  SRAM and the north row hold the command and result logic under their pins.

Each gap between macros is split into the 15 um hard channel of the left
macro's east side and a 35 um soft blockage. Global placement keeps cells
out of the soft part, which avoids congestion at the mouths of the gaps, and
legalization can still put interface registers and tie cells there.

Regions
-------

The lanes can use only part of the free area, so area is budgeted by region,
and ``flow/place_reports.tcl`` reports each region's own utilization after
detailed placement (``3_regions.txt``). No region may exceed 65% at the first
placement. Run 8 gave:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Region
     - Row area (um2)
     - Use
     - Units
   * - North strip
     - 667,853
     - 56.4%
     - lanes
   * - North-west corner (beside the detector SRAM)
     - 127,912
     - 44.2%
     - command decoder, result FIFO
   * - West block
     - 585,025
     - 64.5%
     - front end, detector, lanes
   * - South strip west half and SW corner
     - 469,165
     - 63.8%
     - lanes
   * - South strip east half and over the keep-out
     - 404,468
     - 61.0%
     - path-metric engine, history read path
   * - Gaps between macros
     - 148,073
     - 3.5%
     - SRAM interface registers, tie cells

Keep-out
--------

The keep-out covers x 2,559 to 2,859 and y 0 to 300 of the die. It carries
an obstruction on every routing and cut layer from li1 to met5, so it holds
no wires, pins or grid, and a hard placement blockage 1 um larger on its
open sides. The rows under that blockage are removed before taps are placed,
and the extra micron keeps out the met1 rails, which run a little past the
ends of their rows.

Pins
----

``flow/pins.tcl`` gives each edge its pins as a region for the pin placer,
which then picks the slots. Buses keep their bit order.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Ports
     - Edge
     - Region
   * - ``smp_data``, ``smp_valid``, ``adc_clk``, ``adc_rst_n``
     - west
     - 300 um under the detector SRAM, beside the front end in the west block
   * - ``cmd_*``, ``res_*``, ``core_clk``, ``core_rst_n``
     - north
     - between the detector SRAM and the north row
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - south-west corner, west of the south row

Signal pins are on met2 (north and south) and met3 (west). Signals route on
met1 to met4, and the grid uses met4 and met5.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 10 35 10 12 33

   * - Layer
     - Use
     - Width
     - Pitch
     - Extent
   * - met1
     - rails
     - 0.48 um
     - every row
     - standard-cell rows
   * - met4
     - stripe pairs, VSS then VDD, 2.0 um apart
     - 2.0 um
     - 183.31 um
     - standard-cell areas only
   * - met5
     - straps, VSS then VDD, 20 um apart
     - 5.0 um
     - 40 um
     - whole die, out to the west and east edges

The met4 pitch is a quarter of the macro pitch (683.10 + 50.14 = 733.24 um),
and its offset centres one stripe pair on the rows of every gap. Those rows
are cut off from all others, so that pair is their only supply. The grid
takes about 3% of the met4 tracks, against 12% with the platform's 27 um
pitch, and the rest is left to the lanes. The met5 straps cross the SRAMs and are joined to
their met4 rings (``vccd1``, ``vssd1``). Straps below y = 300 um stop at the
keep-out, so they reach only the west edge, and the stripe pairs in the
south row's gaps tie them to the straps above. ``flow/supply_pins.tcl``
checks that every row is crossed by a stripe of each net, and stops the flow
if not.

The chip grid joins at the strap ends on the west and east die edges, so the
block's supply pins are 5 x 5 um met5 shapes at those ends and nowhere else:
101 for each net, about 54 on the west edge and 47 on the east edge above
the keep-out. These are the feed points for the IR analysis.

Before any power run we estimated the static drop for 50 mW/mm2 (about
330 mW for the die) at 1.8 V: a 5 um met5 strap on a 40 um pitch, fed at
both ends over 2,859 um at 0.0285 ohm per square, drops J x p x L^2 x R / (8 w),
about 7 mV or 0.4%, and a strap cut by the keep-out, fed from one end, about
three times that. The sign-off command's drop analysis at the workload's
power (218 mW in run 5) later measured 7.1 mV, 0.40% of the supply, against
the 3% limit.

Scan
----

Scan is inserted by our own odb scripts, because OpenROAD's DFT commands add
no lockup latches and mistake an inverted clock for the other edge.

1. After the floorplan, ``flow/scan_replace.tcl`` rebuilds every flop as its
   scan twin of the same drive (``dfrtp_1`` to ``sdfrtp_1`` and so on) under
   the same name, and reads the constraints again so that their exceptions
   find the new cells.
2. After the first global placement, ``flow/scan_stitch.tcl`` traces each
   scan flop's clock back to its port through buffers and clock gates, and
   orders the ``core_clk`` flops along a serpentine over 16 horizontal bands.
   The ``adc_clk`` flops form one run inside a single chain, beside the
   ``core_clk`` flop nearest to them, so every chain begins and ends on
   ``core_clk``. The order is cut into eight chains of equal length (one flop
   apart at most).
3. Where a chain passes from one clock to the other, a
   ``sky130_fd_sc_hd__dlxtn_1`` lockup latch clocked by the source flop's
   clock holds the bit for half a cycle. One ADC run gives two latches.
4. No chain ends on a synchronizer's first stage: a flop whose data comes
   straight from a flop of the other clock, or a reset synchronizer's first
   stage (constant data, reset from a port). Such a flop is moved one place
   up its chain.
5. ``scan_in[i]`` feeds chain i and ``scan_out[i]`` takes its last flop,
   replacing the tie of the RTL. ``scan_en`` drives every scan enable and the
   clock gates' test enables, and the placement repair builds its own buffer
   tree.

The chains are written to ``3_scan_chains.txt`` for the shift simulation.
Because the chain exceptions of the constraints need the lockup latches, the
stitch step reads the constraints again and rewrites the ones that the
placement stages read.

Placement
---------

Placement is timing driven at a target density of 0.56, with both corners
(ss_100C_1v60 and ff_n40C_1v95) and the SRAMs' typical views in each.
Routability-driven placement is off, because it raised the target density
to 0.71 and packed the west regions to 69%. For the same reason the macro
placer's halo is set to zero: with all SRAMs fixed it places nothing, but it
would still ring each of them with a 40 um soft blockage.

The SRAM views are run-time copies made from the kit into
``build/flow/views``: each LEF input gets ``ANTENNAGATEAREA 0.06``, and the
Liberty loses the 0.04 ns transition limit on address and mask pins, which
the constraints replace with 0.5 ns. ``sky130_fd_sc_hd__conb_1`` gets a site
of padding on each side before detailed placement, the tree and global
routing, because abutting some cells breaks the npc.2 rule. The tree step
skips its own repair, and ``flow/post_cts.tcl`` repairs with the constraints
read as for a built tree.

After detailed placement, ``3_setup_slow.txt`` holds the worst setup paths at
the slow corner with ideal clocks, the SDC's uncertainty and its 5% derate.

Before detailed placement, ``flow/sram_neighbours.tcl`` moves each tie cell
of an SRAM's port-1 pins and each load of its port-0 read data beside the
pin, just outside the macro edge. The port-1 channels are soft blockages, so
global placement keeps them for routing while the legalizer can put those
cells into them. Without this, a tie left in the strip took a 3 mm detour
around the middle pair, and a read register placed 100 um away overloaded
the SRAM's output pin.

Clock tree
----------

The tree builder runs with its defaults, and ``flow/post_cts.tcl`` then
balances the two trees. In shift mode one tester clock drives both clock
ports, so the ADC tree, whose 316 registers sit near the west edge, would
reach them about 1.7 ns before the core tree reaches its 26,000. Delay cells
(clkdlybuf4s15_2) go in at the root of the ADC tree, beside its root buffer,
until its mean latency meets the core tree's (3.37 ns against 3.53 ns in
run 8). That keeps the registers at the ports near one mean latency and the
synchronizer first stages safe for hold in shift mode. The hook then reads
the constraints again as for a built tree, holds 0.4 ns of slew, and repairs
both corners. The SRAM clock pins hang on the core tree like the registers
that talk to them, and the sign-off clocks check holds them within 3% of the
period of the mean.

Checks
------

``scripts/check_floorplan.py`` holds the placed or routed DEF and
``flow/config.mk`` to these targets, and exits 1 on any miss.
``tests/floorplan_check/run.sh`` runs it on a layout with six known faults
and expects exactly those to fail.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Target
   * - placement
     - every instance placed, every master in the LEFs
   * - utilization
     - 53% to 57% by the definition above
   * - keep-out cells
     - no instance overlaps the keep-out
   * - keep-out wires
     - no supply shape, via or pin in the keep-out
   * - pin sides
     - every signal pin on its edge of the pins table
   * - macros
     - R0, MX, MY or R180, on the manufacturing grid, rows and orientations as planned, gaps of 50 um or more
   * - scan chains
     - eight chains from ``scan_in[i]`` to ``scan_out[i]`` through buffers and lockup latches, every scan flop in one, the longest at most 10% over the shortest
   * - routing layers
     - flow set to met1 to met4, signal wires and pins on met1 to met4, grid straps on met1, met4 and met5

Spare cells
-----------

The next change to the block is planned as a metal-only change on the
kit-update ECO database: a configuration bit held in a register and a
two-way selection in one control unit, with a few gates around them. Such a
change can only use cells that are already in the layout, so
``flow/spare_cells.tcl`` adds groups of unused cells to the released ECO
database as the flow variant ``spare`` (``make spare``). The change then
rewires spares and touches no base layer.

Every group holds the cells that a small change of that kind needs, two or
three of each, and one tie cell:

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - Per group
     - Use
   * - ``dfrtp_1``
     - 2
     - a configuration or state bit, with the asynchronous reset that the design's flops have
   * - ``mux2_1``
     - 2
     - the two-way selection
   * - ``xor2_1``
     - 2
     - a compare or an inversion under control
   * - ``a21oi_1``, ``o21ai_1``
     - 2 each
     - a decode or an enable term in one cell
   * - ``nand2_1``, ``nor2_1``
     - 3 each
     - decode and gating
   * - ``inv_2``, ``buf_2``
     - 2 each
     - polarity and drive
   * - ``conb_1``
     - 1
     - ties every input of the group low

None of these is banned by the kit update. A group takes 125 sites (57.5 um
of row, with the tie cell's padding), about 156 um2.

The count follows from where the groups must be, and is then checked
against the usual 1% to 2% of the standard cells. The standard cells are
counted as the instance change counts them, without fill, taps, antenna
diodes and SRAMs: 140,196 in the ECO database. Groups are placed in two
passes:

1. A grid of 150 um pitch over the core, starting half a pitch in. A point
   on an SRAM or the keep-out gets no group. The cells of a group must lie
   within 60 um of its point (x plus y), on sites where no released met1
   crosses their tied pins. Where they do not fit, the group is tried 50 um
   to each side instead.
2. The control registers, found by name: every register of ``cmd_dec``,
   ``seq_ctrl``, ``xcheck`` and ``res_tx``, and the detector's control
   registers (``scan_state``, ``scan_dwell``, ``scan_epoch``,
   ``scan_hypothesis``, ``scan_read_valid``, ``dump_count``,
   ``dwell_index``, ``dwell_position``, ``closing_epoch``,
   ``closing_index``, ``epoch``, ``epoch_number``, ``cand_count``,
   ``queue_head``, ``queue_tail``, ``queue_fill``, ``slot_busy``,
   ``rmw_valid``, ``rmw_first``, ``rmw_half``, ``rmw_closes``,
   ``power_valid``, ``list_valid`` and ``u_power.read_pending``), 2,702
   flops in all. Every one of them must
   have a group centre within 100 um, counted as x plus y distance from the
   register's centre to the mean of the group's cell centres. The first
   register without one gets a group at the mean of the uncovered registers
   around it, and so on until none is left. A cell of such a group that
   finds no clear site within 60 um may take a site under released met1,
   the one with the fewest wires across its tied pins.

In the second layout of run 18 the grid gave 69 groups (33 points found no
clear room) and the control pass 46 more, 115 groups of 21 cells or 2,415
spare cells, 1.72% of the standard cells. Half the standard cells have a
group within 79 um and 99% within 277 um. The farthest, a slew buffer, is
709 um away. The spares' 17,700 um2 raise the routed utilization from 63.2%
to 63.9%. A change like the planned one uses one group, so the spares serve
many such changes, and the control units, where they are most likely,
have a group within 100 um wherever the change lands.

A group may not stand in the keep-out, within 15 um of an SRAM (which covers
every port-1 channel and the mouths of the port-0 pins), in a placement
blockage (the soft parts of the macro gaps) or in a pin field. A pin field
is the span of an edge's signal pins widened by 20 um at each end and 40 um
deep, where the port buffers sit and the pin wires escape:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Edge
     - Span along the edge (um)
     - Depth (um)
   * - west
     - y 1,444.9 to 1,509.4
     - x 0 to 40
   * - north
     - x 590.1 to 693.6
     - y 2,160 to 2,200
   * - south
     - x 271.8 to 327.4
     - y 0 to 40

Spares only take sites that hold fill. No released cell moves, taps stay,
and a site of fill is kept between a spare and every released cell. The tie
cell keeps a free site on each side, as everywhere in this design (npc.2).
A released met1 wire or via over a tied pin of a spare leaves no room for
the pin's via, and one over the flop's own met1 shorts it, so such a wire
has to be routed again. A site counts as clear when no released met1 comes
within 0.2 um of a tied pin or of the cell's met1 (the met1 spacing and an
mcon's enclosure), counted on the met1 tracks of its row. Released met1
over the rest of a cell does no harm. Most free sites near the control
registers lie under met1, which is why control groups may fall back to
sites that are not clear.

Ties and names
~~~~~~~~~~~~~~

Every input of a group's cells, the flops' ``CLK``, ``D`` and ``RESET_B``
included, is tied to the ``LO`` pin of the group's ``conb_1``, and every
output is left open. The instances are named ``spare_<group>_<cell>_<index>``
(``spare_12_mux2_1_0``), the tie cell ``spare_<group>_tie`` and its net
``spare_<group>_tie_lo``, so a later change finds a group by name, such as
every cell matching ``spare_12_*``. The summary report lists each group's
centre.

The spare flops' clock pins are tied rather than hung on the clock tree.
On the tree each would load a leaf buffer, which shifts that leaf's latency
and the hold of the registers beside it, and it would draw clock power for
nothing. Tied, the released tree is unchanged, and the timer sees a
constant clock, so the flops add no unclocked register and no unconstrained
endpoint. With ``RESET_B`` low the flops are held in reset, so their output
is 0 and never unknown in a four-state simulation. A change that puts a
spare flop to use connects its clock to the nearest leaf net of the core
tree and its reset to the unit's reset, and must then check that leaf's
slew and the hold of its neighbours again.

The spare flops are ``dfrtp_1``, the flop that synthesis uses before scan
replacement, so they have no scan input and join no chain, and the eight
chains keep their 3,315 and 3,316 flops. This also means that a spare is
not tested while it is unused, and stays outside the chains once a change
uses it. The faults of a spare put to use are covered only as far as the
functional patterns reach its cone, so the test coverage drops by those
faults, which a change of a few cells keeps small.

Routing
~~~~~~~

Only the tie nets are routed, by incremental global and detailed routing.
The router moves other nets' wires to reach new pins, and marking them
fixed does not stop it. So while the tie nets are routed, every other net
with wires within 20 um of a group is made special for the time being, with
its shapes copied as special wiring that the router leaves alone, and its
own wiring is put back unchanged afterwards. Nets with met1 over a tied
pin or the met1 of a spare (as for the site choice) stay free, because they
must move before the spare can be reached. In the second layout of run 18
these were 730 nets, of which 258 moved, all over spares of control groups.
The stage then places fill in the sites that are left, extracts at both
corners with the updated kit's rules and reports slack, slew and load
before and after, in ``spare_summary.txt`` in the variant's reports.

``scripts/check_spares.py`` holds the spare DEF to these rules against the
released ECO DEF and reads the stage's figures: released cells unchanged,
nothing new but fill and ``spare_*``, the group mix without banned or scan
cells, the ties and open outputs, the excluded areas, the tie padding, the
100 um reach from every control register, a router marker and antenna count
of 0, and slack, slew, load and constraints met. ``tests/spare_check/run.sh``
runs it on a good pair of small DEFs and on one fault of each kind, and
expects each fault to fail its own check alone.
