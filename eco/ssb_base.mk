# Own checks of release 1.2 as a base-layer revision: the floorplan, banned cells, the instance
# change against the spare-cell database (cells added only) and against the frozen database, the
# spares left whole, scan shift through the restitched chains, and the four-state reset check on
# the patched RTL and on the revised netlist. All run when one fails.
SSB_BASE_DEF = $(SSB_BASE_RESULTS)/6_final.def
SSB_BASE_ODB = $(SSB_BASE_RESULTS)/6_final.odb
SSB_BASE_CHAINS = $(SSB_BASE_REPORTS)/ssb_base_scan_chains.txt
SSB_BASE_CHECKS = build/checks-ssb-base

.PHONY: ssb-base-check

ssb-base-check: ssb-base ssb-src
	status=0; \
	python3 scripts/check_floorplan.py $(SSB_BASE_DEF) || status=1; \
	python3 scripts/banned_cells.py $(SSB_BASE_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(SPARE_DEF) $(SSB_BASE_DEF) --spare-prefix spare_ --added-only ssb_ || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(SSB_BASE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	python3 scripts/check_spare_use.py $(SPARE_DEF) $(SSB_BASE_DEF) --lef $(CELL_LEF) --none-used || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(SSB_BASE_ODB) SCAN_CHAINS=$(SSB_BASE_CHAINS) \
	  CHECKS_WORK=$(SSB_BASE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory reset-check RESET_RTL=$(SSB_SRC)/rtl RESET_WORK=$(SSB_BASE_CHECKS)/reset_x || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist SCAN_DB=$(SSB_BASE_ODB) SCAN_CHAINS=$(SSB_BASE_CHAINS) \
	  CHECKS_WORK=$(SSB_BASE_CHECKS) || status=1; \
	exit $$status
