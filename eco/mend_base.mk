# Own checks of release 1.4 as a base-layer revision: the floorplan, banned cells, the instance
# change against release 1.3's revision (cells added only) and against the frozen database, the
# spares left whole, scan shift through the chains with the two new flops, and the four-state reset
# check on the patched RTL and on the revised netlist. All run when one fails.
MEND_BASE_DEF = $(MEND_BASE_RESULTS)/6_final.def
MEND_BASE_ODB = $(MEND_BASE_RESULTS)/6_final.odb
MEND_BASE_CHAINS = $(MEND_BASE_REPORTS)/mend_base_scan_chains.txt
MEND_BASE_CHECKS = build/checks-mend-base

.PHONY: mend-base-check mend-base-fault-bound

mend-base-check: mend-base mend-src
	status=0; \
	python3 scripts/check_floorplan.py $(MEND_BASE_DEF) || status=1; \
	python3 scripts/banned_cells.py $(MEND_BASE_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(RSFIX_BASE_DEF) $(MEND_BASE_DEF) --spare-prefix spare_ --added-only mend_ || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(MEND_BASE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	python3 scripts/check_spare_use.py $(SPARE_DEF) $(MEND_BASE_DEF) --lef $(CELL_LEF) --none-used || status=1; \
	$(STEP_MAKE) scan-check SCAN_DB=$(MEND_BASE_ODB) SCAN_CHAINS=$(MEND_BASE_CHAINS) \
	  CHECKS_WORK=$(MEND_BASE_CHECKS) || status=1; \
	$(STEP_MAKE) reset-check RESET_RTL=$(MEND_SRC)/rtl RESET_WORK=$(MEND_BASE_CHECKS)/reset_x || status=1; \
	$(STEP_MAKE) reset-check-netlist SCAN_DB=$(MEND_BASE_ODB) SCAN_CHAINS=$(MEND_BASE_CHAINS) \
	  CHECKS_WORK=$(MEND_BASE_CHECKS) || status=1; \
	exit $$status

# Stuck-at sites that no scan flop controls or observes, against release 1.3's revision
mend-base-fault-bound: mend-base
	mkdir -p $(FAULT_WORK)
	$(FAULT_SITES) $(MEND_BASE_RESULTS)/6_final.v $(RSFIX_BASE_RESULTS)/6_final.v --list $(FAULT_WORK)/mend-base_lost.txt
