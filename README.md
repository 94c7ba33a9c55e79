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

![Spare-cell database of release 1.1](doc/images/e5acq_spare.png)

*Routed spare-cell database of release 1.1 (`make picture`, wires left out): the
detector SRAM in the north-west corner, history SRAMs in the north row and
the middle pair, metric SRAMs in the south row and at the middle pair's east
end, the 300 x 300 um keep-out at the south-east corner, and each of the 115
spare groups as a green square of 40 um. The groups are densest in the
north strip and west column, where the control units sit.*

## Status

Release 1.1 is signed off at commit 51b9362. Run 19 cloned that commit into
an empty folder and ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt
the frozen database, the kit-update ECO and the spare-cell database to GDS in
135 minutes and ended in

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS e5acq-spare: 31 passed; not applicable: rebuilt, levels, faults

with the release bars on all three. The project's own checks passed on every
database (the routed checks, the floorplan check, the scan shift
simulation, the four-state reset checks, the banned-cell count, the instance
change and the spare check), and so did the hand-off views' check and its
bad-input test. `signoff/pending` is empty. `runs/README.rst` has the table
of all runs, and `runs/r19_release.rst` the report excerpts. Release 1.0
(commit 62cdc48, run 15) is still built the same way: the frozen and ECO
figures of run 19 equal run 15's.

The databases belong to the releases as follows. The frozen design is what
`make gds` builds from the RTL, unchanged since release 1.0. The kit update
(six cell families banned, met1 to met3 capacitance raised 10%) is taken by
an ECO on its routed database (`make eco`, `eco/kit_eco.tcl`); that ECO
database was the hand-off of release 1.0 and is rebuilt exactly as before.
Release 1.1 adds 115 groups of spare cells to it in free sites
(`make spare`, `flow/spare_cells.tcl`) and hands off that spare-cell
database (`make handoff`). `doc/integration.rst` describes the views and the
spare groups for chip integration.

Changed since release 1.0:

- Bench (run 16). A new run in `adc_reset` catches the control survivor at
  `detector.v:429`, and `history.hist_rvalid`'s lost reset is shown to
  change no output. `held_select` and `adc_race` now run inside sign-off's
  twelve runs, so gate simulation and the mutant draw use them. The cases
  idle less at their start, which takes the runs from 2.70 to 2.36 million
  core cycles, and samples change at the falling ADC clock edge, which
  saves a simulator time step per sample. `make bench` takes 30 to 31 s.
- Hand-off views (run 17). The SDC files hold plain SDC with the port budgets
  as numbers for each mode and corner, and read no file outside the
  hand-off folder. The SPEF is extracted as sign-off extracts it. `make
  handoff-check` times the views alone against sign-off's figures, the timing
  models against flat timing of the same ports, and the LEF against the
  routed DEF, and its bad-input test must see five faulty views fail.
- Spare cells (run 18). 2,415 cells in 115 groups (1.72% of the standard
  cells), each group with flip-flops, muxes, XOR, AOI21, OAI21, NAND, NOR,
  buffers, inverters and a tie cell, every control register within 100 um of
  a group. Its own sign-off configuration (`signoff/e5acq-spare.toml`) keeps
  the ECO database's pins, pin order, outline and every placed cell.

| Target | Limit | Frozen design | Kit-update ECO (release 1.0) | Spare cells (release 1.1) | Run |
|---|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | +0.114 ns (updated kit) | run 19 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer, run 14) | +0.279 ns (router's timer, updated kit, run 15) | | runs 14, 15 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | | run 14 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | +0.124 ns | run 19 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | met | run 19 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.187 ns | met, port skew 0.185 ns | run 19 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | +1.506 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | run 19 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | run 19 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | 228.4 mW | run 19 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | the same, no spare flop in a chain | run 19 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | run 19 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | | run 14 (placed DEF) |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | | run 19 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | 0 | run 19 |
| Standard-cell instances changed | at most 10% | | 609 of 140,000 (0.43%) | 0 against the ECO, 609 (0.43%) against the frozen design, spares apart | run 19 |
| Spare cells | 1% to 2% of the standard cells, control registers within a stated distance | | | 2,415 in 115 groups (1.72%), every control register within 100 um (worst 99.1 um) | run 19 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | unchanged, and no released cell moved | run 19 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | | run 19 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | | run 19 |
| DRC, LVS, antenna | clean | clean | clean | clean | run 19 |
| Slew, capacitance, fanout | within limits | within | within | within | run 19 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | | run 19 |
| Mutants | 85% of 30, control 14 of 20 | 27 of 30 (90%), control 19 of 20 (95%) | the same | the same | run 19 |
| Hand-off views against sign-off | stated tolerances | | | 36 of 36 items: worst setup and hold within 0.004 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing (tolerance 0.025), LEF pins and outline as routed | run 19 |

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
| `flow/` | floorplan, macro, pin, power-grid, scan, clock-tree, routed-repair, spare-cell and hand-off scripts for OpenROAD-flow-scripts |
| `eco/` | the kit-update ECO script and its make include |
| `scripts/` | the kit copy, the instance-change and banned-cell counts, the floorplan, spare-cell and hand-off checks and other helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; `tools/README.rst` lists them |
| `signoff/` | sign-off configurations of the frozen design, the kit-update ECO and the spare-cell database, locked limits, open items |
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
instances. Last it adds the spare cells and runs their own checks on that
database. Each of the project's own checks also runs once on a bad input that
it must reject. It ends with a line `ci: N passed, M failed` and takes about
25 minutes.

Other targets: `make bench` (the testbench's twelve runs), `make cases`
(regenerate `tests/cases`), `make synth`, `make place-def`, `make gds`,
`make eco`, `make spare` and `make spare-check` (the spare-cell database and
its own checks), `make handoff` (GDS, netlists, LEF, and Liberty, SPEF and
SDC for each corner, from the spare-cell database), `make handoff-check`
(the views against sign-off's report of the same database), `make
kit-margin`, `make clock-report`, `make picture`, and `make signoff`, which
rebuilds all three databases, runs the three sign-offs, the project's own
checks, the hand-off views and their check (about 135 minutes;
`SIGNOFF_FLAGS=--release` for a release, `--record` to renew
`runs/signoff.csv`). `build/` holds all results and is never committed.

## Closed and open items

Closed by release 1.1 (run 19, commit 51b9362): the two control-draw
survivors of release 1.0 (one caught by a new bench run, one shown to change
no output), `held_select` and `adc_race` inside sign-off's bench runs, the
stale text of the bench script, the integration notes and the design
review, hand-off SDC files that read no file outside the hand-off folder,
a scripted check of every hand-off view, and the spare cells with their own
sign-off configuration and checks, all three databases at SIGNOFF PASS with
the release bars.

Nothing is open in `signoff/pending`. The parts of release 1.1 that are
not met in full, and the known weaknesses, none of which fails a check:

- The spare-cell stage does not route the tie nets alone. Sign-off's frozen
  check counts 373 rerouted nets: the 115 tie nets and 258 nets whose met1
  crosses a tied pin or a flop of the 46 groups near the control units,
  which found no site clear of released met1 within reach. Three layouts
  were tried (plain incremental routing, every other net held with sites
  clear of all met1, and the pin-aware sites of the final layout, which
  cut the other nets from 828 to 258); `runs/r18_spare.rst` gives each. A
  clear site for every group would leave over 2,400 control registers more
  than 100 um from a group.
- Sign-off's twelve bench runs took 41, 61 and 50 s in the three whole runs
  of run 19, where other checks run beside them, and 39.8 s with `--only
  bench` on a quiet machine, against the 40 s guidance; `make bench` takes
  30 to 31 s. The design's own evaluation takes over 90% of the time, and
  the rest are 100-epoch windows that the checks need
  (`runs/r16_bench.rst`).
- Three mutants of the full draw survive (`code_nco.code_chips` and
  `pm_engine.run_open` never reset, bit 4 of a `pm_acs` sign compare stuck
  at 1), and one of the control draw (`history.hist_rvalid` never reset).
  `runs/r13_bench_fixes.rst` and `runs/r16_bench.rst` give why none of them
  can change an output, from reasoning and simulation.
- The spare flip-flops are outside the scan chains, so a spare put to use is
  tested only as far as the functional patterns reach it.
- The hand-off SDC files give outputs up to 0.38 ns less slack at ss than
  sign-off, because a plain number cannot carry sign-off's credit for the
  shared clock path. The GDS pin shapes are on datatype 16 only, and the
  models' power and the supply netlist's connections are not checked.
- Two points of the interface specification were found loose while writing
  the bench: whether a `DWELL` report held by its source counts as queued
  over an ADC restart (the bench takes it so, as the RTL does), and the
  completed-dwell count of `STATUS` word 6, which the RTL advances only
  when a dwell's scan ends in time.
- Paths through the SRAMs and the SRAMs' power are estimates, because their
  views are typical only.
- The kit loss per path (`make kit-margin`) was last measured in run 14 on
  the frozen layout.
