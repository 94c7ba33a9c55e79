# Release 1.3 in the base layers: a flow variant that starts from release 1.2's base-layer database
# and adds the run-start fix as new cells, with the updated kit as that database took it

RSFIX_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/rsfix-base
RSFIX_BASE_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/rsfix-base
RSFIX_BASE_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/rsfix-base
RSFIX_BASE_SCRIPT ?= $(CURDIR)/eco/rsfix_base.tcl
RSFIX_BASE_MAKE = $(FLOW_MAKE) FLOW_VARIANT=rsfix-base \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)" \
  SCAN_CHAIN_ORDER=$(SSB_BASE_REPORTS)/ssb_base_scan_chains.txt

.PHONY: rsfix-base

rsfix-base: ssb-base $(RSFIX_BASE_RESULTS)/.done

$(RSFIX_BASE_RESULTS)/.done: $(SSB_BASE_RESULTS)/.done $(KIT_DIR)/.stamp $(RSFIX_BASE_SCRIPT)
	rm -rf $(RSFIX_BASE_RESULTS) $(RSFIX_BASE_LOGS) $(RSFIX_BASE_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/rsfix-base
	mkdir -p $(RSFIX_BASE_RESULTS) $(RSFIX_BASE_LOGS) $(RSFIX_BASE_REPORTS)
	cp $(SSB_BASE_RESULTS)/6_final.odb $(RSFIX_BASE_RESULTS)/5_ssb_base.odb
	cp $(SSB_BASE_RESULTS)/6_final.sdc $(RSFIX_BASE_RESULTS)/5_ssb_base.sdc
	$(RSFIX_BASE_MAKE) run RUN_SCRIPT=$(RSFIX_BASE_SCRIPT) RUN_LOG_NAME_STEM=5_rsfix_base > /dev/null 2>&1 || \
	  { tail -n 20 $(RSFIX_BASE_LOGS)/5_rsfix_base.log; exit 1; }
	$(RSFIX_BASE_MAKE) do-6_report do-gds
	cp $(RSFIX_BASE_RESULTS)/6_1_fill.sdc $(RSFIX_BASE_RESULTS)/6_final.sdc
	cat $(RSFIX_BASE_REPORTS)/rsfix_base_summary.txt
	touch $@

# The revised netlist against the patched RTL
.PHONY: rsfix-base-equiv

rsfix-base-equiv: rsfix-base rsfix-src
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-rsfix-base \
	  ROUTE_NETLIST=$(RSFIX_BASE_RESULTS)/6_final.v ROUTE_RTL="$(addprefix $(RSFIX_SRC)/,$(RTL_FILES))"
