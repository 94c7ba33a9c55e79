Run 22: release 1.2 sign-off from a clean checkout
==================================================

Commit 04c513f was cloned into an empty folder with the locked limits beside
it, and ``make signoff SIGNOFF_FLAGS=--release`` rebuilt the frozen, ECO,
spare-cell and release 1.2 databases to GDS in 9 minutes. The Makefile then
ran the four sign-offs two at a time (frozen with release 1.2, then the ECO
with the spare-cell database). Two of them completed::

   SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS e5acq-spare: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal run 19's (setup +0.278 and +0.114 ns at ss, hold +0.124
ns at ff, IR drop 0.40%, power 226.5 and 228.4 mW, port skew 0.181 and
0.185 ns), and both record checks passed, so releases 1.0 and 1.1 still
build as they were.

What went wrong
---------------

The other two were killed by the kernel for lack of memory. Two whole
sign-offs side by side, each with its own extraction, timing and decks, took
the machine's 48 GB: the release 1.2 sign-off was killed after 7 minutes
(its checks to ``crossings`` had passed) while a CI run was also building,
and the ECO's after 13 checks (to ``equiv``, all passed) with only the
spare-cell sign-off beside it. The memory log peaked at 48.3 GB both times.
``make signoff`` now runs the sign-offs one after another by default.

The own checks that followed then showed a fault of the Makefile: ``make
ssb-equiv`` passed the patched RTL to the equivalence step as
``RTL_FILES``, a variable that the synthesis rule also reads, so the
sub-make remade the frozen netlist from the patched RTL and started the
whole flow again, deleting the databases under way. The run was stopped
there. The step now takes its reference as ``ROUTE_RTL`` (commit 8fc1d84),
and the clone's build folder was emptied and rebuilt at that commit.

Release 1.2 sign-off
--------------------

At commit 8fc1d84, in the emptied clone, ``make ssb ssb-src ssb-synth kit``
rebuilt every database in 12 minutes. The release 1.2 DEF and the frozen
synthesized netlist equal the workspace's byte for byte. The release 1.2
sign-off then ran alone, with ``--release``, in 50 minutes::

   FAIL  electrical   slew/func/ss_100C_1v60: 96 pins over; worst spare_109_dfrtp_1_1/D 1.711 ns (at most 0.5)
                      capacitance/func/ss_100C_1v60: 2 pins over; worst spare_92_buf_2_0/X 225.4 fF (at most 198.7)
   FAIL  slack        setup/func/ss_100C_1v60: -0.3683 ns, spare_101_dfrtp_1_1/Q to u_xcheck.agree$_DFFE_PP_/D; 1 of 54650 endpoints miss
   FAIL  clocks       slew/func/tt_025C_1v80: 161.23 ps (at most 150), u_history.ready_window[2]$_DFFE_PP0P_/CLK; 11 of 26535 pins over
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3029 s
   PASS  lvs          11 of 11 items passed, 1875 s
   PASS  record       18 of 18 items passed
   SIGNOFF FAIL e5acq-ssb (not signed off): 28 passed; failed: slack, clocks, electrical; not applicable: rebuilt, levels, faults

All three failures stand in ``signoff/pending``, so without the release bars
the verdict is SIGNOFF OPEN. Hold at ff is +0.124 ns, shift mode +1.490 ns
setup, IR drop 0.40%, power 228.5 mW, port skew 0.183 ns, coverage 100% of
lines and branches, mutants 27 of 30 and control 19 of 20.

In the same clone, ``make ssb-check`` passed (exit 0) with the spare reach
reported open, as listed: spare use 4 of 5 with reach open, floorplan 7 of 7,
banned cells 0, instance change 0 of 140,196 against the spare-cell database
and 609 (0.43%) against the frozen one, scan shift on all 8 chains, and the
four-state reset check on the patched RTL and the changed netlist. ``make
ssb-equiv`` proved the changed netlist equal to the patched RTL. ``make
handoff`` wrote the views from the release 1.2 database, ``make
handoff-check`` passed 36 of 36 items against this sign-off's report (models
within 0.003 ns of flat timing at tt and 0.002 ns at ff), and ``make
handoff-check-bad`` saw its five faulty views fail.

CI (``.ci/run`` with an empty HOME on a clean clone of 8fc1d84) passed 36
steps with none failed in 35 minutes.

Not run in this release run: the ECO database's sign-off beyond its first
13 checks. Its layout, configuration and scripts are the same as in run 19,
where it passed whole, and the spare-cell database built on it passed here.
