# Release 1.2 in the base layers: a flow variant that starts from the spare-cell database of
# release 1.1 and adds the sideband rule as new cells, with the updated kit as the spare stage took it

SSB_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/ssb-base
SSB_BASE_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/ssb-base
SSB_BASE_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/ssb-base
SSB_BASE_SCRIPT ?= $(CURDIR)/eco/ssb_base.tcl
SSB_BASE_MAKE = $(FLOW_MAKE) FLOW_VARIANT=ssb-base \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)" \
  SCAN_CHAIN_ORDER=$(FLOW_WORK)/reports/sky130hd/e5acq/base/3_scan_chains.txt

.PHONY: ssb-base ssb-base-equiv

ssb-base: spare $(SSB_BASE_RESULTS)/.done

$(SSB_BASE_RESULTS)/.done: $(SPARE_RESULTS)/.done $(KIT_DIR)/.stamp $(SSB_BASE_SCRIPT)
	rm -rf $(SSB_BASE_RESULTS) $(SSB_BASE_LOGS) $(SSB_BASE_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/ssb-base
	mkdir -p $(SSB_BASE_RESULTS) $(SSB_BASE_LOGS) $(SSB_BASE_REPORTS)
	cp $(SPARE_RESULTS)/6_final.odb $(SSB_BASE_RESULTS)/5_spare.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(SSB_BASE_RESULTS)/5_spare.sdc
	$(SSB_BASE_MAKE) run RUN_SCRIPT=$(SSB_BASE_SCRIPT) RUN_LOG_NAME_STEM=5_ssb_base > /dev/null 2>&1 || \
	  { tail -n 20 $(SSB_BASE_LOGS)/5_ssb_base.log; exit 1; }
	$(SSB_BASE_MAKE) do-6_report do-gds
	cp $(SSB_BASE_RESULTS)/6_1_fill.sdc $(SSB_BASE_RESULTS)/6_final.sdc
	cat $(SSB_BASE_REPORTS)/ssb_base_summary.txt
	touch $@

# The revised netlist against the patched RTL
ssb-base-equiv: ssb-base ssb-src
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-ssb-base \
	  ROUTE_NETLIST=$(SSB_BASE_RESULTS)/6_final.v ROUTE_RTL="$(addprefix $(SSB_SRC)/,$(RTL_FILES))"
