# Release 1.3: the run-start fix, as a patch on top of release 1.2's patched sources, so that
# releases 1.0 to 1.2 still rebuild from theirs

RSFIX_DIR = build/rsfix
RSFIX_SRC = $(RSFIX_DIR)/src
RSFIX_PATCHES = $(sort $(wildcard eco/rsfix/*.patch))

.PHONY: rsfix-src rsfix-bench rsfix-cases-check

rsfix-src: $(RSFIX_SRC)/.stamp

$(RSFIX_SRC)/.stamp: $(SSB_SRC)/.stamp $(RSFIX_PATCHES)
	rm -rf $(RSFIX_SRC)
	mkdir -p $(RSFIX_SRC)
	cp -r $(SSB_SRC)/rtl $(SSB_SRC)/tb $(SSB_SRC)/model $(RSFIX_SRC)/
	for patch in $(RSFIX_PATCHES); do patch --quiet --forward -p1 -d $(RSFIX_SRC) < $$patch || exit 1; done
	touch $@

# The patched testbench, run from here on tests/cases as make bench does
RSFIX_BENCH_SRC ?= $(RSFIX_SRC)
RSFIX_BENCH_DIR ?= $(RSFIX_DIR)/bench

rsfix-bench: rsfix-src
	BENCH_DIR=$(RSFIX_BENCH_DIR) $(RSFIX_BENCH_SRC)/tb/run.sh

# The patched generator must write every committed case
rsfix-cases-check: rsfix-src
	rm -rf $(RSFIX_DIR)/cases-check
	python3 $(RSFIX_SRC)/model/gen_cases.py --output $(RSFIX_DIR)/cases-check > /dev/null
	diff -r -x README.rst $(RSFIX_DIR)/cases-check tests/cases

# Count ahead of the layout: the gated pins, the taps of run_start and busy near them, and the free
# spares in reach, on release 1.2's base-layer database with its slow-corner extraction
RSFIX_COUNT = $(RSFIX_DIR)/count
SS_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

.PHONY: rsfix-count

rsfix-count: ssb-base
	rm -rf $(RSFIX_COUNT)
	mkdir -p $(RSFIX_COUNT)
	COUNT_OUT=$(RSFIX_COUNT) COUNT_DEF=$(SSB_BASE_DEF) COUNT_SDC=$(SSB_BASE_RESULTS)/6_final.sdc \
	  COUNT_SPEF=$(SSB_BASE_RESULTS)/ssb_base_after_slow.spef \
	  COUNT_LEFS="$(KIT_DIR)/sky130_fd_sc_hd.tlef $(CELL_LEF) $(wildcard $(FLOW_WORK)/views/*.lef)" \
	  COUNT_LIBS="$(SS_LIB) $(wildcard $(FLOW_WORK)/views/*.lib)" \
	  openroad -no_init -no_splash -exit -threads 4 eco/rsfix_count.tcl > $(RSFIX_COUNT)/count.log 2>&1 || \
	  { tail -n 20 $(RSFIX_COUNT)/count.log; exit 1; }
	tail -n 2 $(RSFIX_COUNT)/count.log
	column -t $(RSFIX_COUNT)/sites.tsv

# Own checks of release 1.3 as a base-layer revision: the floorplan, banned cells, the instance
# change against release 1.2's base-layer database (cells added only) and against the frozen
# database, the spares left whole, scan shift through the unchanged chains, and the four-state
# reset check on the patched RTL and on the revised netlist. All run when one fails.
RSFIX_BASE_DEF = $(RSFIX_BASE_RESULTS)/6_final.def
RSFIX_BASE_ODB = $(RSFIX_BASE_RESULTS)/6_final.odb
RSFIX_BASE_CHAINS = $(RSFIX_BASE_REPORTS)/rsfix_base_scan_chains.txt
RSFIX_BASE_CHECKS = build/checks-rsfix-base

.PHONY: rsfix-base-check

rsfix-base-check: rsfix-base rsfix-src
	status=0; \
	python3 scripts/check_floorplan.py $(RSFIX_BASE_DEF) || status=1; \
	python3 scripts/banned_cells.py $(RSFIX_BASE_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(SSB_BASE_DEF) $(RSFIX_BASE_DEF) --spare-prefix spare_ --added-only rsfix_ || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(RSFIX_BASE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	python3 scripts/check_spare_use.py $(SPARE_DEF) $(RSFIX_BASE_DEF) --lef $(CELL_LEF) --none-used || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(RSFIX_BASE_ODB) SCAN_CHAINS=$(RSFIX_BASE_CHAINS) \
	  CHECKS_WORK=$(RSFIX_BASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_RTL=$(RSFIX_SRC)/rtl RESET_WORK=$(RSFIX_BASE_CHECKS)/reset_x || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist SCAN_DB=$(RSFIX_BASE_ODB) SCAN_CHAINS=$(RSFIX_BASE_CHAINS) \
	  CHECKS_WORK=$(RSFIX_BASE_CHECKS) || status=1; \
	exit $$status

# The run-start steps: every cycle of a path-metric group on release 1.2's RTL and on the fixed RTL,
# with the engine's step assertion counted for each point
.PHONY: rsfix-trace rsfix-released-miss rsfix-bench-bad

rsfix-trace: rsfix-src ssb-src
	tests/rsfix_bench/trace.sh

# The release 1.3 bench on release 1.2's RTL, open in signoff/pending while those steps fail there
rsfix-released-miss: rsfix-src ssb-src
	tests/rsfix_bench/released_miss.sh

# Each run-start check on release 1.2's RTL and on copies of the fix with one gate left out
rsfix-bench-bad: rsfix-src ssb-src
	tests/rsfix_bench/run_bad.sh
