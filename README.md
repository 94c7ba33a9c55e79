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

![Release 1.2 base-layer database](doc/images/e5acq_ssb_base.png)

*Routed release 1.2 base-layer database (`make picture`, wires left out):
the detector SRAM in the north-west corner, history SRAMs in the north row
and the middle pair, metric SRAMs in the south row and at the middle pair's
east end, the 300 x 300 um keep-out at the south-east corner, each of the
115 spare groups as a green square of 40 um, and the 72 cells that release
1.2 adds as cyan squares, in the strip between the north SRAM row and the
middle pair, where the cross-check and the command decoder sit.*

## Status

Release 1.2 adds the sideband rule, a 2-bit field in `debug` bits [3:2]
that lets a candidate be reported on E5a or E5b alone, with the RTL, model
and testbench changes as patches in `eco/ssb/`. It exists as two databases
of the spare-cell database of release 1.1, both proved equal to the patched
RTL:

- `e5acq-ssb-base` (`make ssb-base`, `eco/ssb_base.tcl`), the base-layer
  revision for the next mask set: 72 new cells beside the logic they serve,
  no released cell moved, resized or removed, the four new flops in the
  scan chains, all 2,415 spares still tied. This is release 1.2.
- `e5acq-ssb` (`make ssb`, `eco/ssb_change.tcl`), the metal-only change on
  the spare cells, for wafers built on release 1.1's base layers. After
  five layouts it misses the slew limit on 37 pins of its own nets at ss,
  and is not signed off.

Run 26 cloned commit b50b672 into an empty folder, ran CI there with an
empty HOME (42 steps passed, none failed), fast-forwarded the clone to
commit 77040da, which changes only the Makefile's choice of released and
hand-off databases, the plan and `runs/signoff.csv`, and ran `make signoff`
on the base-layer database, with the release bars (`SIGNOFF_NAMES=e5acq-ssb-base`):

    SIGNOFF PASS e5acq-ssb-base: 30 passed; not applicable: lock, rebuilt, levels, faults

After it, the same run signed off the metal-only database without the
bars:

    SIGNOFF OPEN e5acq-ssb (not signed off): 28 passed; open: electrical; not applicable: lock, rebuilt, levels, faults, record

with the slew item listed in `signoff/pending`. The lock check reads the
locked limits from beside the project's own folder, so it had nothing to
judge in a clone elsewhere; `signoff lock` in the project's folder passes. A
first release run of the base-layer database in run 26 failed only its
`record` check, because `runs/signoff.csv` had no row for it yet. Later
commits change only documents and records. Releases 1.0 and 1.1 were not
signed off again in run 26, because their sources are unchanged since run
22. Their verdicts

    SIGNOFF PASS e5acq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS e5acq-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS e5acq-spare: 31 passed; not applicable: rebuilt, levels, faults

come from a development build of commit e5b7fec in the same round, from run
23 on a development build, and from run 22 on a clean clone, each with the
release bars. `runs/r26_release.rst` has the report excerpts. In run 28
(development builds in the project's folder, so that the lock check
applies, from commit f68be7d on, whose later changes leave these databases as
they are), the kit-update, spare-cell and base-layer databases were signed
off again with the release bars, each with `SIGNOFF PASS ...: 31 passed;
not applicable: rebuilt, levels, faults`, and their digests were written
from those reports.

The databases belong to the releases as follows. The frozen design is what
`make gds` builds from the RTL, unchanged since release 1.0. The kit update
(six cell families banned, met1 to met3 capacitance raised 10%) is taken by
an ECO on its routed database (`make eco`, `eco/kit_eco.tcl`), which was the
hand-off of release 1.0. Release 1.1 added 115 groups of spare cells in free
sites (`make spare`, `flow/spare_cells.tcl`). Release 1.2 builds both of its
databases from that one. `make handoff` builds the views from the newest
database with a release sign-off, which the Makefile names in one place
(now release 1.2's base-layer database, `ssb-base`). `doc/integration.rst` describes the views, the spares and what
changed for the chip.

Changed in this round of release 1.2:

- Fifth and last metal-only layout (run 24). A count of the repeaters that
  each slow net needs, against the free spares within reach of each hop,
  found that none of the 26 nets over 0.45 ns closes with the spare buffers
  and inverters left, 9 close only with logic spares and 17 not at all. The
  fifth layout takes the rule decode as one unit from one group, starts the
  `phase_a[2]` chain at its released buffer and places repeaters where the
  route passes a group: 37 slew misses at ss (was 48), worst 0.746 ns (was
  1.048), none at tt, setup +0.0014 ns. Reusing released gates left idle,
  and `mux2_1` spares as repeaters, were tried and made it worse.
- Base-layer revision (run 25), as above, with its own sign-off
  configuration (`signoff/e5acq-ssb-base.toml`, frozen placement, pins, pin
  order, outline and clock tree against the spare-cell database) and own
  checks (`make ssb-base-check`).
- Hand-off only from a signed-off database, chosen in the Makefile; `make
  handoff-unsigned` builds views of another database for inspection only.
  `make signoff` signs off released databases with the release bars and the
  others without, and prints each verdict line at the end.
- Patched testbench: steps for review rows R1 (a `START` swept over a
  candidate's E5b best after an `ABORT`, through four rule changes) and R2
  (the best leaving the engine at a run start is judged in the new run), and
  bad RTL copies that fail them and the word-6 and ordering steps: `make
  ssb-bench-bad` rejects 14 of 14.
- `make ssb-fault-bound` and `make ssb-base-fault-bound` bound the stuck-at
  sites that each database leaves outside scan: 1,334 of the block's
  921,120 for the metal-only database, 9 for the base-layer one (run 26).

| Target | Limit | Frozen design | Kit-update ECO (release 1.0) | Spare cells (release 1.1) | Release 1.2, base layers | Release 1.2, metal only (not signed off) | Run |
|---|---|---|---|---|---|---|---|
| Core clock setup at ss, 5% OCV | 9.30 ns, slack >= 0 | +0.278 ns | +0.106 ns (updated kit) | +0.114 ns (updated kit) | +0.113 ns (updated kit) | +0.0014 ns (updated kit) | runs 19, 26 |
| Add-compare-select loop at ss | 9.30 ns, slack >= 0 | +0.349 ns (router's timer, run 14) | +0.279 ns (router's timer, updated kit, run 15) | | | | runs 14, 15 |
| Setup lost to the kit update, same layout | measured | worst slack 0.050 ns lower, up to 0.147 ns on one path, 0.079 ns on the loop (router's timer) | 0.172 ns on sign-off's worst path, with the replaced cells | | | | run 14 |
| Hold at ff, 50 ps uncertainty | slack >= 0 | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | +0.124 ns | runs 19, 26 |
| ADC clock 48.9 ns, sample input 22 ns | slack >= 0 | met | met | met | met | met | runs 19, 26 |
| Command input 4.2 ns, result output 3.7 ns | slack >= 0, port skew 0.5 ns | met, port skew 0.181 ns | met, port skew 0.187 ns | met, port skew 0.185 ns | met, port skew 0.185 ns | met, port skew 0.185 ns | runs 19, 26 |
| Shift mode, 25 MHz | slack >= 0 | +1.613 ns setup, +0.124 ns hold | +1.506 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.496 ns setup, +0.124 ns hold | +1.489 ns setup, +0.124 ns hold | runs 19, 26 |
| Static IR drop per rail | 3% | 0.40% (7.23 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | 0.40% (7.25 mV) | runs 19, 26 |
| Power, workload at tt | reported | 226.5 mW | 228.4 mW | 228.4 mW | 228.4 mW | 228.4 mW | runs 19, 26 |
| Scan chains balanced | within 10% | 8 chains of 3,315 to 3,316 flops | the same | the same, no spare flop in a chain | 3,315 to 3,318, the 4 new flops in chains 5 and 7 | the same as release 1.1, the 4 new flops outside the chains | runs 19, 26 |
| Die area (outline fixed at RTL freeze) | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | 6,289,800 um2 | runs 19, 26 |
| Starting utilization | 55% | 55.4% placed, before the clock tree | | | | | run 14 (placed DEF) |
| Cells | about 85,000 | 85,285 synthesized (N_LANES = 15) | | | 85,672 synthesized from the patched RTL (equivalence reference) | the same | runs 19, 26 |
| Banned cells of the kit update | 0 after the ECO | 270 (114 logic cells and 156 clkbuf_16, 0.19%) | 0 | 0 | 0 | 0 | runs 19, 26 |
| Standard-cell instances changed | at most 10% | | 609 of 140,000 (0.43%) | 0 against the ECO, 609 (0.43%) against the frozen design, spares apart | 72 added, none removed, moved or resized against the spare cells; 681 (0.49%) against the frozen design | 0 against the spare cells, 609 (0.43%) against the frozen design | runs 19, 26 |
| Spare cells | 1% to 2% of the standard cells, control registers within a stated distance | | | 2,415 in 115 groups (1.72%), every control register within 100 um (worst 99.1 um) | 2,415 still tied | 100 used, 2,200 still tied; 3 logic spares beyond 150 um (open) | runs 19, 26 |
| SRAMs, pins, pin order, outline | unchanged by the ECO | | unchanged | unchanged, and no released cell moved | unchanged, no released cell moved, clock tree kept, via4 and met5 untouched | unchanged, every cell and the fill in place, via4 and met5 untouched | runs 19, 26 |
| Path-metric window, 8 candidates | 10,000 cycles | 7,497 (bench workload) | | | 7,497 (patched bench) | 7,497 (patched bench) | runs 19, 26 |
| Samples lost in the sustained workload | 0 | 0 (bench workload) | | | 0 (patched bench) | 0 (patched bench) | runs 19, 26 |
| DRC, LVS, antenna | clean | clean | clean | clean | clean | clean | runs 19, 26 |
| Slew, capacitance, fanout | within limits | within | within | within | within; worst slew 0.373 ns at ss, on an SRAM address pin | **37 slew misses at ss (open)**, none at tt; loads and clock slew within | runs 19, 26 |
| Coverage | 90% lines and branches | 100% lines, 100% branches | | | 100% lines, 100% branches (patched RTL) | 100% lines, 100% branches (patched RTL) | runs 19, 26 |
| Mutants | 85% of 30, control 14 of 20 | 27 of 30 (90%), control 19 of 20 (95%) | the same | the same | 27 of 30 (90%), control 19 of 20 (95%), patched draw | 27 of 30 (90%), control 19 of 20 (95%), patched draw | runs 19, 26 |
| Stuck-at sites outside scan | bounded (no ATPG) | | | | 9 of 921,016 (0.001%) | 1,334 of 921,120 (0.145%) | run 26 |
| Hand-off views against sign-off | stated tolerances | | | 36 of 36 items: worst setup and hold within 0.004 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing (tolerance 0.025), LEF pins and outline as routed | 36 of 36 items: setup and hold within 0.005 ns of sign-off (tolerance 0.010), models within 0.009 ns of flat timing, LEF pins and outline as routed | not handed off | runs 19, 26 |

Slack, drop and power are sign-off's extracted figures. Release 1.2's come
from run 26 (commit 77040da, clean clone), and the frozen, kit-update and spare-cell
figures from run 19, which run 22 repeated within 2%. Paths through the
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
| `eco/` | the kit-update ECO script, the release 1.2 patches to the RTL, model and testbench (`eco/ssb/`), its metal-only and base-layer stages (`ssb_change.tcl`, `ssb_base.tcl`) and their make includes |
| `scripts/` | the kit copy, the instance-change and banned-cell counts, the floorplan, spare-cell and hand-off checks, the stuck-at bound, the repeater count and other helpers |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs; `tools/README.rst` lists them |
| `signoff/` | sign-off configurations of the frozen design, the kit-update ECO, the spare-cell database and release 1.2's two databases, locked limits, open items |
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
instances. Then it adds the spare cells and runs their own checks on that
database, and builds both release 1.2 databases on it, each with its own
checks, its proof against the patched RTL and its stuck-at bound, while
sign-off's function checks on the patched design, the patched testbench's
bad inputs and the bound's bad inputs run beside the flow. Each of the
project's own checks also runs once on a bad input that it must reject. It
ends with a line `ci: N passed, M failed` and takes about 33 minutes.

Other targets: `make bench` (the testbench's twelve runs), `make cases`
(regenerate `tests/cases`), `make synth`, `make place-def`, `make gds`,
`make eco`, `make spare` and `make spare-check` (the spare-cell database and
its own checks), `make ssb-src` and `make ssb-bench` (release 1.2's patched
sources and testbench), `make ssb-base`, `make ssb-base-check`, `make
ssb-base-equiv` and `make ssb-base-fault-bound` (the base-layer database,
its own checks, proof and stuck-at bound), `make ssb`, `make ssb-check`,
`make ssb-equiv` and `make ssb-fault-bound` (the same for the metal-only
database), `make handoff` (GDS, netlists, LEF, and Liberty, SPEF and SDC
for each corner, from the database that the Makefile names), `make
handoff-check` (the views against sign-off's report of the same database),
`make handoff-unsigned` (views of a database that is not signed off, for
inspection), `make kit-margin`, `make clock-report` and `make picture`.

`make signoff` rebuilds every database and compares each earlier release
(`e5acq`, `e5acq-eco`, `e5acq-spare`) with the digest in `signoff/digests`
of the DEF, GDS and synthesized netlist that its release sign-off read, the
GDS without the dates that every build stamps into it. It then signs off the
newest release (`e5acq-ssb-base`) with the release bars, runs the project's
own checks, and builds and checks its hand-off views. It ends with one
verdict line for each database (`DIGEST MATCH` or the sign-off's last line)
and fails if any step failed. We expect about two hours from a clean
checkout. `make signoff-all` is the whole run, which signs off all five
databases one after another (`e5acq-ssb` without the release bars) and
should take about five and a half hours. Both times are estimates from the
sign-off times of runs 22 to 26, since neither target has been run as a
whole (run 28). `DIGEST_NAMES` and `SIGNOFF_NAMES` choose other sets, and
`RELEASE_FLAGS=--record` a development run that renews `runs/signoff.csv`.
`build/` holds all results and is never committed.

## Closed and open items

Closed by release 1.2: the sideband rule, specified, reviewed twice,
patched into a copy of the RTL, model and testbench, and made both in the
base layers and in metal on the release 1.1 database, each proved equal to
the patched RTL; bench steps for review rows R1 and R2, and bad inputs for
every release 1.2 step; a bound on the stuck-at sites that each database
leaves outside scan; the base-layer database's new flops in the chains.

Open in `signoff/pending`, for the metal-only database `e5acq-ssb` after
five layouts (runs 21, 23 and 24):

- Slew over 0.5 ns on 37 pins at ss (worst 0.746 ns, the last hop of the
  `phase_a[0]` chain to its reported-phase mux), all on the change's nets.
  Run 24's count shows that the nets left need 20 repeaters and the spare
  groups within reach hold 2 free `buf_2` or `inv_2`, so no metal-only
  layout can close them. The base-layer database has none.
- `make ssb-check`'s spare reach: three logic spares lie beyond 150 um of
  the logic they serve (worst 394.1 um).

Setup at ss of the metal-only database is met by 1.4 ps on the metric
check's path, so any further stage there would break it.

Other known weaknesses, none of which fails a check:

- Release 1.3 (in progress, not released): the run-start fault of the
  path-metric engine. A `START` after an `ABORT` while the engine still
  works its window, or a restart after a sample gap while it is busy,
  leaves history reads, rows and a window end of the old run in flight, and
  they reach the new run (the errata in `doc/integration.rst`). The
  interface specification (Collection) now states what a run start drops,
  `eco/rsfix/rtl.patch` makes the RTL do it, and the design review's rows
  R9 to R12 are answered. The count (run 29, `make rsfix-count`) shows that
  the engine's four gates cannot be made from spares, so the fix is a
  base-layer revision of release 1.2's database, `e5acq-rsfix-base`
  (`make rsfix-base`): 10 cells added, 19 nets routed, setup at ss +0.098
  ns in the block (in `pm_engine`, not the change) and +2.233 ns through
  the change, by the stage's own timing. Its own checks, its proof against
  the patched RTL and its stuck-at bound (0 of 126 new sites) pass, and a
  sign-off run of its placement, frozen, electrical and slack checks
  passed on a development build (run 30, commit 21c5929). Release 1.3's
  testbench (run 27) traces the fault on release 1.2's RTL, where its steps
  give 21 failing checks and 25 assertion lines (`make
  rsfix-released-miss`, listed in `signoff/pending`), and passes all twelve
  runs on the fixed RTL (`make rsfix-bench`); `make rsfix-bench-bad`
  rejects six faulty copies. Those steps have not been through sign-off's
  bench, coverage, mutants or gate simulation, the whole sign-off with the
  release bars and the hand-off from it have not been made, and release 1.2
  stays the hand-off. The release 1.3 bench takes 85 to 100 s, and cannot
  come under the 40 s guidance without dropping steps, because each
  run-start point needs a run up to its window (about 140,000 cycles).
- The release 1.2 testbench's twelve runs take about 45 s on a quiet
  machine and 61 s under load in `make ssb-bench`, against the 40 s
  guidance; the R1 and R2 steps doubled the `commands` run.
- CI took about 42 minutes on a clean clone of e2c9233 (49 passed, 1
  failed, fixed in 8e95974), over its 40-minute aim; the release 1.2
  testbench's bad inputs beside the flow (33 minutes) set its length.
- The metal-only database's four new flops are outside the scan chains, and
  its stuck-at bound (1,334 of 921,120 sites, 0.145%) rests on a structural
  rule, not on ATPG.
- The spare-cell stage of release 1.1 rerouted 258 nets besides its tie
  nets (`runs/r18_spare.rst`), and the base-layer stage 327 (run 25).
- Three mutants of the full draw survive (`code_nco.code_chips` and
  `pm_engine.run_open` never reset, bit 4 of a `pm_acs` sign compare stuck
  at 1), and one of the control draw (`history.hist_rvalid` never reset);
  `runs/r16_bench.rst` gives why none can change an output.
- The hand-off SDC files give outputs up to 0.38 ns less slack at ss than
  sign-off. The GDS pin shapes are on datatype 16 only, and the models'
  power and the supply netlist's connections are not checked.
- Paths through the SRAMs and the SRAMs' power are estimates, because their
  views are typical only.
