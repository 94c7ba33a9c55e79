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

*Placed design (run 3's floorplan before the detector SRAM moved to the
north-west corner; `make picture` redraws it): history SRAMs in the north row
and the middle pair, metric SRAMs in the south row and the middle pair's east
end, and the 300 x 300 um keep-out at the south-east corner.*

## Status

The design is **not signed off**: the last whole sign-off run is OPEN, with
the items of `signoff/pending` failing. RTL freeze was declared at commit
f0723ad (see `doc/plan.rst`). The table gives the measured figures with the
run and commit they come from; `runs/README.rst` has the table of all runs.

SIGNOFF_TABLE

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

OPEN_ITEMS
