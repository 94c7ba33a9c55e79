# Release 1.2: single-sideband reporting, as a patch to a copy of the frozen sources. The frozen
# RTL, model and testbench stay as they are, so that releases 1.0 and 1.1 still rebuild.

SSB_DIR = build/ssb
SSB_SRC = $(SSB_DIR)/src
SSB_PATCHES = $(sort $(wildcard eco/ssb/*.patch))
SSB_ORIGINALS = $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.sh tb/models/*.v tb/cells/*.v model/*.py)

.PHONY: ssb-src

ssb-src: $(SSB_SRC)/.stamp

$(SSB_SRC)/.stamp: $(SSB_PATCHES) $(SSB_ORIGINALS)
	rm -rf $(SSB_SRC)
	mkdir -p $(SSB_SRC)
	cp -r rtl tb model $(SSB_SRC)/
	for patch in $(SSB_PATCHES); do patch --quiet --forward -p1 -d $(SSB_SRC) < $$patch || exit 1; done
	touch $@

# Own checks of the release 1.2 database: the spares used and their ties, the floorplan, banned
# cells, the instance change against the spare-cell and the frozen database, scan shift, and the
# four-state reset check on the patched RTL and on the changed netlist. All run when one fails.
SSB_DEF = $(SSB_RESULTS)/6_final.def
SSB_ODB = $(SSB_RESULTS)/6_final.odb
CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

.PHONY: ssb-check ssb-check-bad

ssb-check: ssb ssb-src
	status=0; \
	python3 scripts/check_spare_use.py $(SPARE_DEF) $(SSB_DEF) --lef $(CELL_LEF) --pending signoff/pending || status=1; \
	python3 scripts/check_floorplan.py $(SSB_DEF) || status=1; \
	python3 scripts/banned_cells.py $(SSB_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(SPARE_DEF) $(SSB_DEF) --spare-prefix spare_ --limit 0 || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(SSB_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(SSB_ODB) CHECKS_WORK=build/checks-ssb || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_RTL=$(SSB_SRC)/rtl RESET_WORK=build/checks-ssb/reset_x || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist SCAN_DB=$(SSB_ODB) CHECKS_WORK=build/checks-ssb || status=1; \
	exit $$status

# The spare-use check on a good change and on one fault of each kind
ssb-check-bad:
	tests/spare_use/run.sh

# The patched testbench, built from the patched copy and run from here on tests/cases as make bench
# does. SSB_BENCH_SRC can name another copy, for example the patched testbench beside the frozen RTL.
SSB_BENCH_SRC ?= $(SSB_SRC)
SSB_BENCH_DIR ?= $(SSB_DIR)/bench

.PHONY: ssb-bench ssb-cases-check

ssb-bench: ssb-src
	BENCH_DIR=$(SSB_BENCH_DIR) $(SSB_BENCH_SRC)/tb/run.sh

# The patched generator must write every committed case, the release 1.2 ones included
ssb-cases-check: ssb-src
	rm -rf $(SSB_DIR)/cases-check
	python3 $(SSB_SRC)/model/gen_cases.py --output $(SSB_DIR)/cases-check > /dev/null
	diff -r -x README.rst $(SSB_DIR)/cases-check tests/cases

# Each sideband check of the patched testbench on a bad case file or a faulty RTL copy
.PHONY: ssb-bench-bad

ssb-bench-bad: ssb-bench
	tests/ssb_bench/run_bad.sh
