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
block holds about 85,000 synthesized cells and 13 SRAMs on 2,859 x 2,200 um.

![Routed ECO database](doc/images/e5acq_eco.png)

*Routed kit-update ECO database of run 14 (`make picture`, signal wires left
out): the detector SRAM in the north-west corner, history SRAMs in the north
row and the middle pair, metric SRAMs in the south row and at the middle
pair's east end, the met4 and met5 supply grid, and the 300 x 300 um keep-out
at the south-east corner.*

## Status

The design is **not signed off**, and release 1.0 is not yet made. The figures
come from run 14, whole sign-off runs of both configurations on the layout of
commit cfba9f3 (the same layout that later commits rebuild), in the working
checkout and without `--record`:

    SIGNOFF FAIL e5acq (not signed off): 28 passed; failed: record; open: mutants
    SIGNOFF FAIL e5acq-eco (not signed off): 29 passed; failed: mutants, record

Every other check passed on both, DRC, LVS, antenna, electrical, slack, IR
and gate-level simulation included. The mutant draw of the current RTL
catches 25 of 30 (83.3%, bar 85%), and `runs/signoff.csv` still holds run
8's figures, so the record check fails until a whole run with `--record`
from a clean checkout. The release run (`make signoff
SIGNOFF_FLAGS="--release --record"` from a clean checkout) has not been run.
The project's own checks passed on both databases: the routed checks, the
floorplan check, the scan shift simulation, the four-state reset checks, the
banned-cell count and the instance change. `runs/README.rst` has the table of
all runs, and `runs/r14_release.rst` the report excerpts.

The frozen design is what `make gds` builds from the RTL. The kit update
(six cell families banned, met1 to met3 capacitance raised 10%) is taken by an
ECO on its routed database (`make eco`, `eco/kit_eco.tcl`), and the hand-off
views (`make handoff`) come from the ECO database. `doc/integration.rst`
describes them for chip integration.

| Target | Limit | Frozen design | Kit-update ECO | Run, commit |
|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | run 14, cfba9f3 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer) | +0.279 ns (router's timer, updated kit) | run 14, cfba9f3 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | run 14, cfba9f3 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | run 14, cfba9f3 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | run 14, cfba9f3 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.186 ns | run 14, cfba9f3 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | met | run 14, cfba9f3 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | run 14, cfba9f3 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | run 14, cfba9f3 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | run 14, cfba9f3 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | run 14, cfba9f3 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | run 14, cfba9f3 |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | run 14, cfba9f3 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | run 14, cfba9f3 |
| Standard-cell instances changed by the ECO | at most 10% | | 609 of 140,000 (0.43%) | run 14, cfba9f3 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | run 14, cfba9f3 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | run 14, cfba9f3 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | run 14, cfba9f3 |
| DRC, LVS, antenna | clean | clean | clean | run 14, cfba9f3 |
| Slew, capacitance, fanout | within limits | within | within | run 14, cfba9f3 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | run 14, cfba9f3 |
| Mutants | 85% of 30, control 14 of 20 | 25 of 30 (83.3%, pending), 20-mutant control not rerun | | run 14, cfba9f3 |

Slack, drop and power are sign-off's extracted figures. Paths through the
SRAMs are estimates, because their timing views are typical only. The loop and
kit-loss figures come from the router's timer (`make kit-margin`,
`eco/kit_eco.tcl`'s summary) with the same extraction rules as sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`, `floorplan.rst`), the interface specification (`interface.rst`), units (`units.rst`), integration notes, the design review table |
| `rtl/` | Verilog, one module per file; top `e5acq`, parameter `N_LANES` |
| `model/` | bit-exact reference model, signal generator, case generator and its unit tests |
| `tb/`, `tests/` | self-checking testbench, generated cases, the project's own checks |
| `constraints/` | SDC for functional and shift mode, and for the layout flow |
| `flow/` | floorplan, macro, pin, power-grid, scan, clock-tree and routed-repair scripts for OpenROAD-flow-scripts |
| `eco/` | the kit-update ECO script and its make include |
| `scripts/` | the kit copy, the instance-change and banned-cell counts, the floorplan check and other helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; `tools/README.rst` lists them |
| `signoff/` | sign-off configurations of the frozen design and the ECO, locked limits, open items |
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
generator, runs the testbench, coverage and the mutant draw through the
sign-off command, synthesizes, places, runs the early sign-off and the
floorplan check on the placed design, routes to GDS, checks the routed design,
proves the final netlist equal to the RTL, and runs the scan shift simulation
and the four-state reset checks. It then builds the kit copy, runs the ECO,
checks and proves the ECO database, and counts its banned cells and changed
instances. Each of the project's own checks also runs once on a bad input that
it must reject. It ends with a line `ci: N passed, M failed` and takes about
20 minutes.

Other targets: `make bench` (the testbench runs), `make cases`
(regenerate `tests/cases`), `make synth`, `make place-def`, `make gds`,
`make eco`, `make handoff` (GDS, netlists, LEF, Liberty and SPEF by corner,
SDC by mode, from the ECO database), `make kit-margin`, `make clock-report`,
`make picture`, and `make signoff`, which rebuilds both databases and runs
both sign-offs and the project's own checks (about 100 minutes;
`SIGNOFF_FLAGS="--release --record"` for a release). `build/` holds all
results and is never committed.

## Open items

`signoff/pending` lists every item that is still open. In short:

- Mutants: 25 of 30 caught on the current RTL, against 26 needed. Survivors:
  `u_detector.epoch_number[0]` stuck at 1, a `pm_acs` branch-term bit
  (`b_term[0]`) stuck at 0, the reset of `u_code_nco.code_chips`, a
  `pm_acs` sign-compare bit (`delta_plus_two_b[4]`) stuck at 1, and the reset
  of `u_pm_engine.run_open`.
- `runs/signoff.csv` holds run 8's figures; a whole run with `--record`
  from a clean checkout must renew it for both configurations.
- The release run with `--release` has not been made, so release 1.0 is open.
