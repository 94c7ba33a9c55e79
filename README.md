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

*Routed kit-update ECO database (`make picture`; the layout of runs 14 and 15, signal wires left
out): the detector SRAM in the north-west corner, history SRAMs in the north
row and the middle pair, metric SRAMs in the south row and at the middle
pair's east end, the met4 and met5 supply grid, and the 300 x 300 um keep-out
at the south-east corner.*

## Status

Release 1.0 is signed off at commit 62cdc48. Run 15 cloned that commit into
an empty folder and ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt
the frozen database and the kit-update ECO to GDS and ended in

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults

with the release bars on both, and the project's own checks passed on both
databases: the routed checks, the floorplan check, the scan shift
simulation, the four-state reset checks, the banned-cell count and the
instance change. `signoff/pending` is empty. `runs/README.rst` has the table
of all runs, and `runs/r15_release.rst` and `runs/r14_release.rst` the report
excerpts and the worst paths.

The frozen design is what `make gds` builds from the RTL. The kit update
(six cell families banned, met1 to met3 capacitance raised 10%) is taken by an
ECO on its routed database (`make eco`, `eco/kit_eco.tcl`), and the hand-off
views (`make handoff`) come from the ECO database. `doc/integration.rst`
describes them for chip integration.

| Target | Limit | Frozen design | Kit-update ECO | Run, commit |
|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | run 15, 62cdc48 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer, run 14) | +0.279 ns (router's timer, updated kit, run 15) | runs 14 and 15 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | run 14, cfba9f3 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | run 15, 62cdc48 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | run 15, 62cdc48 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.186 ns | run 15, 62cdc48 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | +1.506 ns setup, +0.124 ns hold | run 15, 62cdc48 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | run 15, 62cdc48 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | run 15, 62cdc48 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | run 15, 62cdc48 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | run 15, 62cdc48 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | run 14, cfba9f3 (placed DEF) |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | run 15, 62cdc48 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | run 15, 62cdc48 |
| Standard-cell instances changed by the ECO | at most 10% | | 609 of 140,000 (0.43%) | run 15, 62cdc48 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | run 15, 62cdc48 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | run 15, 62cdc48 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | run 15, 62cdc48 |
| DRC, LVS, antenna | clean | clean | clean | run 15, 62cdc48 |
| Slew, capacitance, fanout | within limits | within | within | run 15, 62cdc48 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | run 15, 62cdc48 |
| Mutants | 85% of 30, control 14 of 20 | 27 of 30 (90%), control 18 of 20 (90%) | the same | run 15, 62cdc48 |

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
both sign-offs and the project's own checks (about 80 minutes;
`SIGNOFF_FLAGS=--release` for a release, `--record` to renew
`runs/signoff.csv`). `build/` holds all
results and is never committed.

## Closed and open items

Closed since run 14, which had failed two checks: the mutant draw, now 27 of
30 with two new bench checks (run 13), and the record, for which
`runs/signoff.csv` was renewed for both configurations (commit eeb6119).
The earlier misses (antenna, slew, the kit-update margin and the ECO) were
closed in runs 10 to 14, whose records give the cause and fix. The hand-off
views are built by `make handoff` and are not judged by sign-off.

Nothing is open in `signoff/pending`. Known weaknesses, none of which fails a
check:

- Three mutants of the full draw survive (`code_nco.code_chips` and
  `pm_engine.run_open` never reset, bit 4 of a `pm_acs` sign compare stuck
  at 1). `runs/r13_bench_fixes.rst` gives why none of them can change an
  output, from reasoning and simulation; sign-off's own proofs of them end
  without a verdict. The two survivors of the control draw were not analyzed.
- Sign-off's twelve bench runs took 44 s in run 15, over the 40 s guidance
  for the bench. `tb/run.sh` builds with -O2 and runs its 14 tests in about
  35 s.
- `held_select` and `adc_race` run in `tb/run.sh` but not in the sign-off's
  bench, which takes twelve runs at most, so the mutant draw does not use
  them.
- Paths through the SRAMs and the SRAMs' power are estimates, because their
  views are typical only.
- The kit loss per path (`make kit-margin`) was last measured in run 14 on the
  same layout.
