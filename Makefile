# e5acq build, from RTL to the hand-off views

.DEFAULT_GOAL := all
.PHONY: all cases cases-check bench signoff signoff-checks check ci signoff-early picture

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
include tools/synth.mk
include tools/pnr.mk
include tools/spare.mk
include tools/ssb.mk
include tests/checks.mk

# Sign-off: the whole command on the frozen layout, its kit-update ECO, the spare-cell database and
# the release 1.2 database, the project's own checks, then the hand-off views from the release 1.2
# database and their check against that sign-off's report. The sign-offs run one group after
# another, each into its own folder with its log in build/signoff-logs. A group runs its members
# side by side, but two whole sign-offs side by side ran out of the 48 GB of a 15-core machine
# (run 22), so by default each group holds one. Every run and check goes ahead when one fails, and
# the target fails at the end.
FINAL_DEF = build/flow/results/sky130hd/e5acq/base/6_final.def
FINAL_ODB = build/flow/results/sky130hd/e5acq/base/6_final.odb
ECO_DEF = build/flow/results/sky130hd/e5acq/eco/6_final.def
ECO_ODB = build/flow/results/sky130hd/e5acq/eco/6_final.odb

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
# Members of a group are joined by +, as in SIGNOFF_GROUPS="e5acq+e5acq-ssb e5acq-eco+e5acq-spare"
SIGNOFF_GROUPS ?= e5acq e5acq-eco e5acq-spare e5acq-ssb

signoff: gds eco spare ssb ssb-src ssb-synth
	status=0; \
	mkdir -p build/signoff-logs; \
	for group in $(SIGNOFF_GROUPS); do \
	  pids=""; \
	  for name in $$(echo $$group | tr + " "); do \
	    signoff run signoff/$$name.toml $(SIGNOFF_FLAGS) > build/signoff-logs/$$name.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || status=1; done; \
	  for name in $$(echo $$group | tr + " "); do tail -n 3 build/signoff-logs/$$name.log; done; \
	done; \
	$(MAKE) signoff-checks || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-check || status=1; \
	$(MAKE) handoff-check-bad || status=1; \
	exit $$status

signoff-checks: gds eco spare ssb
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
	python3 scripts/cell_report.py --flat build/synth/e5acq.v --check > /dev/null

# What CI runs on every landing
ci:
	scripts/ci.sh

# Small layout pictures for the README and the release records, wires left out: the routed
# kit-update ECO database with its supply grid, the spare-cell database with each spare group
# marked by a square, and the release 1.2 database with the spares in use marked as well
PICTURE = QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=5 HIDE_SIGNALS=1 SRAM_VIEW_DIR=$(FLOW_WORK)/views \
  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/picture.tcl

picture: eco spare ssb
	DEF_FILE=$(ECO_DEF) IMAGE_FILE=doc/images/e5acq_eco.png $(PICTURE)
	DEF_FILE=$(SPARE_DEF) IMAGE_FILE=doc/images/e5acq_spare.png HIDE_SUPPLY=1 MARK_SPARES=met2 $(PICTURE)
	DEF_FILE=$(SSB_DEF) IMAGE_FILE=doc/images/e5acq_ssb.png HIDE_SUPPLY=1 MARK_SPARES=met2 MARK_USED=met5 $(PICTURE)
