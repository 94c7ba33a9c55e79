# Release 1.6: the detector's power pipeline emptied at a run start, as a patch on top of release
# 1.5's patched sources, so that releases 1.0 to 1.5 still rebuild from theirs

PIPE_DIR = build/pipe
PIPE_SRC = $(PIPE_DIR)/src
PIPE_PATCHES = $(sort $(wildcard eco/pipe/*.patch))

.PHONY: pipe-src pipe-bench pipe-bench-bad pipe-sweep

pipe-src: $(PIPE_SRC)/.stamp

$(PIPE_SRC)/.stamp: $(ABORT_SRC)/.stamp $(PIPE_PATCHES)
	rm -rf $(PIPE_SRC)
	mkdir -p $(PIPE_SRC)
	cp -r $(ABORT_SRC)/rtl $(ABORT_SRC)/tb $(ABORT_SRC)/model $(PIPE_SRC)/
	for patch in $(PIPE_PATCHES); do patch --quiet --forward -p1 -d $(PIPE_SRC) < $$patch || exit 1; done
	touch $@

# The patched testbench, run from here on tests/cases as make bench does
PIPE_BENCH_SRC ?= $(PIPE_SRC)
PIPE_BENCH_DIR ?= $(PIPE_DIR)/bench

pipe-bench: pipe-src
	BENCH_DIR=$(PIPE_BENCH_DIR) $(PIPE_BENCH_SRC)/tb/run.sh

# The start_at_close step on release 1.5's RTL, where it must fail, and on the mend
pipe-bench-bad: pipe-src abort-src
	tests/pipe_bench/run_bad.sh

# The step's full sweep at 15 and 22 lanes, on release 1.5's RTL, where it must fail, and on the mend
pipe-sweep: pipe-src abort-src
	tests/pipe_bench/run_sweep.sh

# Own checks of the release 1.6 database: the spares taken and their ties against release 1.5's
# database, the floorplan, banned cells, the instance change against release 1.5's and the frozen
# database, scan shift through release 1.5's chains, and the four-state reset check on the
# patched RTL and on the changed netlist. All run when one fails.
PIPE_DEF = $(PIPE_RESULTS)/6_final.def
PIPE_ODB = $(PIPE_RESULTS)/6_final.odb
PIPE_CHAINS = $(PIPE_REPORTS)/pipe_scan_chains.txt
PIPE_CHECKS = build/checks-pipe

.PHONY: pipe-check pipe-fault-bound

pipe-check: pipe pipe-src
	status=0; \
	python3 scripts/check_spare_use.py $(ABORT_BASE_DEF) $(PIPE_DEF) --lef $(CELL_LEF) || status=1; \
	python3 scripts/check_floorplan.py $(PIPE_DEF) || status=1; \
	python3 scripts/banned_cells.py $(PIPE_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(ABORT_BASE_DEF) $(PIPE_DEF) --spare-prefix spare_ --limit 0 || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(PIPE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	$(STEP_MAKE) scan-check SCAN_DB=$(PIPE_ODB) SCAN_CHAINS=$(PIPE_CHAINS) CHECKS_WORK=$(PIPE_CHECKS) || status=1; \
	$(STEP_MAKE) reset-check RESET_RTL=$(PIPE_SRC)/rtl RESET_WORK=$(PIPE_CHECKS)/reset_x || status=1; \
	$(STEP_MAKE) reset-check-netlist SCAN_DB=$(PIPE_ODB) SCAN_CHAINS=$(PIPE_CHAINS) CHECKS_WORK=$(PIPE_CHECKS) || status=1; \
	exit $$status

# Stuck-at sites that no scan flop controls or observes, against release 1.5's revision
pipe-fault-bound: pipe
	mkdir -p $(FAULT_WORK)
	$(FAULT_SITES) $(PIPE_RESULTS)/6_final.v $(ABORT_BASE_RESULTS)/6_final.v --list $(FAULT_WORK)/pipe_lost.txt
