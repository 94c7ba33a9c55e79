# Spare cells: a flow variant that starts from the released kit-update ECO database, with the
# updated kit's technology LEF, layer RC and extraction rules as the ECO took them

SPARE_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/spare
SPARE_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/spare
SPARE_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/spare
SPARE_SCRIPT ?= $(CURDIR)/flow/spare_cells.tcl
SPARE_MAKE = $(FLOW_MAKE) FLOW_VARIANT=spare \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)"

.PHONY: spare spare-check spare-check-bad

spare: eco $(SPARE_RESULTS)/.done

$(SPARE_RESULTS)/.done: $(ECO_RESULTS)/.done $(KIT_DIR)/.stamp $(SPARE_SCRIPT)
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/spare
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	cp $(ECO_RESULTS)/6_final.odb $(SPARE_RESULTS)/5_released.odb
	cp $(ECO_RESULTS)/6_final.sdc $(SPARE_RESULTS)/5_released.sdc
	$(SPARE_MAKE) run RUN_SCRIPT=$(SPARE_SCRIPT) RUN_LOG_NAME_STEM=5_spare > /dev/null 2>&1 || \
	  { tail -n 20 $(SPARE_LOGS)/5_spare.log; exit 1; }
	$(SPARE_MAKE) do-6_report do-gds
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	cat $(SPARE_REPORTS)/spare_summary.txt
	touch $@

# Own checks of the spare database: the spare rules and the stage's figures, the floorplan, banned
# cells, the instance change against the released ECO and the frozen database, scan shift and the
# four-state reset check. All run when one fails, and the target fails at the end.
SPARE_DEF = $(SPARE_RESULTS)/6_final.def
SPARE_ODB = $(SPARE_RESULTS)/6_final.odb

spare-check: spare
	status=0; \
	python3 scripts/check_spares.py $(ECO_RESULTS)/6_final.def $(SPARE_DEF) \
	  --summary $(SPARE_REPORTS)/spare_summary.txt || status=1; \
	python3 scripts/check_floorplan.py $(SPARE_DEF) || status=1; \
	python3 scripts/banned_cells.py $(SPARE_RESULTS)/6_final.v --check || status=1; \
	python3 scripts/instance_change.py $(ECO_RESULTS)/6_final.def $(SPARE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	python3 scripts/instance_change.py $(FLOW_RESULTS)/6_final.def $(SPARE_DEF) --spare-prefix spare_ --limit 10 || status=1; \
	$(MAKE) --no-print-directory scan-check SCAN_DB=$(SPARE_ODB) CHECKS_WORK=build/checks-spare || status=1; \
	$(MAKE) --no-print-directory reset-check-netlist SCAN_DB=$(SPARE_ODB) CHECKS_WORK=build/checks-spare || status=1; \
	exit $$status

# The spare check on a good pair of small DEFs and on one fault of each kind
spare-check-bad:
	tests/spare_check/run.sh
