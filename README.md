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
block holds about 85,000 cells and 13 SRAMs.

![Placed layout](doc/images/e5acq_place.png)

*Placed design of run 3 (commit 7710872): history SRAMs in the north row and
the middle pair, metric SRAMs in the south row and the middle pair's east
end, the detector SRAM in the west block, and the 300 x 300 um keep-out at the
south-east corner.*

## Status

The design is **not signed off**. RTL, testbench, reference model,
constraints, synthesis and placement are in place; the clock tree, routing and
the sign-off run are next (see "Open items").

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock setup at ss, OCV 5% | 9.30 ns, slack >= 0 | -0.36 ns after placement, ideal clocks | run 3, 7710872 |
| ADC clock, sample input 22 ns | 48.9 ns | met after placement | run 3, 7710872 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0 | +0.01 ns worst (res_ready) after placement | run 3, 7710872 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | not yet run (no clock tree) | |
| Static IR drop per rail | 3% | not yet run | |
| Scan chains balanced | within 10% | 8 chains of 3,283 to 3,284 flops | run 3, 7710872 |
| Die area | 7 mm2 | 6.21 mm2 (2,842 x 2,186 um) | run 3, 7710872 |
| Starting utilization | 55% | 55.1% | run 3, 7710872 |
| Cells | about 85,000 | 85,540 (N_LANES = 15) | run 1 |
| Kit-update banned cells | under 0.5% | 0.198% | run 1 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | bench, 02a0d2a |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | bench, 02a0d2a |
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
sky130A PDK with its SRAM macros (`$PDK_ROOT`), Verilator, Yosys, KLayout and
Python 3 with numpy and pytest (`requirements.txt`).

## Building and testing

The test command, which CI runs on a clean checkout, is

    make ci

It runs the model's unit tests, checks that the committed cases match their
generator, runs the testbench through the sign-off command
(`signoff run signoff/e5acq.toml --only lock,design,bench`), synthesizes,
places, runs the early sign-off and the floorplan check on the placed design,
routes, checks the routed design, and proves the routed netlist equal to the
RTL. It ends with a line `ci: N passed, M failed`.

Other targets: `make bench` (the ten testbench runs), `make cases` (regenerate
`tests/cases`), `make synth`, `make place-def`, `make route`, `make gds`,
`make picture`, and `make signoff`, which rebuilds everything and runs the
whole sign-off. `build/` holds all results and is never committed.

## Open items

Every known miss is listed in `signoff/pending` with its figure.
