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
the symbol boundary. A candidate is reported when both sidebands agree, or,
since release 1.2, on one sideband alone when the other is jammed. The block
holds about 85,000 synthesized cells and 13 SRAMs on 2,859 x 2,200 um.

![Release 1.2 database](doc/images/e5acq_ssb.png)

*Routed database of release 1.2 (`make picture`, wires left out): the
detector SRAM in the north-west corner, history SRAMs in the north row and
the middle pair, metric SRAMs in the south row and at the middle pair's east
end, the 300 x 300 um keep-out at the south-east corner, each of the 115
spare groups as a green square of 40 um, and the 109 spare cells that the
release 1.2 change uses as cyan squares, in the strip between the north
SRAM row and the middle pair, where the cross-check and the command decoder
sit.*

## Status

Release 1.2 adds the sideband rule, a 2-bit field in `debug` bits [3:2]
that lets a candidate be reported on E5a or E5b alone, as a metal-only
change on the spare-cell database of release 1.1 (`make ssb`,
`eco/ssb_change.tcl`, with the RTL, model and testbench changes as patches
in `eco/ssb/`). **Release 1.2 is not signed off.** Its change is proved
equal to the patched RTL, keeps every cell, the fill, met5, the pins and the
outline of release 1.1, and passes the patched testbench, the mutant draw and
the gate simulation. The fourth layout of it (run 23, commit 7fb6bc4), which
the repository builds, meets setup at ss on the updated kit by 0.002 ns and
every other target but slew: 48 pins of the change's nets exceed 0.5 ns at
ss. Run 23's sign-off of it, on a development build rather than a clean clone, ends

    SIGNOFF OPEN e5acq-ssb (not signed off): 29 passed; open: electrical; not applicable: rebuilt, levels, faults, record

with the slew miss listed in `signoff/pending` (`runs/r23_ssb_layout.rst`).
The three layouts before it missed setup by up to 5.188 ns (run 21).

Run 22, on the third layout, cloned commit 04c513f into an empty folder and
ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt all four databases
to GDS:

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS e5acq-spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL e5acq-ssb: 28 passed; failed: slack, clocks, electrical; not applicable: rebuilt, levels, faults

with the release bars. The first two lines are from commit 04c513f, the
third from the rebuild at commit 8fc1d84 described below, whose release 1.2
layout is the same. All three of release 1.2's failures are listed in
`signoff/pending`, so without `--release` its verdict is SIGNOFF OPEN. Two
whole sign-offs side by side ran out of memory in that run, and the
Makefile's equivalence step then remade the frozen netlist from the patched
RTL under the running checks. Both faults are fixed, and the release 1.2
sign-off, its own checks, its proof and the hand-off views were run again on
a rebuild of the clean clone at commit 8fc1d84, which gives the same layout
byte for byte. The ECO database's sign-off was cut off after 13 passed
checks there; run 23 signed it off alone on a development build with the
release bars: `SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt,
levels, faults`. The project's own checks pass on the release 1.2
database with its spare reach listed open, `make ssb-equiv` proves it equal
to the patched RTL, and the hand-off views from it pass their check (36 of
36) and its bad-input test. CI (`.ci/run` with an empty HOME on a clean
clone of f832283, which builds the fourth layout) passed 36 steps with none
failed in 34 minutes; a run on an earlier commit had stopped when the disk
filled up, and `.ci/run` now prints the free space first (about 16 GB are
needed under `build/`). The
figures in the table below name their run; the kit-update ECO's column is
run 19's. `runs/README.rst` has the table of all runs,
and `runs/r22_release.rst` the report excerpts. Releases 1.0 (commit
62cdc48) and 1.1 (commit 51b9362, run 19) still build as they were: the
frozen and spare-cell figures of run 22 lie within the record check's 2% of
run 19's.

The databases belong to the releases as follows. The frozen design is what
`make gds` builds from the RTL, unchanged since release 1.0. The kit update
(six cell families banned, met1 to met3 capacitance raised 10%) is taken by
an ECO on its routed database (`make eco`, `eco/kit_eco.tcl`), which was the
hand-off of release 1.0. Release 1.1 added 115 groups of spare cells in free
sites (`make spare`, `flow/spare_cells.tcl`). Release 1.2 wires the
sideband rule from 109 of those spares in metal (`make ssb`), and `make
handoff` builds the views from that database. `doc/integration.rst`
describes the views, the spares and what changed for the chip.

Changed since release 1.1:

- Specification and review (run 20). `doc/interface.rst` gives the rule's
  values, when it takes effect, the phase that a `RESULT` carries and the
  cycle of the decision, and settles two points left loose in release 1.1:
  a `DWELL` report held over an ADC restart still leaves, ahead of the new
  run's reports, and `STATUS` word 6 counts only dwells whose scan ends in
  time. Two review passes by reviewers with no part in the change found
  eight faults (`doc/design_review.rst`, R1 to R8); R1 changed the RTL, and
  R2 (a best on its way out at a run start is judged in the new run) is
  release 1.1's behaviour, stated and left as it is.
- Patched testbench (run 20). The sideband case and new steps in
  `commands`, `held_reply` and `adc_reset` check every rule value, a write
  during a run, `READ`, a core reset in mid-run with a `START` in the first
  cycle after it, and the two settled points. `make ssb-bench` takes 35 to
  37 s; `make ssb-bench-bad` sees seven bad inputs fail.
- Metal-only change (runs 21 and 23). Three layouts in run 21: the rule's
  working copy in the command decoder (-5.188 ns), in the cross-check
  (-1.393 ns), and in the command decoder with a register copy beside each
  group of consumers (-0.497 ns in the stage's extraction, -0.368 ns at
  sign-off). The fourth (run 23) forces the phase comparator's nets where
  they join other logic instead of muxing its inputs, gates the metric
  check with nand2s, keeps one rule register pair on the decision
  register's clock leaf, and splits routed nets over the slew limit once:
  +0.002 ns at sign-off. 109 spares from 30 groups, no cell added, removed,
  moved or resized, 167 nets routed and 61 others moved by the router, met5
  and via4 untouched.
- `signoff/e5acq-spare.toml` now also keeps the clock tree and the logic,
  with the spare cells excepted, and run 18's record says why the spare
  database's worst setup path is 8 ps better than the ECO database's: new
  tie nets beside two clock trunk nets delay its capture clock by 9 ps.
- `make signoff` runs four sign-offs one after another. Two side by side ran
  out of memory in run 22.

| Target | Limit | Frozen design | Kit-update ECO (release 1.0) | Spare cells (release 1.1) | Release 1.2 (metal ECO) | Run |
|---|---|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | +0.114 ns (updated kit) | +0.002 ns (updated kit) | runs 19, 23 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer, run 14) | +0.279 ns (router's timer, updated kit, run 15) | |  | runs 14, 15 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | |  | run 14 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | runs 19, 23 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | met | met | runs 19, 23 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.187 ns | met, port skew 0.185 ns | met, port skew 0.185 ns | runs 19, 23 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | +1.506 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.495 ns setup, +0.124 ns hold | runs 19, 23 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | runs 19, 23 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | 228.4 mW | 228.5 mW | runs 19, 23 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | the same, no spare flop in a chain | the same, the 4 new flops outside the chains | runs 19, 23 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | runs 19, 23 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | |  | run 14 (placed DEF) |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | | 85,672 synthesized from the patched RTL (equivalence reference) | runs 19, 23 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | 0 | 0 | runs 19, 23 |
| Standard-cell instances changed | at most 10% | | 609 of 140,000 (0.43%) | 0 against the ECO, 609 (0.43%) against the frozen design, spares apart | 0 against the spare cells, 609 (0.43%) against the frozen design | runs 19, 23 |
| Spare cells | 1% to 2% of the standard cells, control registers within a stated distance | | | 2,415 in 115 groups (1.72%), every control register within 100 um (worst 99.1 um) | 109 used from 30 groups, 2,191 still tied | runs 19, 23 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | unchanged, and no released cell moved | unchanged, every cell and the fill in place, via4 and met5 untouched | runs 19, 23 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | | 7,497 (patched bench) | runs 19, 23 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | | 0 (patched bench) | runs 19, 23 |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | runs 19, 23 |
| Slew, capacitance, fanout | within limits | within | within | within | **48 slew misses at ss, 12 at tt (open)**; loads and clock slew within | runs 19, 23 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | | 100% lines, 100% branches (patched RTL) | runs 19, 23 |
| Mutants | 85% of 30, control 14 of 20 | 27 of 30 (90%), control 19 of 20 (95%) | the same | the same | 27 of 30 (90%), control 19 of 20 (95%), patched draw | runs 19, 23 |
| Hand-off views against sign-off | stated tolerances | | | 36 of 36 items: worst setup and hold within 0.004 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing (tolerance 0.025), LEF pins and outline as routed | 36 of 36 items: setup and hold within 0.004 ns of sign-off, models within 0.009 ns | runs 19, 23 |

Slack, drop and power are sign-off's extracted figures. Release 1.2's come
from run 23's sign-off of the fourth layout (commit 7fb6bc4) on a
development build, and the frozen and spare-cell figures of run 22 equal run 19's. Paths through the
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
| `eco/` | the kit-update ECO script, the release 1.2 patches to the RTL, model and testbench (`eco/ssb/`), its layout stage (`ssb_change.tcl`) and their make includes |
| `scripts/` | the kit copy, the instance-change and banned-cell counts, the floorplan, spare-cell and hand-off checks and other helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; `tools/README.rst` lists them |
| `signoff/` | sign-off configurations of the frozen design, the kit-update ECO, the spare-cell database and release 1.2, locked limits, open items |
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
database, and makes the release 1.2 change on it with its own checks and its
proof against the patched RTL, while sign-off's function checks on the
patched design and the patched testbench's bad inputs run beside the flow.
Each of the project's own checks also runs once on a bad input that it must
reject. It ends with a line `ci: N passed, M failed` and takes about 32
minutes.

Other targets: `make bench` (the testbench's twelve runs), `make cases`
(regenerate `tests/cases`), `make synth`, `make place-def`, `make gds`,
`make eco`, `make spare` and `make spare-check` (the spare-cell database and
its own checks), `make ssb-src`, `make ssb-bench`, `make ssb`, `make
ssb-check` and `make ssb-equiv` (release 1.2's patched sources, testbench,
database, own checks and proof), `make handoff` (GDS, netlists, LEF, and
Liberty, SPEF and SDC for each corner, from the release 1.2 database), `make handoff-check`
(the views against sign-off's report of the same database), `make
kit-margin`, `make clock-report`, `make picture`, and `make signoff`, which
rebuilds all four databases, runs the four sign-offs one after another, the
project's own checks, the hand-off views and their check (about three hours;
`SIGNOFF_FLAGS=--release` for a release, `--record` to renew
`runs/signoff.csv`). `build/` holds all results and is never committed.

## Closed and open items

Closed by release 1.2: the sideband rule, specified, reviewed twice, patched
into a copy of the RTL, model and testbench, and made in metal on the
release 1.1 database from spare cells only, proved equal to the patched RTL
and passing the patched testbench and the mutant draw; the two loose points
of the interface specification; the spare-cell configuration's frozen check
of the clock tree and the logic; the 8 ps setup gain of the spare database,
traced to coupling on two clock trunk nets (`runs/r18_spare.rst`).

Open in `signoff/pending`, after four layouts of the change (runs 21 and
23):

- Slew over 0.5 ns on 48 pins at ss and 12 at tt (worst 1.048 ns, on the
  decoded `one_side` net), all on the change's nets. The spare groups near
  the cross-check hold two `buf_2` and two `inv_2` each; the fourth layout
  uses them up, and its slew repair found no free repeater near 25 of the 30
  nets it should have split. Logic spares with joined inputs as repeaters
  were tried and made it worse (`runs/r23_ssb_layout.rst`).
- `make ssb-check`'s spare reach: three logic spares lie beyond 150 um of
  the logic they serve (worst 394.1 um).

Closed by the fourth layout: setup at ss (now +0.002 ns, a margin of 2 ps on
the metric check's path), the capacitance misses and the clock slew at tt.
Untried for the slew: the decode placed as one unit, and spare `mux2_1` with
all inputs joined as buffers.

Other known weaknesses, none of which fails a check:

- Release 1.2's four new flops are outside the scan chains. Faults of the
  change's decode and select pins need patterns with two capture clocks, and
  the project has no ATPG to count them.
- The review's R2 stands: a best on its way out of the path-metric engine
  when a run starts is judged in the new run. Release 1.1 does the same, and
  rule 0 must report exactly as release 1.1. No bench step covers it, nor
  the R1 sweep of `START` over the E5b bests after an `ABORT`.
- The patched testbench's word-6 and ordering steps have no bad input of
  their own, and its twelve runs take 35 to 37 s in `make ssb-bench` and up
  to 62 s inside a whole sign-off with other checks beside them, against the
  40 s guidance.
- The spare-cell stage of release 1.1 rerouted 258 nets besides its tie
  nets (`runs/r18_spare.rst`).
- Three mutants of the full draw survive (`code_nco.code_chips` and
  `pm_engine.run_open` never reset, bit 4 of a `pm_acs` sign compare stuck
  at 1), and one of the control draw (`history.hist_rvalid` never reset);
  `runs/r16_bench.rst` gives why none can change an output.
- The hand-off SDC files give outputs up to 0.38 ns less slack at ss than
  sign-off. The GDS pin shapes are on datatype 16 only, and the models'
  power and the supply netlist's connections are not checked.
- Paths through the SRAMs and the SRAMs' power are estimates, because their
  views are typical only.
