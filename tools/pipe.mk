# Release 1.6: the patched RTL (eco/pipe.mk), synthesized as release 1.5's was, for sign-off's
# equivalence with the revised layout's netlist
PIPE_SYNTH_DIR = $(PIPE_DIR)/synth
PIPE_RTL_FILES = $(addprefix $(PIPE_SRC)/,$(RTL_FILES))

.PHONY: pipe-synth

pipe-synth: $(PIPE_SYNTH_DIR)/e5acq.v

$(PIPE_SYNTH_DIR)/e5acq.v: $(PIPE_SRC)/.stamp tools/synth.tcl constraints/e5acq_func.sdc $(SYNTH_DIR)/parameters
	rm -rf $(PIPE_SYNTH_DIR)
	mkdir -p $(PIPE_SYNTH_DIR)
	SYNTH_OUT=$(PIPE_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) SYNTH_UNITS= \
	SYNTH_STAGES=$(PIPE_SYNTH_DIR)/stages SYNTH_RTL="$(PIPE_RTL_FILES)" gatesyn tools/synth.tcl > $(PIPE_SYNTH_DIR)/synth.log 2>&1

# Release 1.6 in metal: a flow variant that starts from release 1.5's base-layer revision and
# connects spare cells to clear the detector's power pipeline at a run start, with the updated kit

PIPE_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/pipe
PIPE_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/pipe
PIPE_REPORTS = $(FLOW_WORK)/reports/sky130hd/e5acq/pipe
PIPE_SCRIPT ?= $(CURDIR)/eco/pipe_change.tcl
PIPE_MAKE = $(FLOW_MAKE) FLOW_VARIANT=pipe \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)" \
  SCAN_CHAIN_ORDER=$(ABORT_BASE_REPORTS)/abort_base_scan_chains.txt

.PHONY: pipe

pipe: abort-base $(PIPE_RESULTS)/.done

$(PIPE_RESULTS)/.done: $(ABORT_BASE_RESULTS)/.done $(KIT_DIR)/.stamp $(PIPE_SCRIPT)
	rm -rf $(PIPE_RESULTS) $(PIPE_LOGS) $(PIPE_REPORTS) $(FLOW_WORK)/objects/sky130hd/e5acq/pipe
	mkdir -p $(PIPE_RESULTS) $(PIPE_LOGS) $(PIPE_REPORTS)
	cp $(ABORT_BASE_RESULTS)/6_final.odb $(PIPE_RESULTS)/5_abort_base.odb
	cp $(ABORT_BASE_RESULTS)/6_final.sdc $(PIPE_RESULTS)/5_abort_base.sdc
	$(PIPE_MAKE) run RUN_SCRIPT=$(PIPE_SCRIPT) RUN_LOG_NAME_STEM=5_pipe > /dev/null 2>&1 || \
	  { tail -n 20 $(PIPE_LOGS)/5_pipe.log; exit 1; }
	$(PIPE_MAKE) do-6_report do-gds
	cp $(PIPE_RESULTS)/6_1_fill.sdc $(PIPE_RESULTS)/6_final.sdc
	cat $(PIPE_REPORTS)/pipe_summary.txt
	touch $@

# The changed layout's netlist against the patched RTL
.PHONY: pipe-equiv

pipe-equiv: pipe pipe-src
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-pipe \
	  ROUTE_NETLIST=$(PIPE_RESULTS)/6_final.v ROUTE_RTL="$(addprefix $(PIPE_SRC)/,$(RTL_FILES))"
