Run 8: whole sign-off of the frozen design
==========================================

Commit 34a9763 (RTL frozen at 7ad3cb0, outline 2,859 x 2,200 um), flow on six
threads, then ``signoff run signoff/e5acq.toml --record`` in 41 minutes. The
verdict is FAIL with 25 checks passed: antenna and electrical fail, mutants
is open, and lock, frozen, rebuilt, levels and faults have nothing to judge
(the lock compare needs the locked folder beside the checkout).

.. code-block:: text

   FAIL  antenna      fail nets: 3 nets break an antenna rule: net17334 on met4 at
         u_history.g_sram[5].u_history.u_macro/din0[5] (ratio 970.80, at most 400.00), ...
   FAIL  electrical   fail slew/func/ss_100C_1v60: 2 pins over; worst _112046_/A 0.6213 ns (at most 0.5)
   OPEN  mutants      fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
   PASS  slack        45 of 45 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   SIGNOFF FAIL e5acq (not signed off): 25 passed; failed: antenna, electrical; open: mutants

=========================== ============ ============
Figure                      Run 5        Run 8
=========================== ============ ============
Setup slack, ss             -5.394 ns    +0.296 ns
Hold slack, worst           -1.233 ns    +0.097 ns
Clock latency, skew         3.63, 2.14   3.60, 0.55
Port skew                   1.854 ns     0.301 ns
Power (workload)            218.3 mW     220.1 mW
Static IR drop              0.40%        0.39%
Die area                    6.21 mm2     6.29 mm2
Placed utilization          54.6%        55.2%
Synthesized cells           85,540       86,054
Banned cells, final         122          127
Router markers              0            0
Checks passed               22           25
=========================== ============ ============

The three misses stand in ``signoff/pending``. The antenna nets end on
history SRAM 5's data inputs on met4: the router repaired 1,078 violations
with jumpers and diodes and its own final check found none, while sign-off's
check finds ratios of 970 and 2,830. The SRAM views carry an antenna gate
area of 0.06 um2 on every input in both, so the difference is not yet
understood. The slew miss is one net at 0.621 ns; the repair after the tree
works on estimated wires, and the cure is an ECO repair on the routed
database, which is not written yet. Setup at ss is 4 ps short of the 0.3 ns
margin that the kit update is expected to use.
