Run 11: setup lost to the kit update, and where the clock skew lies
===================================================================

The plan had set 0.3 ns aside for the kit update's 10% heavier met1 to met3
as an estimate. This run measures it instead. ``make kit-margin`` builds the
kit copy (``scripts/kit_update.py``) and runs ``flow/kit_margin.tcl`` on the
routed frozen database. That script extracts it twice at each corner, once
with the installed kit's rules and once with the copy's. Each time it reports
the setup slack at ss and the hold slack at ff with the functional SDC, the
ten worst paths of each, and the add-compare-select loop of the path-metric
engine (every register of the 25 ``u_acs`` units back into itself). The
figures come from the router's timer with the same extraction as sign-off,
so they are a like-for-like comparison, not sign-off figures.

On run 10's layout (commit 2e4d6e7), the kit update cost more than the
design kept:

.. code-block:: text

   installed setup_ss 0.124 hold_ff 0.137 acs_loop_ss 0.172
   updated   setup_ss -0.043 hold_ff 0.140 acs_loop_ss 0.112

   updated, worst setup paths at ss
     -0.043 u_corr_bank.lane[1].u_lane.slot_b[3] -> u_corr_bank.lane[1].u_lane.slot_bank[1].sums[39]
     -0.030 u_corr_bank.lane[1].u_lane.slot_b[3] -> u_corr_bank.lane[1].u_lane.slot_bank[3].sums[39]
      0.039 u_pm_engine.term_shift[1] -> u_pm_engine.term_c_neg[1]
      0.062 u_mixer_b.x[2][2] -> u_mixer_b.y[3][11]
      0.064 res_ready -> u_res_tx.res_data[12]

The worst path lost 0.167 ns. It starts at a lane's slot register, which
feeds the sums of all five slot banks of its lane, so much of its delay is
wire on the layers that the update makes heavier. The routed repair had
aimed at only 0.05 ns of setup. We raised its target to 0.2 ns, enough for
the largest loss seen, and rebuilt (commit ea58aba):

.. code-block:: text

   installed setup_ss 0.148 hold_ff 0.137 acs_loop_ss 0.228
   updated   setup_ss 0.039 hold_ff 0.140 acs_loop_ss 0.143

   installed, worst setup paths at ss          updated, worst setup paths at ss
     0.148 u_mixer_b.x[2][2] -> y[3][11]          0.039 u_pm_engine.term_shift[1] -> term_c_neg[1]
     0.206 u_pm_engine.word_before[12] -> ...     0.062 u_mixer_b.x[2][2] -> y[3][11]
     0.211 u_mixer_b.z[7][15] -> y[8][11]         0.074 u_history.byte_shift[2] -> second_word[29]
     0.219 u_pm_engine.term_shift[1] -> ...       0.086 u_cmd_dec.queue_read[2] -> u_errors_gate GATE
     0.225 u_mixer_b.z[7][15] -> y[8][10]         0.104 lane[1].slot_b[3] -> slot_bank[1].sums[39]

   worst hold paths at ff: 0.137 installed, 0.140 updated (scan data into lane sums)

========================================== ========== ==========
Figure (router's timer, extracted)         Run 10     Run 11
========================================== ========== ==========
Setup at ss, installed rules               +0.124 ns  +0.148 ns
Setup at ss, updated rules                 -0.043 ns  +0.039 ns
Loss on the worst path                     0.167 ns   0.109 ns
Add-compare-select loop, installed         +0.172 ns  +0.228 ns
Add-compare-select loop, updated           +0.112 ns  +0.143 ns
Hold at ff, installed and updated          +0.137,    +0.137,
                                           +0.140 ns  +0.140 ns
========================================== ========== ==========

Under the updated rules the frozen design now keeps +0.039 ns of setup, so
the measured loss is covered and the ``setup-margin`` row left the pending
list. Hold gains a little, because heavier wires slow the short paths.

Clock tree
----------

``make clock-report`` (``flow/clock_report.tcl``) reads the core clock's
arrival at every sink at ss, grouped by unit, on run 11's layout:

.. code-block:: text

   group                       sinks    min    mean    max   (ns)
   sram u_history                  8   3.499  3.621  3.754
   sram u_pm_engine                4   3.469  3.509  3.536
   sram u_detector                 1   3.623  3.623  3.623
   u_corr_bank.lanes           16890   3.446  3.541  3.735
   u_pm_engine                  2913   3.425  3.526  3.719
   u_detector                   1934   3.521  3.633  3.767
   u_cmd_dec                    1576   3.519  3.586  3.761
   u_res_tx                      629   3.655  3.710  3.810
   north link port registers     121   3.553  3.704  3.741
   all sinks                   26192   3.419         3.810

The spread of 0.39 ns (sign-off gave 0.55 ns as skew in run 8, its own
measure) lies mostly inside each unit, between the leaves near a tree tap
and those at the far end of a strip. The SRAM clock pins sit inside the
flops' range. The lanes and the engine differ by 15 ps in mean. The result
port registers come last, about 0.17 ns after the lanes. On the ten worst
setup paths the skew between launch and capture is -0.12 to +0.11 ns. The
worst two paths see -0.002 and -0.051 ns, and the largest loss (-0.123 ns,
``term_shift`` into ``term_c_neg``) falls on a path with 0.219 ns to spare.
The skew neither gives nor takes time on the binding paths, so the clock
hook was left as it is.
