Run 7: closing the first sign-off's misses
==========================================

Between the first whole sign-off (run 5) and the second (run 8) the RTL got
its last changes and the flow its fixes, each judged by the timing subset of
sign-off (``--only slack,clocks,crossings,electrical,structure``) on a fresh
layout in its own build folder.

RTL (commits 7b7c404 and 7ad3cb0), from the placed and signed-off paths:

=================================================== ============ ============
Path or check                                       Before       After
=================================================== ============ ============
Detector top-eight compare (placement, ss)          -0.36 ns     met
``res_ready`` to the result FIFO storage            +0.01 ns     met
Core reset recovery from one synchronizer           -0.06 ns     met
Shift-mode reset, five-lane tree (recovery, ss)     -0.59 ns     met
Placement WNS at ss, ideal clocks                   -0.36 ns     +0.29 ns
=================================================== ============ ============

Flow and constraints (commits 8ae8185 to the stitch fix):

=================================================== ============== ==========
Check                                               Before         After
=================================================== ============== ==========
Shift port skew (limit 1.2 ns)                      1.854 ns       pass
Shift hold at the synchronizer first stages         -1.233 ns      pass
Functional setup through the lockup latches         -5.394 ns      pass
Scan output from an ADC flop or a synchronizer      crossings fail pass
Slew of port-1 tie nets (3 mm detour)               3.528 ns       pass
SRAM ``dout0`` load                                 27.72 fF       pass
Slew at the ADC tree's root                         0.5727 ns      pass
Worst setup, sign-off extraction, ss                -5.39 ns       +0.355 ns
Worst hold                                          -1.233 ns      +0.107 ns
=================================================== ============== ==========

The ADC tree is delayed at its root by four clkdlybuf4s15 cells until its
mean latency meets the core tree's (3.795 ns against 3.684 ns at the last
run). The tie cells and the loads of the SRAM read data are moved beside
their pins before detailed placement, with the port-1 channels made soft so
that the legalizer can take them (194 ties and 416 read loads). Chains now
end on a core-clock flop with a synchronized reset that feeds no other
clock.

Two attempts at the shift-mode reset bypass failed before the per-lane
synchronizers: holding ``test_mode`` low in the flow hid the bypass from
repair (recovery -4.65 ns at sign-off), and leaving it free let repair see it
but still left the five-lane trees at 7.5 ns (-0.59 ns).
