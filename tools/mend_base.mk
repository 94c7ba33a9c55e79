# Release 1.4 in the base layers: a flow variant that starts from release 1.3's base-layer revision
# and adds the TRACE end and the sample FIFO's write hold as new cells, with the updated kit

MEND_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/mend-base
MEND_BASE_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/mend-base
MEND_BASE_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/mend-base
MEND_BASE_SCRIPT ?= $(CURDIR)/eco/mend_base.tcl
MEND_BASE_MAKE = $(FLOW_MAKE) FLOW_VARIANT=mend-base \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)" \
  SCAN_CHAIN_ORDER=$(RSFIX_BASE_REPORTS)/rsfix_base_scan_chains.txt

.PHONY: mend-base

mend-base: rsfix-base $(MEND_BASE_RESULTS)/.done

$(MEND_BASE_RESULTS)/.done: $(RSFIX_BASE_RESULTS)/.done $(KIT_DIR)/.stamp $(MEND_BASE_SCRIPT)
	rm -rf $(MEND_BASE_RESULTS) $(MEND_BASE_LOGS) $(MEND_BASE_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/mend-base
	mkdir -p $(MEND_BASE_RESULTS) $(MEND_BASE_LOGS) $(MEND_BASE_REPORTS)
	cp $(RSFIX_BASE_RESULTS)/6_final.odb $(MEND_BASE_RESULTS)/5_rsfix_base.odb
	cp $(RSFIX_BASE_RESULTS)/6_final.sdc $(MEND_BASE_RESULTS)/5_rsfix_base.sdc
	$(MEND_BASE_MAKE) run RUN_SCRIPT=$(MEND_BASE_SCRIPT) RUN_LOG_NAME_STEM=5_mend_base > /dev/null 2>&1 || \
	  { tail -n 20 $(MEND_BASE_LOGS)/5_mend_base.log; exit 1; }
	$(MEND_BASE_MAKE) do-6_report do-gds
	cp $(MEND_BASE_RESULTS)/6_1_fill.sdc $(MEND_BASE_RESULTS)/6_final.sdc
	cat $(MEND_BASE_REPORTS)/mend_base_summary.txt
	touch $@

# The revised netlist against the patched RTL
.PHONY: mend-base-equiv

mend-base-equiv: mend-base mend-src
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-mend-base \
	  ROUTE_NETLIST=$(MEND_BASE_RESULTS)/6_final.v ROUTE_RTL="$(addprefix $(MEND_SRC)/,$(RTL_FILES))"
