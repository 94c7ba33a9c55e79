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
3    dcc20d3         placement    -0.36    -0.97     n/a      n/a       n/a   6.21       ``r03_placement_15_lanes.rst``
4    6f74b4a         GDS          +0.34    0         +0.14    2,226     0     6.21       ``r04_first_route.rst``
5    dbba944         sign-off     -5.394   -11.02    -1.233   0         0     6.21       ``r05_first_signoff.rst``
6    16eeeba         mutants      n/a      n/a       n/a      n/a       n/a   n/a        ``r06_mutants.rst``
7    8bba328         sign-off     +0.355   0         +0.107   0         0     6.21       ``r07_timing_closure.rst``
8    34a9763         sign-off     +0.296   0         +0.097   0         0     6.29       ``r08_signoff_frozen.rst``
9    f7bc59e         mutants      n/a      n/a       n/a      n/a       n/a   n/a        ``r09_bench.rst``
10   2e4d6e7         sign-off     +0.232   0         +0.131   0         0     6.29       ``r10_antenna_slew.rst``
11   ea58aba         kit margin   +0.039   0         +0.140   0         0     6.29       ``r11_kit_margin.rst``
12   2a92907         ECO          +0.082   0         +0.124   0         0     6.29       ``r12_eco.rst``
13   5ccae09         mutants      n/a      n/a       n/a      n/a       n/a   n/a        ``r13_bench_fixes.rst``
14   cfba9f3         release      +0.278   0         +0.124   0         0     6.29       ``r14_release.rst``
15   62cdc48         release      +0.278   0         +0.124   0         0     6.29       ``r15_release.rst``
16   d90efac         mutants      n/a      n/a       n/a      n/a       n/a   n/a        ``r16_bench.rst``
17   241048c         hand-off     +0.106   0         +0.124   n/a       n/a   6.29       ``r17_handoff.rst``
18   b549147         spare cells  +0.114   0         +0.124   n/a       0     6.29       ``r18_spare.rst``
19   51b9362         release      +0.278   0         +0.124   0         0     6.29       ``r19_release.rst``
20   9e76852         mutants      n/a      n/a       n/a      n/a       n/a   n/a        ``r20_ssb_bench.rst``
21   5ccae2d         metal ECO    -0.368   -0.368    +0.124   n/a       0     6.29       ``r21_ssb_layout.rst``
22   8fc1d84         release      -0.368   -0.368    +0.124   n/a       0     6.29       ``r22_release.rst``
23   7fb6bc4         metal ECO    +0.002   0         +0.124   n/a       0     6.29       ``r23_ssb_layout.rst``
24   9d59b19         metal ECO    +0.001   0         +0.124   n/a       0     6.29       ``r24_ssb_fifth_layout.rst``
25   e26e128         base ECO     +0.113   0         +0.124   n/a       0     6.29       ``r25_ssb_base.rst``
26   77040da         release      +0.113   0         +0.124   n/a       0     6.29       ``r26_release.rst``
27   e1e0309         bench        n/a      n/a       n/a      n/a       n/a   n/a        ``r27_run_start_trace.rst``
28   1f1b84c         release run  n/a      n/a       n/a      n/a       n/a   n/a        ``r28_release_run.rst``
29   e0b68d9         count        n/a      n/a       n/a      n/a       n/a   n/a        ``r29_rsfix_count.rst``
30   21c5929         base ECO     +0.112   0         +0.124   n/a       0     6.29       ``r30_rsfix_base.rst``
31   cae4c48         base ECO     +0.114   0         +0.124   n/a       0     6.29       ``r31_mend_base.rst``
32   cae4c48         release      +0.114   0         +0.124   n/a       0     6.29       ``r32_release_1_4.rst``
33   4a700b9         base ECO     +0.116   0         +0.124   n/a       0     6.29       ``r33_abort_base.rst``
34   780a68d         release      +0.116   0         +0.124   n/a       0     6.29       ``r34_release_1_5.rst``
35   5aac2fe         metal ECO    +0.102   0         +0.132   n/a       0     6.29       ``r35_pipe.rst``
36   15fb74e         release      +0.116   0         +0.124   n/a       0     6.29       ``r36_release_1_6.rst``
37   187bc0b         release      +0.116   0         +0.124   n/a       0     6.29       ``r37_clean_checkout_1_6.rst``
==== =============== ============ ======== ========= ======== ========= ===== ========== ==========================

Run 1's slack is synthesis's own estimate against a target tightened by
0.3 ns. Run 4's slack is the router's estimate; runs 5, 7 and 8 are sign-off's
extracted figures (run 7 on the timing checks alone). Overflow is global
routing's, DRC is the router's marker count. Run 10 is sign-off's slack, electrical and antenna checks alone. Run 11's
slack is the router's timer with the kit update's rules, and run 12's is
sign-off's on the ECO database. Run 14 gives the frozen design's sign-off
figures; its ECO database had +0.106 ns setup and +0.124 ns hold. Run 15 is the release run from a clean
checkout, with the same layout and figures as run 14, and both sign-offs at
SIGNOFF PASS. Run 2 ran on the 20-lane netlist from the working tree before the lane
count was set, so it has no commit of its own.

Run 16 is the testbench and mutant draw for release 1.1. Run 17's slack is
the hand-off views timed alone, equal to sign-off's on the ECO database
within 1 ps. Run 18's slack is sign-off's slack check on the second spare-cell
layout (commit b549147), and its DRC figure the router's marker count. Run 19 is the release 1.1 run from a clean
checkout, with the frozen design's figures in the row; its ECO database had
+0.106 ns and its spare-cell database +0.114 ns setup, both +0.124 ns hold.

Run 20 is the release 1.2 testbench and sign-off's function checks on the
patched design. Run 21 is the metal-only change on the spare-cell database;
its row gives sign-off's slack of the third layout, from ``--only`` runs with
``--record``, and its record has the stage's own figures of all three
layouts.
Run 22 is the release 1.2 run from a clean checkout; its row gives the
release 1.2 database's sign-off, with the frozen design at +0.278 ns and the
spare-cell database at +0.114 ns setup as in run 19.
Run 23 is the fourth metal-only layout of release 1.2, signed off on a
development build. Run 24 is the count of repeaters and the fifth, last
metal-only layout; its row gives sign-off's slack check on the development
build. Run 25 is release 1.2 as a base-layer revision; its row gives
sign-off's slack check from an ``--only`` run on the development build.
Run 26 is the release 1.2 run from a clean clone; its row gives the
base-layer database's sign-off with the release bars.
Run 27 traces the run-start fault with release 1.3's testbench. Run 28 changes the release run to digests of the earlier releases. Run 29
is the count of the run-start fix in metal, and run 30 the fix as a
base-layer revision; its row gives sign-off's slack check from an
``--only`` run on the development build. Run 31 is release 1.4 as a base-layer
revision of release 1.3's; its row gives the figures of sign-off's recording
run (``--only`` with ``--record``) on the development build. Run 32 is its
sign-off with the release bars in the project's folder. Run 33 is release
1.5 as a base-layer revision of release 1.4's; its row gives sign-off's
slack check from an ``--only`` run on the development build. Run 34 is its
sign-off with the release bars in the project's folder, after a clean
checkout's ``make signoff`` that failed only on the testbench's run count.
Run 35 is release 1.6 as a metal-only change on release 1.5's spare cells;
its row gives the change stage's own timing (the router's timer with
sign-off's extraction rules) and the router's marker count. Run 36 is its
sign-off with the release bars in the project's folder.
