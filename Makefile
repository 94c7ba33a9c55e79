# e5acq build, from RTL to the hand-off views

.DEFAULT_GOAL := all
.PHONY: all cases cases-check bench signoff signoff-checks handoff-unsigned check ci signoff-early picture

all: gds

cases:
	python3 model/gen_cases.py

# The committed cases must be what the generator writes. The release 1.2 case comes from the
# patched generator, which must also write every other case unchanged.
cases-check:
	rm -rf build/cases-check
	python3 model/gen_cases.py --output build/cases-check > /dev/null
	diff -r -x README.rst -x sideband build/cases-check tests/cases
	$(MAKE) --no-print-directory ssb-cases-check

bench:
	tb/run.sh

include eco/kit.mk
include eco/ssb.mk
include eco/ssb_base.mk
include tools/synth.mk
include tools/pnr.mk
include tools/spare.mk
include tools/ssb.mk
include tools/ssb_base.mk
include tests/checks.mk
include eco/fault_sites.mk

# Sign-off: the whole command on each database, the project's own checks, then the hand-off views
# and their check against that database's sign-off. The sign-offs run one after another, each into
# its own folder with its log in build/signoff-logs, because two whole sign-offs side by side ran
# out of the 48 GB of a 15-core machine (run 22). Every run and check goes ahead when one fails, and
# the target fails at the end, after printing each database's verdict line.
FINAL_DEF = build/flow/results/sky130hd/e5acq/base/6_final.def
FINAL_ODB = build/flow/results/sky130hd/e5acq/base/6_final.odb
ECO_DEF = build/flow/results/sky130hd/e5acq/eco/6_final.def
ECO_ODB = build/flow/results/sky130hd/e5acq/eco/6_final.odb

# Released databases are signed off with the release bars. A database with rows in signoff/pending
# is signed off without them and ends in SIGNOFF OPEN at best.
SIGNOFF_RELEASED ?= e5acq e5acq-eco e5acq-spare e5acq-ssb-base
SIGNOFF_UNRELEASED ?= e5acq-ssb
SIGNOFF_NAMES ?= $(SIGNOFF_RELEASED) $(SIGNOFF_UNRELEASED)

# --record renews runs/signoff.csv, and cannot go with --release: RELEASE_FLAGS=--record in a
# development run
RELEASE_FLAGS ?= --release
UNRELEASED_FLAGS ?=

# Hand-off: chip integration takes the newest database that passed sign-off with the release bars,
# release 1.2's base-layer database. Release 1.1's was the spare-cell database (spare, e5acq-spare).
HANDOFF_VARIANT = ssb-base
HANDOFF_SIGNOFF = e5acq-ssb-base

signoff: gds eco spare ssb ssb-base ssb-src ssb-synth
	status=0; \
	mkdir -p build/signoff-logs; \
	for name in $(SIGNOFF_NAMES); do \
	  case " $(SIGNOFF_RELEASED) " in *" $$name "*) flags="$(RELEASE_FLAGS)";; *) flags="$(UNRELEASED_FLAGS)";; esac; \
	  echo "== signoff run signoff/$$name.toml $$flags"; \
	  signoff run signoff/$$name.toml $$flags > build/signoff-logs/$$name.log 2>&1 || status=1; \
	  tail -n 1 build/signoff-logs/$$name.log; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) handoff-check-bad || status=1; \
	echo "== verdicts"; \
	for name in $(SIGNOFF_NAMES); do \
	  printf '%-16s %s\n' $$name "$$(tail -n 1 build/signoff-logs/$$name.log)"; \
	done; \
	echo "hand-off views from $(HANDOFF_SIGNOFF) (flow variant $(HANDOFF_VARIANT))"; \
	exit $$status

# Views of a database that is not signed off, for inspection only, into a folder named for it
UNSIGNED_VARIANT ?= ssb
UNSIGNED_SIGNOFF ?= e5acq-ssb

handoff-unsigned:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_VARIANT=$(UNSIGNED_VARIANT) \
	  HANDOFF_SIGNOFF=$(UNSIGNED_SIGNOFF) HANDOFF=$(CURDIR)/build/handoff-unsigned-$(UNSIGNED_VARIANT) \
	  HANDOFF_WORK=$(CURDIR)/build/handoff-unsigned-$(UNSIGNED_VARIANT)-work

signoff-checks: gds eco spare ssb ssb-base
	status=0; \
	$(MAKE) route-check || status=1; \
	$(MAKE) eco-check || status=1; \
	python3 scripts/check_floorplan.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_floorplan.py $(ECO_DEF) || status=1; \
	python3 scripts/banned_cells.py build/flow/results/sky130hd/e5acq/eco/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(FINAL_DEF) $(ECO_DEF) --limit 10 || status=1; \
	$(MAKE) scan-check SCAN_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) scan-check SCAN_DB=$(ECO_ODB) CHECKS_WORK=build/checks-eco || status=1; \
	$(MAKE) reset-check || status=1; \
	$(MAKE) reset-check-netlist SCAN_DB=$(FINAL_ODB) || status=1; \
	$(MAKE) reset-check-netlist SCAN_DB=$(ECO_ODB) CHECKS_WORK=build/checks-eco || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) ssb-check || status=1; \
	$(MAKE) ssb-equiv || status=1; \
	$(MAKE) ssb-fault-bound || status=1; \
	$(MAKE) ssb-base-check || status=1; \
	$(MAKE) ssb-base-equiv || status=1; \
	$(MAKE) ssb-base-fault-bound || status=1; \
	$(MAKE) check || status=1; \
	exit $$status

signoff-early: place-def
	signoff run signoff/e5acq.toml --early build/flow/results/sky130hd/e5acq/base/3_place.def --out build/signoff-early

# Project checks
check: build/synth/cells.txt
	signoff validate signoff/e5acq.toml
	signoff validate signoff/e5acq-eco.toml
	signoff validate signoff/e5acq-spare.toml
	signoff validate signoff/e5acq-ssb.toml
	signoff validate signoff/e5acq-ssb-base.toml
	python3 scripts/cell_report.py --flat build/synth/e5acq.v --check > /dev/null

# What CI runs on every landing
ci:
	scripts/ci.sh

# Small layout pictures for the README and the release records, wires left out: the routed
# kit-update ECO database with its supply grid, the spare-cell database with each spare group
# marked by a square, release 1.2's metal-only database with the spares in use marked as well, and
# its base-layer database with the added cells marked
PICTURE = QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=5 HIDE_SIGNALS=1 SRAM_VIEW_DIR=$(FLOW_WORK)/views \
  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/picture.tcl

picture: eco spare ssb ssb-base
	DEF_FILE=$(ECO_DEF) IMAGE_FILE=doc/images/e5acq_eco.png $(PICTURE)
	DEF_FILE=$(SPARE_DEF) IMAGE_FILE=doc/images/e5acq_spare.png HIDE_SUPPLY=1 MARK_SPARES=met2 $(PICTURE)
	DEF_FILE=$(SSB_DEF) IMAGE_FILE=doc/images/e5acq_ssb.png HIDE_SUPPLY=1 MARK_SPARES=met2 MARK_USED=met5 $(PICTURE)
	DEF_FILE=$(SSB_BASE_DEF) IMAGE_FILE=doc/images/e5acq_ssb_base.png HIDE_SUPPLY=1 MARK_SPARES=met2 MARK_NEW=met5 NEW_PREFIX=ssb_ $(PICTURE)
