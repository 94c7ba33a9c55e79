Run 5: first whole sign-off
===========================

The whole sign-off ran on the routed database of commit dbba944 in 37
minutes: 22 checks passed and 7 failed. DRC, LVS, routing, antenna, grid,
IR drop, power, equivalence of the final netlist with the synthesized one and
with the RTL, coverage, structure and the goals all passed.

.. code-block:: text

   FAIL  slack        33 of 45 items passed
     fail setup/func/ss_100C_1v60: -5.3941 ns, scan_lockup_0_0/Q to
          u_smp_capture.capture_data[1]$_DFF_P_/SCD
     fail output_setup/func/ss_100C_1v60: -4.975 ns, u_smp_fifo.write_ack$_DFF_PP0_/Q to scan_out[0]
     fail hold/shift/ss_100C_1v60: -1.2335 ns, u_smp_fifo.write_alive$_DFF_PP0_/Q to
          u_smp_fifo.u_write_alive_sync.stage_1$_DFF_PP0_/D; 24 of 54126 endpoints miss
   FAIL  clocks       port_skew/shift/ss_100C_1v60/scan_clk: 1.8542 ns (at most 1.2)
   FAIL  crossings    u_smp_fifo.write_ack reaches scan_out[0], which is no flip-flop
   FAIL  electrical   slew/func/ss_100C_1v60: 13 pins over; worst 0.5439 ns (at most 0.5)
   FAIL  gatesim      synth/test=adc_reset: fails from seed2
   FAIL  mutants      20 of 30 caught (4 others proved equivalent)
   ERROR record       runs/signoff.csv has no row for e5acq

======================== ===========
Figure                   Run 5
======================== ===========
Power (workload)         218.3 mW
Static IR drop           7.1 mV, 0.40%
Clock latency, skew      3.63 ns, 2.14 ns
Wire length              5.72 m
Router markers           0
Bench, window cycles     7,497
======================== ===========

The causes, and what followed:

* The chain stitch had moved each chain's end back to a flop with a reset,
  and chain 0 ended on ``u_smp_fifo.write_ack``, an ADC-domain flop that
  feeds a synchronizer. That broke the crossing rule and put an ADC flop on a
  core-clock output. The stitch now ends a chain only on a core-clock flop
  with a reset that feeds no other clock.
* In functional mode the lockup latches pass scan data between the two
  asynchronous trees, and the scan flops' data pins are timed whether or not
  they are selected. The functional SDC now declares the paths through the
  two latches false, with its reason.
* In shift mode one tester clock drives both trees, and the ADC tree reached
  its registers 1.8 ns before the core tree. That broke the port skew and
  the hold of the 24 synchronizer first stages. The clock-tree hook now
  delays the ADC tree at its root to the core tree's mean latency (one
  clkdlybuf4s50, 2.87 to 3.89 ns against 3.71 ns).
* Thirteen pins reached 0.544 ns of slew against 0.5; layout now holds
  0.45 ns.
* The ADC reset run resumed samples four ADC edges after the release, but
  from a random start one more sample can be discarded while the two sides
  answer each other's reset. The specification now says samples count from
  the twelfth edge, and the bench waits that long.
* Mutants: the bench gained tests (run 6 follows); ``runs/signoff.csv`` is
  written with ``--record`` once the rest passes.
