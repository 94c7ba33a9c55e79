# Release 1.5 in the base layers: a flow variant that starts from release 1.4's base-layer revision
# and adds the masks of the decoder's and the sequencer's reads behind an ABORT and of STATUS words
# 6 and 7 as new cells, with the updated kit

ABORT_BASE_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/abort-base
ABORT_BASE_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/abort-base
ABORT_BASE_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/abort-base
ABORT_BASE_SCRIPT ?= $(CURDIR)/eco/abort_base.tcl
ABORT_BASE_MAKE = $(FLOW_MAKE) FLOW_VARIANT=abort-base \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)" \
  SCAN_CHAIN_ORDER=$(MEND_BASE_REPORTS)/mend_base_scan_chains.txt \
  READ_BOUNDARIES="$(addprefix $(CURDIR)/,$(ABORT_BOUNDARIES))"

.PHONY: abort-base

abort-base: mend-base $(ABORT_BASE_RESULTS)/.done

$(ABORT_BASE_RESULTS)/.done: $(MEND_BASE_RESULTS)/.done $(KIT_DIR)/.stamp $(ABORT_BASE_SCRIPT) $(ABORT_BOUNDARIES)
	rm -rf $(ABORT_BASE_RESULTS) $(ABORT_BASE_LOGS) $(ABORT_BASE_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/abort-base
	mkdir -p $(ABORT_BASE_RESULTS) $(ABORT_BASE_LOGS) $(ABORT_BASE_REPORTS)
	cp $(MEND_BASE_RESULTS)/6_final.odb $(ABORT_BASE_RESULTS)/5_mend_base.odb
	cp $(MEND_BASE_RESULTS)/6_final.sdc $(ABORT_BASE_RESULTS)/5_mend_base.sdc
	$(ABORT_BASE_MAKE) run RUN_SCRIPT=$(ABORT_BASE_SCRIPT) RUN_LOG_NAME_STEM=5_abort_base > /dev/null 2>&1 || \
	  { tail -n 20 $(ABORT_BASE_LOGS)/5_abort_base.log; exit 1; }
	$(ABORT_BASE_MAKE) do-6_report do-gds
	cp $(ABORT_BASE_RESULTS)/6_1_fill.sdc $(ABORT_BASE_RESULTS)/6_final.sdc
	cat $(ABORT_BASE_REPORTS)/abort_base_summary.txt
	touch $@

# The revised netlist against the patched RTL
.PHONY: abort-base-equiv

abort-base-equiv: abort-base abort-src
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-abort-base \
	  ROUTE_NETLIST=$(ABORT_BASE_RESULTS)/6_final.v ROUTE_RTL="$(addprefix $(ABORT_SRC)/,$(RTL_FILES))"
