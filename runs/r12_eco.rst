Run 12: the kit-update ECO
==========================

``make eco`` copies the frozen ``6_final.odb`` into the flow variant ``eco``
and runs ``eco/kit_eco.tcl`` on it with the kit copy of ``build/kit``: the
technology LEF, layer RC and extraction rules with met1 to met3 capacitance
raised 10%, and the banned cells set dont-use. The flow's final report and
GDS merge then run for that variant. The frozen database, which is what
``make gds`` rebuilds from the frozen RTL and scripts, is not changed.

The script works in three steps. First it replaces each banned cell by
allowed cells of the same function placed where it stood. The four-input
AOI and OAI cells become the three-input cell of their kind (a211o or
o211a) and a two-input or2, nor2, and2 or nand2 that keeps the old drive.
A mux4 would become three mux2, but the frozen netlist has none. Each
clkbuf_16, all in the clock tree or on repair buffers, becomes buf_16.
Only the new cells are legalized, with every other cell locked, and only
their nets are routed again. Second, it extracts with the updated rules at
both corners and repairs slew, load, setup and hold. Third, it routes the
touched nets, places fill and extracts once more.

First ECO (commit 4285c6d)
--------------------------

141 logic cells were replaced and 64 clkbuf_16 swapped. 1,024 nets were
routed again, then 64 more after repair. The router ended with no markers
and no antenna violations. ``signoff run signoff/e5acq-eco.toml --only
slack,electrical,antenna,frozen`` passed slack (setup +0.079 ns, hold
+0.124 ns), antenna and frozen, and failed electrical:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 1 pins over; worst rebuffer60905/A 0.5918 ns (at most 0.5)

The net is 1 mm long (0.19 pF of wire) and is driven by a repair buffer
that was clkbuf_16 and is now buf_16. The frozen design passes electrical
with the clkbuf_16. The router's timer reads 0.42 ns of slew at that load,
under the flow's 0.45 ns limit, so its repair saw nothing to do. A second
try repaired slew with a 30% margin in place of 10%. It changed 730 cells,
took setup down to +0.007 ns by the router's timer and still left the net
at 0.593 ns in sign-off, because buf_16 is already the largest buffer and
routed nets are not cut for length. That try was dropped. The third try,
now in the script, puts a buf_8 halfway between the driver and the middle
of its loads on each swapped buffer's net that reads over 0.35 ns at a
load. One net qualified.

Final ECO (commit 2a92907)
--------------------------

.. code-block:: text

   signoff run signoff/e5acq-eco.toml --only slack,electrical
   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=9.3 setup_slack_ns=0.082255 hold_slack_ns=0.12424

   worst setup at ss   0.082 u_pm_engine.term_shift[1] -> u_pm_engine.term_c_neg[1]
                       0.183 u_pm_engine.term_shift[1] -> u_pm_engine.term_c_neg[2]
                       0.213 u_pm_engine.term_shift[1] -> u_pm_engine.term_c[1]
                       0.236 res_ready -> u_res_tx.res_data[12]
                       0.251 u_mixer_a.z[3][15] -> u_mixer_a.y[4][11]
   worst hold at ff    0.124 u_corr_bank.lane[0]...slot_bank[0].sums[17] -> ...slot_bank[2].sums[134]
                       0.124 u_corr_bank.lane[0]...slot_bank[0].sums[129] -> ...slot_bank[2].sums[99]
                       0.125 u_corr_bank.lane[0]...slot_bank[0].sums[32] -> ...slot_bank[1].sums[33]
                       0.126 u_corr_bank.lane[0]...slot_bank[0].sums[151] -> ...slot_bank[1].sums[151]
                       0.127 u_corr_bank.lane[0]...slot_bank[0].sums[57] -> ...slot_bank[1].sums[57]

The script's own summary (``eco_summary.txt``, router's timer, updated
rules) before and after:

===================================== =============== ===============
Figure                                Frozen          ECO
===================================== =============== ===============
Setup at ss                           +0.039 ns       +0.053 ns
Hold at ff                            +0.140 ns       +0.128 ns
Add-compare-select loop at ss         +0.143 ns       +0.128 ns
core_clk latency, min / mean / max    3.513 / 3.636 / 3.489 / 3.637 /
                                      3.937 ns        3.954 ns
adc_clk latency, min / mean / max     3.644 / 3.678 / 3.636 / 3.678 /
                                      3.714 ns        3.713 ns
Banned cells                          205             0
===================================== =============== ===============

The tree's mean latency is unchanged and its spread grew from 0.425 to
0.465 ns with buf_16 in place of clkbuf_16. The add-compare-select loop,
which the requirements single out, keeps +0.128 ns at ss with the heavier
wires and without four-input AOI and OAI cells.

Instance change
---------------

``scripts/instance_change.py`` compares the frozen and the ECO DEF. Of
138,414 standard-cell instances in the frozen database (fill, taps, diodes
and SRAMs left out), 311 were added (29 of them buffers and inverters),
141 removed and 70 resized. That is 522 changed, or 0.38%, against a limit
of 10%. Fill changed in 498 places, which is counted apart. Sign-off's
frozen check gave cells_added 310, cells_removed 141, cells_resized 70 and
cells_moved 43 on the first ECO. Our script gave 310, 141 and 70 on the same
database, so both count standard cells without fill in the same way. The
one more added cell in the final ECO is the buf_8 of the split net. Moved
cells (legalized next to a new one) are not counted as changed by either.
``scripts/banned_cells.py`` finds no banned cell in the ECO netlist.

Not run here: the rest of sign-off on the ECO database, which run 14 covers.
