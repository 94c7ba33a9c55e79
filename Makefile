# e5acq build, from RTL to the hand-off views

.DEFAULT_GOAL := all
.PHONY: all cases cases-check bench signoff signoff-all signoff-checks release-digest release-digest-check \
  release-digest-bad handoff-unsigned check ci signoff-early picture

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
include eco/rsfix.mk
include eco/mend.mk
include eco/abort.mk
include eco/pipe.mk
include tools/synth.mk
include tools/pnr.mk
include tools/spare.mk
include tools/ssb.mk
include tools/ssb_base.mk
include tools/rsfix.mk
include tools/rsfix_base.mk
include tools/mend.mk
include tools/abort.mk
include tools/mend_base.mk
include eco/abort_base.mk
include tools/abort_base.mk
include tools/pipe.mk
include tests/checks.mk
include eco/fault_sites.mk
include eco/mend_base.mk

# Sign-off of a release. Every database is rebuilt, each earlier release is held to the digest of
# its layout and netlist that its own release sign-off read, and the new release alone is signed
# off, followed by the project's own checks and the hand-off views and their check. make
# signoff-all signs off every database instead. Sign-offs run one after another, each into its own
# folder with its log in build/signoff-logs, because two whole sign-offs side by side ran out of
# the 48 GB of a 15-core machine (run 22). Every step goes ahead when one fails, and the target
# fails at the end, after printing each database's verdict line.
FINAL_DEF = build/flow/results/sky130hd/e5acq/base/6_final.def
FINAL_ODB = build/flow/results/sky130hd/e5acq/base/6_final.odb
ECO_DEF = build/flow/results/sky130hd/e5acq/eco/6_final.def
ECO_ODB = build/flow/results/sky130hd/e5acq/eco/6_final.odb

# Released databases are signed off with the release bars. A database with rows in signoff/pending
# is signed off without them and ends in SIGNOFF OPEN at best. Release 1.3's base-layer revision
# was not released on its own: release 1.4 is built on it. Release 1.2's metal-only database
# (e5acq-ssb) is no longer built, since no later database starts from it.
SIGNOFF_DATABASES = e5acq e5acq-eco e5acq-spare e5acq-ssb-base e5acq-rsfix-base e5acq-mend-base \
  e5acq-abort-base e5acq-pipe
SIGNOFF_RELEASED ?= e5acq e5acq-eco e5acq-spare e5acq-ssb-base e5acq-rsfix-base e5acq-mend-base \
  e5acq-abort-base e5acq-pipe

# What make signoff compares and what it signs off: the newest release is signed off
DIGEST_NAMES ?= e5acq e5acq-eco e5acq-spare e5acq-ssb-base e5acq-mend-base e5acq-abort-base
SIGNOFF_NAMES ?= e5acq-pipe

# --record renews runs/signoff.csv, and cannot go with --release: RELEASE_FLAGS=--record in a
# development run
RELEASE_FLAGS ?= --release
UNRELEASED_FLAGS ?=

# Hand-off: chip integration takes the newest database that passed sign-off with the release bars,
# release 1.6's metal-only change. Releases 1.4 and 1.5 handed off their base-layer revisions
# (mend-base and abort-base), release 1.2 its base-layer database (ssb-base, e5acq-ssb-base), and
# release 1.1 the spare-cell database (spare, e5acq-spare).
HANDOFF_VARIANT = pipe
HANDOFF_SIGNOFF = e5acq-pipe

# The steps below call make through STEP_MAKE. make runs a recipe line that names $(MAKE) even
# under -n, and these lines also start sign-off runs and checks, so make -n signoff used to start a
# whole sign-off of the frozen database.
STEP_MAKE = $(MAKE) --no-print-directory

signoff: gds eco spare ssb-base rsfix-base mend-base abort-base pipe ssb-src ssb-synth rsfix-synth \
  mend-synth abort-synth pipe-synth
	status=0; \
	mkdir -p build/signoff-logs; \
	$(STEP_MAKE) release-digest-check || status=1; \
	for name in $(SIGNOFF_NAMES); do \
	  case " $(SIGNOFF_RELEASED) " in *" $$name "*) flags="$(RELEASE_FLAGS)";; *) flags="$(UNRELEASED_FLAGS)";; esac; \
	  echo "== signoff run signoff/$$name.toml $$flags"; \
	  signoff run signoff/$$name.toml $$flags > build/signoff-logs/$$name.log 2>&1 || status=1; \
	  tail -n 1 build/signoff-logs/$$name.log; \
	done; \
	$(STEP_MAKE) signoff-checks || status=1; \
	$(STEP_MAKE) handoff || status=1; \
	$(STEP_MAKE) handoff-check || status=1; \
	$(STEP_MAKE) handoff-check-bad || status=1; \
	echo "== verdicts"; \
	for name in $(SIGNOFF_DATABASES); do \
	  shown=0; \
	  case " $(DIGEST_NAMES) " in *" $$name "*) shown=1; \
	    printf '%-16s %s\n' $$name "$$(tail -n 1 $(DIGEST_LOGS)/$$name.log 2>&1)";; esac; \
	  case " $(SIGNOFF_NAMES) " in *" $$name "*) shown=1; \
	    printf '%-16s %s\n' $$name "$$(tail -n 1 build/signoff-logs/$$name.log 2>&1)";; esac; \
	  [ $$shown = 1 ] || printf '%-16s %s\n' $$name "rebuilt, neither compared nor signed off"; \
	done; \
	echo "hand-off views from $(HANDOFF_SIGNOFF) (flow variant $(HANDOFF_VARIANT))"; \
	exit $$status

signoff-all:
	$(MAKE) --no-print-directory signoff SIGNOFF_NAMES="$(SIGNOFF_DATABASES)" DIGEST_NAMES=

# Digests of the earlier releases. Each file in signoff/digests is written once, from the report of
# that database's release sign-off, by make release-digest DIGEST_NAME=... DIGEST_RUN="run N", and
# committed. The report holds the GDS's sha256 with its dates, so DIGEST_STAMP_WINDOW gives the
# times in which to look for the released stamp when the stream has been written again since.
DIGEST_DIR = signoff/digests
DIGEST_LOGS = build/release-digest
DIGEST_REPORT ?= build/signoff/$(DIGEST_NAME)/report.json
DIGEST_STAMP_WINDOW ?=

release-digest:
	python3 scripts/release_digest.py write --report $(DIGEST_REPORT) --config signoff/$(DIGEST_NAME).toml \
	  --run "$(DIGEST_RUN)" --output $(DIGEST_DIR)/$(DIGEST_NAME).txt \
	  $(if $(DIGEST_STAMP_WINDOW),--stamp-window $(DIGEST_STAMP_WINDOW) --jobs 4)

# The databases as they stand, which make signoff has rebuilt first
release-digest-check:
	status=0; \
	mkdir -p $(DIGEST_LOGS); \
	for name in $(DIGEST_NAMES); do \
	  echo "== release digest of $$name"; \
	  python3 scripts/release_digest.py check $(DIGEST_DIR)/$$name.txt > $(DIGEST_LOGS)/$$name.log 2>&1 || status=1; \
	  tail -n 1 $(DIGEST_LOGS)/$$name.log; \
	done; \
	exit $$status

# The digest check on small files, good and with one fault each
release-digest-bad:
	tests/release_digest/run.sh

# Views of a database that is not signed off, for inspection only, into a folder named for it
UNSIGNED_VARIANT ?= rsfix-base
UNSIGNED_SIGNOFF ?= e5acq-rsfix-base

handoff-unsigned:
	$(MAKE) --no-print-directory handoff handoff-check HANDOFF_VARIANT=$(UNSIGNED_VARIANT) \
	  HANDOFF_SIGNOFF=$(UNSIGNED_SIGNOFF) HANDOFF=$(CURDIR)/build/handoff-unsigned-$(UNSIGNED_VARIANT) \
	  HANDOFF_WORK=$(CURDIR)/build/handoff-unsigned-$(UNSIGNED_VARIANT)-work

signoff-checks: gds eco spare ssb-base rsfix-base mend-base abort-base pipe
	status=0; \
	$(STEP_MAKE) route-check || status=1; \
	$(STEP_MAKE) eco-check || status=1; \
	python3 scripts/check_floorplan.py $(FINAL_DEF) || status=1; \
	python3 scripts/check_floorplan.py $(ECO_DEF) || status=1; \
	python3 scripts/banned_cells.py build/flow/results/sky130hd/e5acq/eco/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(FINAL_DEF) $(ECO_DEF) --limit 10 || status=1; \
	$(STEP_MAKE) scan-check SCAN_DB=$(FINAL_ODB) || status=1; \
	$(STEP_MAKE) scan-check SCAN_DB=$(ECO_ODB) CHECKS_WORK=build/checks-eco || status=1; \
	$(STEP_MAKE) reset-check || status=1; \
	$(STEP_MAKE) reset-check-netlist SCAN_DB=$(FINAL_ODB) || status=1; \
	$(STEP_MAKE) reset-check-netlist SCAN_DB=$(ECO_ODB) CHECKS_WORK=build/checks-eco || status=1; \
	$(STEP_MAKE) spare-check || status=1; \
	$(STEP_MAKE) ssb-base-check || status=1; \
	$(STEP_MAKE) ssb-base-equiv || status=1; \
	$(STEP_MAKE) ssb-base-fault-bound || status=1; \
	$(STEP_MAKE) rsfix-base-check || status=1; \
	$(STEP_MAKE) rsfix-base-equiv || status=1; \
	$(STEP_MAKE) rsfix-base-fault-bound || status=1; \
	$(STEP_MAKE) mend-base-check || status=1; \
	$(STEP_MAKE) mend-base-equiv || status=1; \
	$(STEP_MAKE) mend-base-fault-bound || status=1; \
	$(STEP_MAKE) abort-base-check || status=1; \
	$(STEP_MAKE) abort-base-equiv || status=1; \
	$(STEP_MAKE) abort-base-fault-bound || status=1; \
	$(STEP_MAKE) pipe-check || status=1; \
	$(STEP_MAKE) pipe-equiv || status=1; \
	$(STEP_MAKE) pipe-fault-bound || status=1; \
	$(STEP_MAKE) release-digest-bad || status=1; \
	$(STEP_MAKE) check || status=1; \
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
	signoff validate signoff/e5acq-rsfix-base.toml
	signoff validate signoff/e5acq-mend-base.toml
	signoff validate signoff/e5acq-abort-base.toml
	signoff validate signoff/e5acq-pipe.toml
	python3 scripts/cell_report.py --flat build/synth/e5acq.v --check > /dev/null

# What CI runs on every landing
ci:
	scripts/ci.sh

# Small layout pictures for the README and the release records, wires left out: the routed
# kit-update ECO database with its supply grid, the spare-cell database with each spare group
# marked by a square, release 1.2's base-layer database with the added cells marked, and release
# 1.3's to 1.5's base-layer revisions with the cells that each adds marked, and release 1.6's
# metal-only change with the spares that it takes marked. The picture of release
# 1.2's metal-only database (e5acq_ssb.png) comes from an earlier commit, since that database is no
# longer built.
PICTURE = QT_QPA_PLATFORM=offscreen IMAGE_RESOLUTION=5 HIDE_SIGNALS=1 SRAM_VIEW_DIR=$(FLOW_WORK)/views \
  FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit flow/picture.tcl

picture: eco spare ssb-base rsfix-base mend-base abort-base pipe
	DEF_FILE=$(ECO_DEF) IMAGE_FILE=doc/images/e5acq_eco.png $(PICTURE)
	DEF_FILE=$(SPARE_DEF) IMAGE_FILE=doc/images/e5acq_spare.png HIDE_SUPPLY=1 MARK_SPARES=met2 $(PICTURE)
	DEF_FILE=$(SSB_BASE_DEF) IMAGE_FILE=doc/images/e5acq_ssb_base.png HIDE_SUPPLY=1 MARK_SPARES=met2 MARK_NEW=met5 NEW_PREFIX=ssb_ $(PICTURE)
	DEF_FILE=$(RSFIX_BASE_DEF) IMAGE_FILE=doc/images/e5acq_rsfix_base.png HIDE_SUPPLY=1 MARK_NEW=met5 NEW_PREFIX=rsfix_ $(PICTURE)
	DEF_FILE=$(MEND_BASE_DEF) IMAGE_FILE=doc/images/e5acq_mend_base.png HIDE_SUPPLY=1 MARK_NEW=met5 NEW_PREFIX=mend_ $(PICTURE)
	DEF_FILE=$(ABORT_BASE_DEF) IMAGE_FILE=doc/images/e5acq_abort_base.png HIDE_SUPPLY=1 MARK_NEW=met5 NEW_PREFIX=abort_ $(PICTURE)
	DEF_FILE=$(PIPE_DEF) IMAGE_FILE=doc/images/e5acq_pipe.png HIDE_SUPPLY=1 MARK_USED=met5 $(PICTURE)
