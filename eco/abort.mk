# Release 1.5: the command decoder's view of a run while an ABORT or START is in flight, as a patch
# on top of release 1.4's patched sources, so that releases 1.0 to 1.4 still rebuild from theirs

ABORT_DIR = build/abort
ABORT_SRC = $(ABORT_DIR)/src
ABORT_PATCHES = $(sort $(wildcard eco/abort/*.patch))

.PHONY: abort-src abort-bench

abort-src: $(ABORT_SRC)/.stamp

$(ABORT_SRC)/.stamp: $(MEND_SRC)/.stamp $(ABORT_PATCHES)
	rm -rf $(ABORT_SRC)
	mkdir -p $(ABORT_SRC)
	cp -r $(MEND_SRC)/rtl $(MEND_SRC)/tb $(MEND_SRC)/model $(ABORT_SRC)/
	for patch in $(ABORT_PATCHES); do patch --quiet --forward -p1 -d $(ABORT_SRC) < $$patch || exit 1; done
	touch $@

# The patched testbench, run from here on tests/cases as make bench does
ABORT_BENCH_SRC ?= $(ABORT_SRC)
ABORT_BENCH_DIR ?= $(ABORT_DIR)/bench

abort-bench: abort-src
	BENCH_DIR=$(ABORT_BENCH_DIR) $(ABORT_BENCH_SRC)/tb/run.sh

# The abort_start step on release 1.4's RTL and on copies of the mend with one of its changes
# undone
.PHONY: abort-bench-bad

abort-bench-bad: abort-src mend-src
	tests/abort_bench/run_bad.sh
