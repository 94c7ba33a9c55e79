# Release 1.2 in metal: a flow variant that starts from the spare-cell database of release 1.1
# and connects spare cells for the sideband rule, with the updated kit as the spare stage took it

SSB_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/ssb
SSB_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/ssb
SSB_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/ssb
SSB_SCRIPT ?= $(CURDIR)/eco/ssb_change.tcl
SSB_MAKE = $(FLOW_MAKE) FLOW_VARIANT=ssb \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)"

.PHONY: ssb

ssb: spare $(SSB_RESULTS)/.done

$(SSB_RESULTS)/.done: $(SPARE_RESULTS)/.done $(KIT_DIR)/.stamp $(SSB_SCRIPT)
	rm -rf $(SSB_RESULTS) $(SSB_LOGS) $(SSB_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/ssb
	mkdir -p $(SSB_RESULTS) $(SSB_LOGS)
	cp $(SPARE_RESULTS)/6_final.odb $(SSB_RESULTS)/5_spare.odb
	cp $(SPARE_RESULTS)/6_final.sdc $(SSB_RESULTS)/5_spare.sdc
	$(SSB_MAKE) run RUN_SCRIPT=$(SSB_SCRIPT) RUN_LOG_NAME_STEM=5_ssb > /dev/null 2>&1 || \
	  { tail -n 20 $(SSB_LOGS)/5_ssb.log; exit 1; }
	$(SSB_MAKE) do-6_report do-gds
	cp $(SSB_RESULTS)/6_1_fill.sdc $(SSB_RESULTS)/6_final.sdc
	cat $(SSB_REPORTS)/ssb_summary.txt
	touch $@

# The changed layout's netlist against the patched RTL. The rule register is built as clones on
# three clock leaves, which the checker relates to the RTL's only from a named reset.
.PHONY: ssb-equiv

ssb-equiv: ssb ssb-src
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-ssb ROUTE_NETLIST=$(SSB_RESULTS)/6_final.v \
	  ROUTE_RTL="$(addprefix $(SSB_SRC)/,$(RTL_FILES))" ROUTE_EQUIV_RESET="core_rst_n: 0, adc_rst_n: 0"
