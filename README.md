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

![Release 1.6 metal-only change](doc/images/e5acq_pipe.png)

*Routed release 1.6 database, the one that is handed off (`make picture`,
wires left out): the detector SRAM in the north-west corner, history SRAMs in
the north row and the middle pair, metric SRAMs in the south row and at the
middle pair's east end, the 300 x 300 um keep-out at the south-east corner,
and the nine spare cells that release 1.6 connects as cyan squares, in three
spare groups below the detector SRAM, beside the detector's power pipeline.*

## Status

Release 1.6 is the metal-only database `e5acq-pipe`, signed off with the
release bars in run 36 on the development build in the project's folder,
where the lock check applies, from the sources of commit 15fb74e:

    SIGNOFF PASS e5acq-pipe: 31 passed; not applicable: rebuilt, levels, faults

The hand-off views built from this database afterwards pass `make
handoff-check` (36 of 36 items) against this report. `make signoff` from a
clean checkout of commit 187bc0b (run 37) rebuilt every database, matched
the six earlier releases' digests, and signed off `e5acq-pipe` again with
the same verdict and figures.

It mends a fault that releases 1.0 to 1.5 share, seen at the ports: a run
started in the few cycles after the dump that closes a dwell, by `ABORT` and
`START` or by a restart after a sample gap or an ADC reset, scanned the old
dwell, sent its `DWELL` packets and could select the old run's candidates
and begin collection without a sample of its own. The database also holds
the mends of releases 1.3 to 1.5. The integration notes (Errata) give the faults of earlier releases with
a host-side workaround for each.

The databases build on one another, each from a copy of the one before:

| Database | Made by | What it is | Sign-off |
|---|---|---|---|
| `e5acq` | `make gds` | the frozen design, unchanged since release 1.0 | release bars, digest |
| `e5acq-eco` | `make eco` (`eco/kit_eco.tcl`) | the kit update on the routed frozen database, release 1.0's hand-off | release bars, digest |
| `e5acq-spare` | `make spare` | 115 groups of spare cells, release 1.1 | release bars, digest |
| `e5acq-ssb-base` | `make ssb-base` (`eco/ssb_base.tcl`) | the sideband rule in the base layers, release 1.2 | release bars, digest |
| `e5acq-rsfix-base` | `make rsfix-base` (`eco/rsfix_base.tcl`) | the run-start fix as a base-layer revision, release 1.3, not released on its own | not signed off as a whole |
| `e5acq-mend-base` | `make mend-base` (`eco/mend_base.tcl`) | the `TRACE` end and the FIFO's write hold as a base-layer revision, release 1.4 | release bars, run 32, digest |
| `e5acq-abort-base` | `make abort-base` (`eco/abort_base.tcl`) | the decoder's view of a run behind `ABORT` and `START` as a base-layer revision, release 1.5 | release bars, run 34, digest |
| `e5acq-pipe` | `make pipe` (`eco/pipe_change.tcl`) | the detector's power pipeline cleared at a run start, by spare cells in metal, release 1.6 | release bars, run 36; handed off |

Each release's RTL, model and testbench changes are patches in `eco/ssb/`,
`eco/rsfix/`, `eco/mend/`, `eco/abort/` and `eco/pipe/`, applied in that
order to a copy of the frozen sources, so that every earlier database still
rebuilds. Release 1.6's change (run 35) connects nine spare cells of
release 1.5's database on met1 to met4 and adds, moves, resizes or removes
no cell. Its own checks, its proof against the patched RTL and its stuck-at
bound (0 sites lost) pass. Release 1.2's metal-only change on the spare cells
(`e5acq-ssb`, `make ssb`, `eco/ssb_change.tcl`) was never signed off
(slew, listed in `signoff/pending`), and no later database starts from it,
so it is no longer built by `make signoff` or CI. Its scripts stay in the
tree and ran last in CI at commit 2cf515a, as did release 1.3's count
(`make rsfix-count`, `eco/rsfix_count.tcl`, run 29).

| Target | Limit | Frozen design | Kit-update ECO (release 1.0) | Spare cells (release 1.1) | Release 1.2, base layers | Release 1.6, metal on release 1.5 (handed off) | Run |
|---|---|---|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | +0.114 ns (updated kit) | +0.113 ns (updated kit) | +0.116 ns (updated kit) | runs 19, 26, 36 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer, run 14) | +0.279 ns (router's timer, updated kit, run 15) | | | | runs 14, 15 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | | | | run 14 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | runs 19, 26, 36 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | met | met | met | runs 19, 26, 36 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.187 ns | met, port skew 0.185 ns | met, port skew 0.185 ns | met, port skew 0.183 ns | runs 19, 26, 36 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | +1.506 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.495 ns setup, +0.124 ns hold | runs 19, 26, 36 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | runs 19, 26, 36 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | 228.4 mW | 228.4 mW | 228.4 mW | runs 19, 26, 36 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | the same, no spare flop in a chain | 3,315 to 3,318, the 4 new flops in chains 5 and 7 | 3,315 to 3,318, as in release 1.4 | runs 19, 26, 35 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | runs 19, 26, 36 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | | | | run 14 (placed DEF) |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | | 85,672 synthesized from the patched RTL (equivalence reference) | 85,689 synthesized from the patched RTL (equivalence reference) | runs 19, 26, 36 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | 0 | 0 | 0 | runs 19, 26, 35 |
| Standard-cell instances changed | at most 10% | | 609 of 140,000 (0.43%) | 0 against the ECO, 609 (0.43%) against the frozen design, spares apart | 72 added against the spare cells; 681 (0.49%) against the frozen design | none against release 1.5's revision; 782 (0.56%) against the frozen design | runs 19, 26, 35 |
| Spare cells | 1% to 2% of the standard cells, control registers within a stated distance | | | 2,415 in 115 groups (1.72%), every control register within 100 um (worst 99.1 um) | 2,415 still tied | 9 in use from 3 groups, at most 86.4 um from the logic they serve; 2,291 still tied | runs 19, 26, 35 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | unchanged, and no released cell moved | unchanged, no released cell moved, clock tree kept, via4 and met5 untouched | unchanged against release 1.5, every cell and the fill kept, via4 and met5 untouched | runs 19, 26, 36 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | | 7,497 (patched bench) | 7,497 (patched bench) | runs 19, 26, 36 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | | 0 (patched bench) | 0 (patched bench) | runs 19, 26, 36 |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | clean | runs 19, 26, 36 |
| Slew, capacitance, fanout | within limits | within | within | within | within; worst slew 0.373 ns at ss, on an SRAM address pin | within; worst slew 0.373 ns at ss, on an SRAM address pin | runs 19, 26, 36 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | | 100% lines, 100% branches (patched RTL) | 100% lines, 100% branches (patched RTL) | runs 19, 26, 36 |
| Mutants | 85% of 30, control 14 of 20 | 27 of 30 (90%), control 19 of 20 (95%) | the same | the same | 27 of 30 (90%), control 19 of 20 (95%), patched draw | 27 of 30 (90%), control 19 of 20 (95%), patched draw | runs 19, 26, 36 |
| Stuck-at sites outside scan | bounded (no ATPG) | | | | 9 of 921,016 (0.001%) | 0 lost against release 1.5's revision | runs 26, 35 |
| Hand-off views against sign-off | stated tolerances | | | 36 of 36 items | 36 of 36 items: setup and hold within 0.005 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing, LEF pins and outline as routed | 36 of 36 items: setup and hold within 0.005 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing, LEF pins and outline as routed | runs 19, 26, 36 |

Slack, drop and power are sign-off's extracted figures. Release 1.6's come
from run 36, release 1.5's and 1.4's (in their run records) from runs 34
and 32, release 1.2's from run 26, and the frozen,
kit-update and spare-cell figures from run 19, which run 22 repeated within
2%. Paths through the SRAMs are estimates, because their timing views are
typical only. The loop and kit-loss figures come from the router's timer
(`make kit-margin`, `eco/kit_eco.tcl`'s summary) with the same extraction
rules as sign-off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`, `floorplan.rst`), the interface specification (`interface.rst`), units (`units.rst`), integration notes, the design review table |
| `rtl/` | Verilog, one module per file; top `e5acq`, parameter `N_LANES` |
| `model/` | bit-exact reference model, signal generator, case generator and its unit tests |
| `tb/`, `tests/` | self-checking testbench, generated cases, the project's own checks |
| `constraints/` | SDC for functional and shift mode, and for the layout flow |
| `flow/` | floorplan, macro, pin, power-grid, scan, clock-tree, routed-repair, spare-cell and hand-off scripts for OpenROAD-flow-scripts |
| `eco/` | the kit-update ECO script, the patches of releases 1.2 to 1.6 to the RTL, model and testbench (`eco/ssb/`, `eco/rsfix/`, `eco/mend/`, `eco/abort/`, `eco/pipe/`), their base-layer stages (`ssb_base.tcl`, `rsfix_base.tcl`, `mend_base.tcl`, `abort_base.tcl`), the metal-only stages of releases 1.2 and 1.6 (`ssb_change.tcl`, `pipe_change.tcl`) and their make includes |
| `scripts/` | the kit copy, the instance-change and banned-cell counts, the floorplan, spare-cell and hand-off checks, the stuck-at bound, the repeater count and other helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; `tools/README.rst` lists them |
| `signoff/` | sign-off configurations of every database, locked limits, digests of the earlier releases, open items |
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

It runs the model's unit tests (frozen and patched), checks that the
committed cases match their generator, runs the sample FIFO's random reset
test, runs the testbench, coverage and the mutant draw through the sign-off
command on the frozen design and on release 1.6's, synthesizes, places, runs
the early sign-off and the floorplan check on the placed design, routes to
GDS, checks the routed design, proves the final netlist equal to the RTL,
and runs the scan shift simulation and the four-state reset checks. It then
builds the kit copy, runs the ECO, checks and proves the ECO database, and
counts its banned cells and changed instances. Then it adds the spare cells
with their own checks, builds the base-layer databases of releases 1.2
to 1.5 one on another and release 1.6's metal-only change on release 1.5's,
each with its own checks, its proof against its patched RTL and its
stuck-at bound, and holds the rebuilt frozen, ECO, spare-cell, release 1.2,
1.4 and 1.5 databases to their release digests. The patched testbenches' bad
inputs, the bound's bad inputs and release 1.6's full sweep at 15 and 22
lanes run beside the flow. Sign-off's function checks on release 1.5's
sources ran in CI for the last time at commit 3fa116c; release 1.6's take
their place.
Each of the project's own checks also runs once on a bad input that it must
reject. It ends with a line `ci: N passed, M failed` and took 51 minutes on
a clean clone of commit 95f85bd with an empty HOME (63 passed, 0 failed,
run 37).

Other targets: `make bench` (the frozen testbench's twelve runs), `make
cases` (regenerate `tests/cases`), `make synth`, `make place-def`, `make
gds`, `make eco`, `make spare` and `make spare-check`, `make ssb-src`,
`make rsfix-src`, `make mend-src`, `make abort-src` and `make pipe-src`
(each release's patched sources), `make abort-bench` and `make pipe-bench`
(release 1.5's and 1.6's testbenches), `make mend-bench-bad`, `make
abort-bench-bad` and `make pipe-bench-bad` (each release's new steps on the
release before and with each mend undone), `make pipe-sweep` (release 1.6's
step in full at 15 and 22 lanes, on release 1.5's RTL and on the mend),
`make fifo-reset-check`, `make read-boundary-test`, `make ssb-base`, `make rsfix-base`, `make mend-base`,
`make abort-base` and `make pipe` with their `-check`, `-equiv` and
`-fault-bound` targets, `make handoff` (GDS, netlists, LEF,
and Liberty, SPEF and SDC for each corner, from the database that the
Makefile names), `make handoff-check` (the views against sign-off's report
of the same database), `make handoff-unsigned` (views of a database that is
not signed off, for inspection), `make kit-margin`, `make clock-report` and
`make picture`.

`make signoff` rebuilds every database and compares each earlier release
(`e5acq`, `e5acq-eco`, `e5acq-spare`, `e5acq-ssb-base`, `e5acq-mend-base`,
`e5acq-abort-base`) with the digest in
`signoff/digests` of the DEF, GDS and synthesized netlist that its release
sign-off read, the GDS without the dates that every build stamps into it.
It then signs off the newest release (`e5acq-pipe`) with the release
bars, runs the project's own checks, and builds and checks its hand-off
views. It ends with one verdict line for each database (`DIGEST MATCH` or
the sign-off's last line) and fails if any step failed. It took 83 minutes
from a clean checkout (run 37). `make signoff-all` signs off all eight
databases one after another instead, and has not been run as a whole.
`DIGEST_NAMES` and `SIGNOFF_NAMES` choose other sets, and
`RELEASE_FLAGS=--record` a development run that renews `runs/signoff.csv`.
`build/` holds all results and is never committed.

## Closed and open items

Closed by release 1.6: a run started in the few cycles after the dump that
closes a dwell no longer scans that dwell. The detector empties its power
pipeline at every run start, so the new run sends no `DWELL` packet of the
old dwell beyond one already made, stays in search with no candidates until
its own dwell 0 closes, and then reports as a run started from idle
(interface specification, Search, Collection, and Samples and the sample
FIFO). The testbench step `start_at_close`, part of the `adc_reset` run,
fails on release 1.5's RTL at 13 of its 44 run starts, by `ABORT` and
`START` and by an ADC reset, and passes after the mend (`make
pipe-bench-bad`). Its full sweep of 60 run starts fails on release 1.5's
RTL at 13 points at 15 lanes and 14 at 22 lanes, and passes on the mend at
both sizes (`make pipe-sweep`, run 37). The mends of releases 1.3 to 1.5
are in the same database.

Open in `signoff/pending`:

- For release 1.2's metal-only database `e5acq-ssb`, which is no longer
  built: slew over 0.5 ns on 37 pins at ss (worst 0.746 ns), which run 24's
  count shows no metal-only layout can close, and three logic spares beyond
  150 um of the logic they serve (worst 394.1 um). Its four new flops are
  outside the scan chains, with a stuck-at bound of 1,334 of 921,120 sites.
- Release 1.3's run-start steps fail on release 1.2's RTL (`make
  rsfix-released-miss`, 21 failing checks and 25 assertion lines), which is
  the fault that release 1.3 fixes.

Other known weaknesses, none of which fails a check:

- A window that the engine takes up once an `ABORT` has stopped the run is
  worked and reported but not counted in `STATUS` word 1, as the
  specification now says.
- Release 1.3's base-layer revision was not signed off as a whole. Release
  1.4's sign-off (run 32) covers its cells, since they are all in release
  1.4's database.
- After a core reset the first sample taken comes two `adc_clk` edges later
  than in releases 1.0 to 1.3 (from the seventh edge after the release, where
  the sixth was the latest discarded in the testbench's sweeps), because the
  write side waits for three samples of the release.
- The testbench's twelve runs take about 114 s on release 1.6's sources,
  against the 40 s guidance. Sign-off takes at most twelve runs, so the
  `commands` run also holds release 1.5's `abort_start` step and the
  `adc_reset` run release 1.6's `start_at_close` step. The run-start steps
  of release 1.3 need a run up to a window for each point (about 140,000
  cycles), and release 1.2's steps alone are 3.7 million cycles, against
  about 2.9 million in 40 s.
- `make signoff-all` has not been run as a whole.
- The spare-cell stage of release 1.1 rerouted 258 nets besides its tie
  nets (`runs/r18_spare.rst`), the base-layer stage of release 1.2 327 (run
  25), release 1.4's 177 (run 31), release 1.5's 58 (run 33) and release
  1.6's 1 (run 35).
- Three mutants of the full draw survive (`code_nco.code_chips` and
  `pm_engine.run_open` never reset, bit 4 of a `pm_acs` sign compare stuck
  at 1), and one of the control draw (`history.hist_rvalid` never reset);
  `runs/r16_bench.rst` gives why none can change an output.
- The hand-off SDC files give outputs up to 0.38 ns less slack at ss than
  sign-off. The GDS pin shapes are on datatype 16 only, and the models'
  power and the supply netlist's connections are not checked.
- Paths through the SRAMs and the SRAMs' power are estimates, because their
  views are typical only.
