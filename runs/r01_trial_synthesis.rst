Run 1: trial synthesis and the lane count
=========================================

Commit 233378d (synthesis script) on the RTL of commit 504b893, ss corner
(1.60 V, 100 C), 9.30 ns with the 0.3 ns of setup margin that the kit update
needs added to the synthesis target, eight threads.

The first full synthesis at the planned 20 lanes gave 100,173 cells, well
over the planned 85,000. The per-unit run (unit borders kept, 99,354 cells)
shows where they go:

============ ======= ====== ===== ======
Unit         Cells   Flops  Gates Share
============ ======= ====== ===== ======
corr_bank    58,637  22,750 140   59.0%
pm_engine    20,816  2,909  30    21.0%
mixer (2)    4,754   946    2     4.8%
detector     4,538   1,764  11    4.6%
history      2,965   485    8     3.0%
cmd_dec      2,662   1,576  32    2.7%
res_tx       1,764   599    16    1.8%
smp_fifo     1,030   343    17    1.0%
others       2,188   558    9     2.2%
============ ======= ====== ===== ======

A lane is 3,083 cells, against about 2,400 in the first estimate, mostly
because each of its eight 20-bit adders with its five-way one-hot select is
mapped for delay. The engine's 25 add-compare-select units are about 580
cells each. We swept the lane count over the accepted range:

======= ======= ====== =======
N_LANES Cells   Banned Share
======= ======= ====== =======
10      69,702  102    0.146%
15      85,540  169    0.198%
16      88,041  122    0.139%
20      100,173 135    0.135%
22      106,759 204    0.191%
======= ======= ====== =======

The counts follow 38,950 + 3,083 x N_LANES. Fifteen lanes come nearest the
planned 85,000 cells, so ``N_LANES`` is 15 and the search covers 75 half-chip
hypotheses. Nothing was padded or cut. The banned cells of the kit update
(a2111o, a2111oi, o2111a, o2111ai, mux4, clkbuf_16) stay at 0.2% or less, under
the 0.5% cap, so no type is made dont-use. Most of them are clkbuf_16 on
high-fanout nets and o2111ai in the engine's control.

Timing as estimated by synthesis is thin: the worst path runs from a lane's
slot select through the accumulator read select into the 20-bit add
(``lane[17].u_lane.slot_b[1]`` to ``slot_bank[4].sums[158]``, 0.03 ns to spare
against the tightened target). The placed design decides whether the lanes need
another pipeline stage.

What was not run: placement, and the bench on the synthesized netlist at 15
lanes (at 20 lanes all ten runs passed on it from random and all-ones starts).
