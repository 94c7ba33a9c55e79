# e5acq build, from RTL to the hand-off views

.DEFAULT_GOAL := all
.PHONY: all cases cases-check bench signoff signoff-checks check ci signoff-early picture

all: gds

cases:
	python3 model/gen_cases.py

# The committed cases must be what the generator writes
cases-check:
	rm -rf build/cases-check
	python3 model/gen_cases.py --output build/cases-check > /dev/null
	diff -r -x README.rst build/cases-check tests/cases

bench:
	tb/run.sh

include tools/synth.mk
include tools/pnr.mk
include tests/checks.mk
include eco/kit.mk

# Sign-off: the whole command on the final layout, then the project's own checks
FINAL_DEF = build/flow/results/sky130hd/e5acq/base/6_final.def
FINAL_ODB = build/flow/results/sky130hd/e5acq/base/6_final.odb

signoff: gds
	signoff run signoff/e5acq.toml
	$(MAKE) signoff-checks

signoff-checks: route-check
	python3 scripts/check_floorplan.py $(FINAL_DEF)
	$(MAKE) scan-check SCAN_DB=$(FINAL_ODB)
	$(MAKE) reset-check
	$(MAKE) reset-check-netlist SCAN_DB=$(FINAL_ODB)
	$(MAKE) check

signoff-early: place-def
	signoff run signoff/e5acq.toml --early build/flow/results/sky130hd/e5acq/base/3_place.def --out build/signoff-early

# Project checks
check: build/synth/cells.txt
	signoff validate signoff/e5acq.toml
	python3 scripts/cell_report.py --flat build/synth/e5acq.v --check > /dev/null

# What CI runs on every landing
ci:
	scripts/ci.sh

# Small layout picture for the README, from the latest placed design
picture: place-def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/3_place.def IMAGE_FILE=doc/images/e5acq_place.png \
	  IMAGE_RESOLUTION=5 SRAM_VIEW_DIR=$(FLOW_WORK)/views FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit flow/picture.tcl
