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

![Release 1.5 base-layer revision](doc/images/e5acq_abort_base.png)

*Routed release 1.5 base-layer revision, the database that is handed off
(`make picture`, wires left out): the detector SRAM in the north-west
corner, history SRAMs in the north row and the middle pair, metric SRAMs in
the south row and at the middle pair's east end, the 300 x 300 um keep-out
at the south-east corner, and the 61 cells that release 1.5 adds as cyan
squares, beside the command decoder's `STATUS` registers and run logic and
the sequencer's counters, in the channel below the north SRAM row.*

## Status

Release 1.5 is the base-layer database `e5acq-abort-base`, signed off with
the release bars in run 34 on the development build in the project's
folder, where the lock check applies, from the sources of commit 780a68d:

    SIGNOFF PASS e5acq-abort-base: 31 passed; not applicable: rebuilt, levels, faults

`make signoff` from a clean checkout of commit fb4d9d7, in such a folder,
rebuilt every database in 79 minutes and ended with

    e5acq            DIGEST MATCH e5acq: DEF, GDS without dates and netlist as released
    e5acq-eco        DIGEST MATCH e5acq-eco: DEF, GDS without dates and netlist as released
    e5acq-spare      DIGEST MATCH e5acq-spare: DEF, GDS without dates and netlist as released
    e5acq-ssb-base   DIGEST MATCH e5acq-ssb-base: DEF, GDS without dates and netlist as released
    e5acq-rsfix-base rebuilt, neither compared nor signed off
    e5acq-mend-base  DIGEST MATCH e5acq-mend-base: DEF, GDS without dates and netlist as released
    e5acq-abort-base SIGNOFF FAIL e5acq-abort-base (not signed off): 30 passed; failed: design; not applicable: rebuilt, levels, faults

with the project's own checks and the hand-off check (36 of 36) passing.
Its one failure was a thirteenth testbench run, where sign-off takes twelve.
Commit 780a68d moved that step into the `commands` run and changed nothing
else, and the development build's DEF and netlist are those of the clean
checkout. Later commits change only documents, records and a comment.

It mends a fault that releases 1.0 to 1.4 share, seen at the ports: a
`START` taken in the cycle right after an `ABORT` was refused with `ERROR`
code 5, and a `STATUS` right after an `ABORT` or `START` read the run as it
was before that command. It also holds release 1.3's run-start fix and
release 1.4's `TRACE` end and sample FIFO hold. The integration notes
(Errata) give the faults of earlier releases with a host-side workaround for
each, and one fault of every release, the detector's pipeline at a run
start, that is not mended.

The databases build on one another, each from a copy of the one before:

| Database | Made by | What it is | Sign-off |
|---|---|---|---|
| `e5acq` | `make gds` | the frozen design, unchanged since release 1.0 | release bars, digest |
| `e5acq-eco` | `make eco` (`eco/kit_eco.tcl`) | the kit update on the routed frozen database, release 1.0's hand-off | release bars, digest |
| `e5acq-spare` | `make spare` | 115 groups of spare cells, release 1.1 | release bars, digest |
| `e5acq-ssb-base` | `make ssb-base` (`eco/ssb_base.tcl`) | the sideband rule in the base layers, release 1.2 | release bars, digest |
| `e5acq-rsfix-base` | `make rsfix-base` (`eco/rsfix_base.tcl`) | the run-start fix as a base-layer revision, release 1.3, not released on its own | not signed off as a whole |
| `e5acq-mend-base` | `make mend-base` (`eco/mend_base.tcl`) | the `TRACE` end and the FIFO's write hold as a base-layer revision, release 1.4 | release bars, run 32, digest |
| `e5acq-abort-base` | `make abort-base` (`eco/abort_base.tcl`) | the decoder's view of a run behind `ABORT` and `START` as a base-layer revision, release 1.5 | release bars, run 34; handed off |

Each release's RTL, model and testbench changes are patches in `eco/ssb/`,
`eco/rsfix/`, `eco/mend/` and `eco/abort/`, applied in that order to a copy
of the frozen sources, so that every earlier database still rebuilds.
Release 1.5's revision (run 33) adds 61 cells in free sites of release
1.4's and no flop, and moves, resizes or removes no released cell. Its own
checks, its proof against the patched RTL and its stuck-at bound (0 sites
lost) pass. Release 1.2's metal-only change on the spare cells
(`e5acq-ssb`, `make ssb`, `eco/ssb_change.tcl`) was never signed off
(slew, listed in `signoff/pending`), and no later database starts from it,
so it is no longer built by `make signoff` or CI. Its scripts stay in the
tree and ran last in CI at commit 2cf515a, as did release 1.3's count
(`make rsfix-count`, `eco/rsfix_count.tcl`, run 29).

| Target | Limit | Frozen design | Kit-update ECO (release 1.0) | Spare cells (release 1.1) | Release 1.2, base layers | Release 1.5, base layers (handed off) | Run |
|---|---|---|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | +0.114 ns (updated kit) | +0.113 ns (updated kit) | +0.116 ns (updated kit) | runs 19, 26, 34 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer, run 14) | +0.279 ns (router's timer, updated kit, run 15) | | | | runs 14, 15 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | | | | run 14 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | runs 19, 26, 34 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | met | met | met | runs 19, 26, 34 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.187 ns | met, port skew 0.185 ns | met, port skew 0.185 ns | met, port skew 0.184 ns | runs 19, 26, 34 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | +1.506 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.495 ns setup, +0.124 ns hold | runs 19, 26, 34 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | runs 19, 26, 34 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | 228.4 mW | 228.4 mW | 228.4 mW | runs 19, 26, 34 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | the same, no spare flop in a chain | 3,315 to 3,318, the 4 new flops in chains 5 and 7 | 3,315 to 3,318, as in release 1.4 | runs 19, 26, 33 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | runs 19, 26, 34 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | | | | run 14 (placed DEF) |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | | 85,672 synthesized from the patched RTL (equivalence reference) | 85,548 synthesized from the patched RTL (equivalence reference) | runs 19, 26, 34 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | 0 | 0 | 0 | runs 19, 26, 33 |
| Standard-cell instances changed | at most 10% | | 609 of 140,000 (0.43%) | 0 against the ECO, 609 (0.43%) against the frozen design, spares apart | 72 added against the spare cells; 681 (0.49%) against the frozen design | 61 added against release 1.4's revision; 782 (0.56%) against the frozen design | runs 19, 26, 33 |
| Spare cells | 1% to 2% of the standard cells, control registers within a stated distance | | | 2,415 in 115 groups (1.72%), every control register within 100 um (worst 99.1 um) | 2,415 still tied | 2,415 still tied | runs 19, 26, 33 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | unchanged, and no released cell moved | unchanged, no released cell moved, clock tree kept, via4 and met5 untouched | unchanged against release 1.4, no released cell moved, clock tree kept, via4 and met5 untouched | runs 19, 26, 34 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | | 7,497 (patched bench) | 7,497 (patched bench) | runs 19, 26, 34 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | | 0 (patched bench) | 0 (patched bench) | runs 19, 26, 34 |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | clean | runs 19, 26, 34 |
| Slew, capacitance, fanout | within limits | within | within | within | within; worst slew 0.373 ns at ss, on an SRAM address pin | within; worst slew 0.373 ns at ss, on an SRAM address pin | runs 19, 26, 34 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | | 100% lines, 100% branches (patched RTL) | 100% lines, 100% branches (patched RTL) | runs 19, 26, 34 |
| Mutants | 85% of 30, control 14 of 20 | 27 of 30 (90%), control 19 of 20 (95%) | the same | the same | 27 of 30 (90%), control 19 of 20 (95%), patched draw | 27 of 30 (90%), control 19 of 20 (95%), patched draw | runs 19, 26, 34 |
| Stuck-at sites outside scan | bounded (no ATPG) | | | | 9 of 921,016 (0.001%) | 0 lost against release 1.4's revision | runs 26, 33 |
| Hand-off views against sign-off | stated tolerances | | | 36 of 36 items | 36 of 36 items: setup and hold within 0.005 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing, LEF pins and outline as routed | 36 of 36 items: setup and hold within 0.005 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing, LEF pins and outline as routed | runs 19, 26, 34 |

Slack, drop and power are sign-off's extracted figures. Release 1.5's come
from run 34 (the clean checkout of fb4d9d7 and the development build of
780a68d, with the same figures), release 1.4's (in its run record) from
run 32, release 1.2's from run 26, and the frozen,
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
| `eco/` | the kit-update ECO script, the patches of releases 1.2 to 1.5 to the RTL, model and testbench (`eco/ssb/`, `eco/rsfix/`, `eco/mend/`, `eco/abort/`), their base-layer stages (`ssb_base.tcl`, `rsfix_base.tcl`, `mend_base.tcl`, `abort_base.tcl`), release 1.2's metal-only stage (`ssb_change.tcl`) and their make includes |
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
command on the frozen design and on release 1.5's, synthesizes, places, runs
the early sign-off and the floorplan check on the placed design, routes to
GDS, checks the routed design, proves the final netlist equal to the RTL,
and runs the scan shift simulation and the four-state reset checks. It then
builds the kit copy, runs the ECO, checks and proves the ECO database, and
counts its banned cells and changed instances. Then it adds the spare cells
with their own checks and builds the base-layer databases of releases 1.2
to 1.5 one on another, each with its own checks, its proof against its
patched RTL and its stuck-at bound, and holds the rebuilt frozen, ECO,
spare-cell, release 1.2 and release 1.4 databases to their release
digests. The patched testbenches' bad inputs and the bound's bad inputs run
beside the flow. Sign-off's function checks on release 1.4's sources ran
in CI for the last time at commit b78f713; release 1.5's take their place.
Each of the project's own checks also runs once on a bad input that it must
reject. It ends with a line `ci: N passed, M failed` and took 43 minutes on
a clean clone of commit b71f48a with an empty HOME (57 passed, 0 failed).

Other targets: `make bench` (the frozen testbench's twelve runs), `make
cases` (regenerate `tests/cases`), `make synth`, `make place-def`, `make
gds`, `make eco`, `make spare` and `make spare-check`, `make ssb-src`,
`make rsfix-src`, `make mend-src` and `make abort-src` (each release's
patched sources), `make abort-bench` (release 1.5's testbench), `make
mend-bench-bad` and `make abort-bench-bad` (each release's new steps on the
release before and with each mend undone), `make fifo-reset-check`, `make
read-boundary-test`, `make ssb-base`, `make rsfix-base`, `make mend-base`
and `make abort-base` with their `-check`, `-equiv` and `-fault-bound`
targets, `make handoff` (GDS, netlists, LEF,
and Liberty, SPEF and SDC for each corner, from the database that the
Makefile names), `make handoff-check` (the views against sign-off's report
of the same database), `make handoff-unsigned` (views of a database that is
not signed off, for inspection), `make kit-margin`, `make clock-report` and
`make picture`.

`make signoff` rebuilds every database and compares each earlier release
(`e5acq`, `e5acq-eco`, `e5acq-spare`, `e5acq-ssb-base`, `e5acq-mend-base`)
with the digest in
`signoff/digests` of the DEF, GDS and synthesized netlist that its release
sign-off read, the GDS without the dates that every build stamps into it.
It then signs off the newest release (`e5acq-abort-base`) with the release
bars, runs the project's own checks, and builds and checks its hand-off
views. It ends with one verdict line for each database (`DIGEST MATCH` or
the sign-off's last line) and fails if any step failed. It took 79 minutes
from a clean checkout on a loaded machine (run 34). `make signoff-all` signs off all seven
databases one after another instead, and has not been run as a whole.
`DIGEST_NAMES` and `SIGNOFF_NAMES` choose other sets, and
`RELEASE_FLAGS=--record` a development run that renews `runs/signoff.csv`.
`build/` holds all results and is never committed.

## Closed and open items

Closed by release 1.5: a command parsed in the cycle right after an `ABORT`
or `START` finds the run as that command leaves it. A `START` right after an
`ABORT` begins a run instead of taking `ERROR` code 5, a `STATUS` right after
an `ABORT` reads idle and keeps its window and dwell counts from then on, and
one right after a `START` reads words 6 and 7 as cleared (interface
specification, Command packets). The testbench step `abort_start`, part of the
`commands` run, fails on release 1.4's RTL and on the mend with any one
change undone, and passes after the mend (`make abort-bench-bad`). Releases 1.3's and 1.4's mends are
in the same database. The specification now applies the held-reply limit to
all the replies that wait during one scan together, counts the run start and
the ADC reset at `START` from the edge that takes `START`, and gives the ADC
reset's pulse width.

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

- The detector's power pipeline is not cleared at a run start, so a run
  started within about four cycles of the dump that closes a dwell can scan
  the old dwell, report its `DWELL` packets and select the old run's
  candidates without a sample of its own. A review simulation of release 1.5
  found it in every release, after `ABORT` and `START` and after a restart on
  an ADC reset. It is not mended, and no testbench step covers it. The
  integration notes (Errata) give the host's workaround after an `ABORT`.
- A window that the engine takes up once an `ABORT` has stopped the run is
  worked and reported but not counted in `STATUS` word 1, as the
  specification now says.
- No clean-checkout `make signoff` followed commit 780a68d, which moved the
  `abort_start` step into the `commands` run. The clean checkout of fb4d9d7
  gives the rebuild, digests, own checks and hand-off check of the unchanged
  layout, and the development build of 780a68d gives the passing sign-off.
- Release 1.3's base-layer revision was not signed off as a whole. Release
  1.4's sign-off (run 32) covers its cells, since they are all in release
  1.4's database.
- After a core reset the first sample taken comes two `adc_clk` edges later
  than in releases 1.0 to 1.3 (from the seventh edge after the release, where
  the sixth was the latest discarded in the testbench's sweeps), because the
  write side waits for three samples of the release.
- The testbench's twelve runs take 105 to 117 s on release 1.5's sources,
  against the 40 s guidance. Sign-off takes at most twelve runs, so the
  `commands` run also holds release 1.5's `abort_start` step. The run-start steps of release 1.3 need a run up
  to a window for each point (about 140,000 cycles), and release 1.2's steps
  alone are 3.7 million cycles, against about 2.9 million in 40 s.
- `make signoff-all` has not been run as a whole.
- The spare-cell stage of release 1.1 rerouted 258 nets besides its tie
  nets (`runs/r18_spare.rst`), the base-layer stage of release 1.2 327 (run
  25), release 1.4's 177 (run 31) and release 1.5's 58 (run 33).
- Three mutants of the full draw survive (`code_nco.code_chips` and
  `pm_engine.run_open` never reset, bit 4 of a `pm_acs` sign compare stuck
  at 1), and one of the control draw (`history.hist_rvalid` never reset);
  `runs/r16_bench.rst` gives why none can change an output.
- The hand-off SDC files give outputs up to 0.38 ns less slack at ss than
  sign-off. The GDS pin shapes are on datatype 16 only, and the models'
  power and the supply netlist's connections are not checked.
- Paths through the SRAMs and the SRAMs' power are estimates, because their
  views are typical only.
