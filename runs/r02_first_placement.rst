Run 2: first placement, 20 lanes
================================

The first pass of the layout flow ran on the 20-lane netlist of run 1
(98,811 cells) while the lane count was still open. It placed the thirteen
SRAMs in the architecture's rows and stitched eight scan chains of 3,989 or
3,990 flops.

The architecture's outline of 2,760 x 2,125 um gave 73.5% utilization on this
netlist, because placement grows the synthesized cell area by 1.37 to 1.38
times (about half of it from the scan flops, the rest from port buffers,
reset and ``scan_en`` trees and repair). The outline was recomputed to
2,941 x 2,262 um for 55% (54.4% measured). Two placement settings also had to
change before the west regions fell under 65%: the macro placer's 40 um halo
around every fixed SRAM was set to zero, since our own channels and gap
blockages take its place, and routability-driven placement, which raised the
target density to 0.71, was turned off with a density of 0.58.

Setup at ss after placement (ideal clocks, 5% derate):

=================================================== ========
Path                                                Slack
=================================================== ========
``res_ready`` to ``u_res_tx.stored[2]``             -1.59 ns
``core_rst_n`` through the test-mode bypass          -1.42 ns
=================================================== ========

The reset path is a constraint fault: the flow SDC left ``test_mode`` free,
so the 9.30 ns bound on the reset port reached every flop through the
synchronizers' bypass. The flow SDC now holds ``test_mode`` low. A trial of
the clock tree and routing on stock settings reached detailed routing with no
violations, but global routing had left 2,475 tracks of overflow near
(773, 1463) um, in the north strip. Nothing was extracted or signed off.
