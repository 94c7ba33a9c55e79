# Stuck-at sites of release 1.2 that no scan flop controls or observes, counted against release
# 1.1's spare-cell netlist. FAULT_MAX_SHARE, in percent of the block's sites, fails a larger bound.

FAULT_WORK = build/fault-sites
FAULT_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
  $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
FAULT_MAX_SHARE ?=

# The tester holds test_mode at 1 through shift and capture, so it counts as a constant
FAULT_SITES = python3 scripts/fault_sites.py $(addprefix --liberty ,$(FAULT_LIBERTY)) --constant test_mode=1 \
  $(if $(FAULT_MAX_SHARE),--max-share $(FAULT_MAX_SHARE))

.PHONY: ssb-fault-bound ssb-base-fault-bound ssb-fault-bound-bad

ssb-fault-bound: ssb
	mkdir -p $(FAULT_WORK)
	$(FAULT_SITES) $(SSB_RESULTS)/6_final.v $(SPARE_RESULTS)/6_final.v --list $(FAULT_WORK)/ssb_lost.txt

ssb-base-fault-bound: ssb-base
	mkdir -p $(FAULT_WORK)
	$(FAULT_SITES) $(SSB_BASE_RESULTS)/6_final.v $(SPARE_RESULTS)/6_final.v --list $(FAULT_WORK)/ssb-base_lost.txt

# The count on hand-written netlists, and its failure on each bad input
ssb-fault-bound-bad:
	tests/fault_sites/run.sh

# Release 1.3's base-layer revision, against release 1.2's base-layer netlist that it starts from
.PHONY: rsfix-base-fault-bound

rsfix-base-fault-bound: rsfix-base
	mkdir -p $(FAULT_WORK)
	$(FAULT_SITES) $(RSFIX_BASE_RESULTS)/6_final.v $(SSB_BASE_RESULTS)/6_final.v --list $(FAULT_WORK)/rsfix-base_lost.txt
