# e5acq build, from RTL to the hand-off views

.DEFAULT_GOAL := all
.PHONY: all cases bench signoff check ci signoff-early

all: gds

cases:
	python3 model/gen_cases.py

bench:
	tb/run.sh

include tools/synth.mk
include tools/pnr.mk

# Sign-off
signoff: gds
	signoff run signoff/e5acq.toml
	$(MAKE) check

signoff-early: build/synth/e5acq.v
	signoff run signoff/e5acq.toml --early build/synth/e5acq.v --out build/signoff-early

# Project checks
check: build/synth/cells.txt
	signoff validate signoff/e5acq.toml
	python3 scripts/cell_report.py --flat build/synth/e5acq.v --check > /dev/null

# What CI runs on every landing
ci:
	signoff run signoff/e5acq.toml --only lock,design,bench --out build/signoff-ci
	$(MAKE) synth
	$(MAKE) synth-equiv
	$(MAKE) signoff-early
	$(MAKE) route
	$(MAKE) check
