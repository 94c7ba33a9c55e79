Runs
====

One line per run that decided something. Slack is at the ss corner (1.60 V,
100 C) with 5% derate; before the clock tree it uses ideal clocks. Area is the
die.

==== =============== ============ ======== ========= ======== ========= ===== ========== ==========================
Run  Commit          Stage        WNS (ns) TNS (ns)  Hold     Overflow  DRC   Area (mm2) Record
==== =============== ============ ======== ========= ======== ========= ===== ========== ==========================
1    233378d         synthesis    +0.03    n/a       n/a      n/a       n/a   n/a        ``r01_trial_synthesis.rst``
2    (20 lanes)      placement    -1.59    -104.9    n/a      n/a       n/a   6.65       ``r02_first_placement.rst``
3    7710872         placement    -0.36    -0.97     n/a      n/a       n/a   6.21       ``r03_placement_15_lanes.rst``
==== =============== ============ ======== ========= ======== ========= ===== ========== ==========================

Run 1's slack is synthesis's own estimate against a target tightened by
0.3 ns. Run 2 ran on the 20-lane netlist from the working tree before the lane
count was set, so it has no commit of its own.
