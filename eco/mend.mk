# Release 1.4: the TRACE end and the sample FIFO's hold, as a patch on top of release 1.3's patched
# sources, so that releases 1.0 to 1.3 still rebuild from theirs

MEND_DIR = build/mend
MEND_SRC = $(MEND_DIR)/src
MEND_PATCHES = $(sort $(wildcard eco/mend/*.patch))

.PHONY: mend-src mend-bench

mend-src: $(MEND_SRC)/.stamp

$(MEND_SRC)/.stamp: $(RSFIX_SRC)/.stamp $(MEND_PATCHES)
	rm -rf $(MEND_SRC)
	mkdir -p $(MEND_SRC)
	cp -r $(RSFIX_SRC)/rtl $(RSFIX_SRC)/tb $(RSFIX_SRC)/model $(MEND_SRC)/
	for patch in $(MEND_PATCHES); do patch --quiet --forward -p1 -d $(MEND_SRC) < $$patch || exit 1; done
	touch $@

# The patched testbench, run from here on tests/cases as make bench does
MEND_BENCH_SRC ?= $(MEND_SRC)
MEND_BENCH_DIR ?= $(MEND_DIR)/bench

mend-bench: mend-src
	BENCH_DIR=$(MEND_BENCH_DIR) $(MEND_BENCH_SRC)/tb/run.sh

# The trace-end and close-reset steps on release 1.3's RTL and on copies of the mend with one of its
# two changes undone
.PHONY: mend-bench-bad

mend-bench-bad: mend-src rsfix-src
	tests/mend_bench/run_bad.sh
