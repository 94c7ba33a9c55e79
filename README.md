# e5acq: Galileo E5 acquisition and bit-sync engine

`e5acq` is the acquisition and bit-synchronization engine of a Galileo timing
receiver, as one hard block on sky130hd (sky130A, `sky130_fd_sc_hd`) at a
107.5 MHz core clock. It takes 4-bit I/Q samples of the E5a and E5b sidebands
at 20.46 Msps, wipes off the carrier in two NCO and CORDIC mixers, and
correlates them in 15 lanes against the four primary codes at 75 half-chip
code delays. The strongest delays of a dwell become up to eight candidates.
For each, 100 ms of millisecond correlations at a time go into an SRAM, and a
path-metric engine of 25 add-compare-select units searches the 100 phases of
the pilot secondary code and both data signs, which gives the 100 ms epoch and
the symbol boundary. A candidate is reported when both sidebands agree. The
block holds about 86,000 cells and 13 SRAMs on 2,859 x 2,200 um.

![Placed layout](doc/images/e5acq_place.png)

*Placed design of run 8 (commit 34a9763; `make picture` redraws it): the
detector SRAM in the north-west corner, history SRAMs in the north row and
the middle pair, metric SRAMs in the south row and the middle pair's east
end, and the 300 x 300 um keep-out at the south-east corner.*

## Status

The design is **not signed off**. The last whole sign-off (run 8, commit
34a9763) ended SIGNOFF FAIL with 25 checks passed: the antenna check fails on
3 nets at one SRAM's data inputs, the electrical check on one net's slew
(0.621 ns against 0.5), and the mutant check is open at 24 of 30. Each stands
in `signoff/pending` with its figure and cause. RTL freeze was declared at
commit 7ad3cb0 (see `doc/plan.rst`). The kit-update ECO has not started. The
table gives the measured figures with the run and commit they come from;
`runs/README.rst` has the table of all runs.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.296 ns (sign-off, extracted) | run 8, 34a9763 |
| Setup margin kept for the kit update | 0.3 ns at ss | +0.296 ns, 4 ps short (pending) | run 8, 34a9763 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.097 ns, both modes | run 8, 34a9763 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | run 8, 34a9763 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0 | met; port skew 0.30 ns | run 8, 34a9763 |
| Shift mode, 25 MHz | slack >= 0 | +1.373 ns setup, +0.097 ns hold | run 8, 34a9763 |
| Static IR drop per rail | 3% | 0.39% (7.1 mV at 220 mW) | run 8, 34a9763 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | run 8, 34a9763 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 (2,859 x 2,200 um) | 6,289,800 um2 | run 8, 34a9763 |
| Starting utilization | 55% | 55.2%, no region over 64.5% | run 8, 34a9763 |
| Cells | about 85,000 | 86,054 synthesized (N_LANES = 15) | run 8, 34a9763 |
| Kit-update banned cells | under 0.5% | 127 in the final netlist (0.09%) | run 8, 34a9763 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | run 8, 34a9763 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | run 8, 34a9763 |
| DRC, LVS, routing | clean | clean (0 router markers) | run 8, 34a9763 |
| Antenna | clean | 3 nets over (pending) | run 8, 34a9763 |
| Slew, capacitance, fanout | within limits | 1 net at 0.621 ns slew (pending) | run 8, 34a9763 |
| Coverage | 90% lines and branches | 99.45% lines, 98.98% branches | run 6, 16eeeba |
| Mutants | 26 of 30, 14 of 20 control | 24 of 30 (pending), 17 of 20 | run 8, 34a9763 |
| Kit-update ECO | 10% of instances | not started | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`, `floorplan.rst`), the interface specification (`interface.rst`), units (`units.rst`), integration notes, the design review table |
| `rtl/` | Verilog, one module per file; top `e5acq`, parameter `N_LANES` |
| `model/` | bit-exact reference model, signal generator, case generator and its unit tests |
| `tb/`, `tests/` | self-checking testbench, generated cases, the project's own checks |
| `constraints/` | SDC for functional and shift mode, and for the layout flow |
| `flow/` | floorplan, macro, pin, power-grid, scan and clock-tree scripts for OpenROAD-flow-scripts |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; `tools/README.rst` lists them |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

Required: the `signoff` command (the project's sign-off), the synthesis,
place-and-route, simulation and equivalence programs listed in
`tools/README.rst`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), the
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Verilator, Yosys, KLayout,
Icarus Verilog and Python 3 with numpy and pytest (`requirements.txt`).

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's unit tests, checks that the committed cases match their
generator, runs the testbench and the mutant draw through the sign-off command
(`signoff run signoff/e5acq.toml --only lock,design,bench,mutants`),
synthesizes, places, runs the early sign-off and the floorplan check on the
placed design, routes to GDS, checks the routed design (legality, supplies,
unrouted nets, unconstrained endpoints, router markers, antennas, slack
against `signoff/pending`), proves the final netlist equal to the RTL, and runs
the scan shift simulation and the four-state reset checks, each with its
failing-input test. It ends with a line `ci: N passed, M failed` and takes
about 20 minutes.

Other targets: `make bench` (the eleven testbench runs), `make cases`
(regenerate `tests/cases`), `make synth`, `make place-def`, `make gds`,
`make picture`, and `make signoff`, which rebuilds everything and runs the
whole sign-off and the project's own checks (about 45 minutes). `build/` holds
all results and is never committed.

## Open items

Every known miss is listed in `signoff/pending` with its figure. In short:

- Antenna: 3 nets on met4 at history SRAM 5's data inputs break the ratio
  (970 and 2,830 against 400) in sign-off, while the router's own check after
  its repair finds none. Not diagnosed yet.
- Slew: one net at 0.621 ns after extraction. The cure is an ECO repair
  stage on the routed database, which is not written yet.
- Mutants: 24 of 30 caught; one survivor (a history read-data bit) is not
  explained yet, and the write-ack synchronizer's second stage needs a reset
  swept against the first FIFO write. `runs/r06_mutants.rst` lists them.
- Setup margin for the kit update: +0.296 ns at ss against 0.3 ns.
- Known weakness, specified but not tested: if a command reply waits for
  room in the result FIFO for longer than an epoch during search, the dwell
  that closes meanwhile is not scanned (`doc/interface.rst`, Result FIFO and
  ordering).
- The kit-update ECO (banned cells, 10% more met1 to met3 capacitance) has
  not started.
