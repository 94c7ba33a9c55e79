Run 4: first routing at 15 lanes, and the detector SRAM's move
==============================================================

The first clock tree and routing of the 15-lane placement (commit dcc20d3)
stopped in global routing with 17,193 tracks of overflow:

.. code-block:: text

   [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill,
   up to 405% near (676.2, 1462.8) um.
   [WARNING GRT-1285] 1059 nets must cross the edge of the area from (0.0, 0.0) to
   (2842.0, 1490.4) um, but at these settings the router counts 866 tracks across it

The hot spot was the 46 um gap between the detector SRAM, which stood in the
west block, and the west end of the middle pair. Every net between the north
half (north strip, north row) and the south half (engine, metric SRAMs, south
strip) had to pass there or through the two 50 um gaps of the middle pair.
The architecture allows the detector SRAM to move to the north-west corner,
so it went there, mirrored so that its port 0 faces east and south. The west
block is then all logic, 672 um wide, and the command pins moved between the
detector SRAM and the north row.

======================== ============ ==========
Figure                   Before       After
======================== ============ ==========
Global route overflow    17,193       2,226
Detailed route markers   not reached  0
Antenna violations       not reached  0
Setup at global route    not reached  +0.23 ns
Hold at global route     not reached  +0.14 ns
======================== ============ ==========

With the fix (commit 6f74b4a) the whole flow from synthesis to GDS took about
six minutes on six threads, and CI passed its 16 steps (commit dbba944), with
the router's estimate of +0.34 ns setup and +0.14 ns hold on the final
database, no unrouted net and no unconstrained endpoint. The router's
estimate is not sign-off's: run 5 has the extracted figures.
