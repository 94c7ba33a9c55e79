# Placement and routing: OpenROAD-flow-scripts driven by laypnr

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/base
FLOW_NETLIST ?= build/synth/e5acq.v
FLOW_SDC ?= $(CURDIR)/constraints/e5acq_flow.sdc

# Synthesis runs outside the flow: its netlist and SDC are copied in, and make is told with -o
# that both are up to date, or every call would redo every stage.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(FLOW_SDC) \
  SRAM_VIEW_DIR=$(FLOW_WORK)/views \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place place-def place-picture route gds route-check route-equiv kit-margin clock-report eco eco-check eco-equiv handoff

$(FLOW_WORK)/views/.stamp: flow/sram_views.sh
	flow/sram_views.sh $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(FLOW_WORK)/views
	touch $@

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

# The flow's own rules see neither its hooks, the SDC nor the netlist, so a change to any of them
# starts it afresh.
$(FLOW_WORK)/.scripts: flow/config.mk $(FLOW_SDC) $(FLOW_NETLIST) $(filter-out flow/picture.tcl flow/route_check.tcl flow/handoff.tcl flow/kit_margin.tcl flow/clock_report.tcl,$(wildcard flow/*.tcl))
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(FLOW_WORK)
	touch $@

flow-inputs: $(FLOW_WORK)/.scripts $(FLOW_WORK)/views/.stamp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

place: flow-inputs
	$(FLOW_MAKE) place

route: flow-inputs
	$(FLOW_MAKE) route

gds: flow-inputs
	$(FLOW_MAKE) finish

# Placed DEF for the early sign-off run and the floorplan check
place-def: place
	ODB_FILE=$(FLOW_RESULTS)/3_place.odb DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	  $(PNR_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl

place-picture: place-def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(FLOW_RESULTS)/3_place.def \
	  IMAGE_FILE=$(FLOW_WORK)/e5acq_place.png SRAM_VIEW_DIR=$(FLOW_WORK)/views FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -exit flow/picture.tcl

# Checks of the final database: legality, supplies, unrouted nets, constraints and slack
route-check: gds
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl > $(FLOW_WORK)/route_check.log 2>&1
	python3 scripts/check_routed.py

# Equivalence of the final netlist with the RTL, in functional mode. The checker refuses paths
# through links and inputs in its working folder, so it runs in the real folder with the inputs
# one level down.
ROUTE_EQUIV ?= $(FLOW_WORK)/equiv
ROUTE_NETLIST ?= $(FLOW_RESULTS)/6_final.v
ROUTE_LIBS = $(SYNTH_LIBS)

route-equiv: gds
	rm -rf $(ROUTE_EQUIV)
	mkdir -p $(ROUTE_EQUIV)/job
	gatesyn ref --top e5acq --remove-port scan_out $(foreach lib,$(ROUTE_LIBS),--lib $(lib)) \
	    --findings $(ROUTE_EQUIV)/job/ref.findings -o $(ROUTE_EQUIV)/job/ref.v $(RTL_FILES) > $(ROUTE_EQUIV)/ref.log 2>&1
	python3 scripts/strip_scan_out.py $(ROUTE_NETLIST) > $(ROUTE_EQUIV)/job/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['job/ref.v', 'job/ref.v.boxes']" \
	    "  - ['job/net.v', 'job/ref.v.boxes']" \
	    "verilog_design1_top: 'e5acq'" \
	    "verilog_design2_top: 'e5acq'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(ROUTE_LIBS))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'adc_clk']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "report_json: job/report.json" \
	    "threads: $(PNR_THREADS)" \
	    "budget_wall_s: 3000" > $(ROUTE_EQUIV)/job/job.yaml
	cd "$$(realpath $(ROUTE_EQUIV))" && eqcheck --config job/job.yaml > eqcheck.log 2>&1

# Slack of the routed design with the updated kit's extraction rules beside the installed ones
KIT_MARGIN = $(FLOW_WORK)/kit_margin

kit-margin: gds kit
	rm -rf $(KIT_MARGIN)
	mkdir -p $(KIT_MARGIN)
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/kit_margin.tcl MARGIN_ODB=6_final.odb \
	  MARGIN_SDC=$(CURDIR)/constraints/e5acq_func.sdc MARGIN_WORK=$(KIT_MARGIN) \
	  MARGIN_REPORT=$(KIT_MARGIN)/kit_margin.txt \
	  MARGIN_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane MARGIN_KIT_RULES=$(CURDIR)/$(KIT_DIR) \
	  > $(KIT_MARGIN)/kit_margin.log 2>&1
	cat $(KIT_MARGIN)/kit_margin.txt

# Clock arrival by group of sinks, and the skew on the worst core_clk paths
clock-report: gds
	mkdir -p $(FLOW_WORK)/clock_report
	$(FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl CLOCK_SDC=$(CURDIR)/constraints/e5acq_func.sdc \
	  CLOCK_WORK=$(FLOW_WORK)/clock_report CLOCK_REPORT=$(FLOW_WORK)/clock_report/clock_report.txt \
	  > $(FLOW_WORK)/clock_report/clock_report.log 2>&1
	cat $(FLOW_WORK)/clock_report/clock_report.txt

# Kit-update ECO: a flow variant that starts from the frozen routed database, with the updated
# kit's technology LEF, layer RC and extraction rules and the banned cells barred
ECO_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/eco
ECO_LOGS = $(FLOW_WORK)/logs/sky130hd/e5acq/eco
ECO_BANNED = sky130_fd_sc_hd__a2111o_* sky130_fd_sc_hd__a2111oi_* sky130_fd_sc_hd__o2111a_* \
  sky130_fd_sc_hd__o2111ai_* sky130_fd_sc_hd__mux4_* sky130_fd_sc_hd__clkbuf_16
ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco \
  TECH_LEF=$(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef \
  LAYER_PARASITICS_FILE=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
  RCX_RULES=$(CURDIR)/$(KIT_DIR)/rcx_patterns.rules \
  RCX_RULES_SLOW=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.max.calibre \
  RCX_RULES_FAST=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.min.calibre \
  ECO_BANNED_CELLS="$(ECO_BANNED)"

eco: gds $(ECO_RESULTS)/.done

$(ECO_RESULTS)/.done: $(FLOW_RESULTS)/6_final.odb $(KIT_DIR)/.stamp eco/kit_eco.tcl
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(FLOW_WORK)/reports/sky130hd/e5acq/eco $(FLOW_WORK)/objects/sky130hd/e5acq/eco
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_frozen.odb
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_frozen.sdc
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=5_eco > /dev/null 2>&1 || \
	  { tail -n 20 $(ECO_LOGS)/5_eco.log; exit 1; }
	$(ECO_MAKE) do-6_report do-gds
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	touch $@

# Checks of the ECO database: the routed checks, and equivalence of its netlist with the RTL
eco-check: eco
	$(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl > $(FLOW_WORK)/eco_route_check.log 2>&1
	python3 scripts/check_routed.py --variant eco

eco-equiv: eco
	$(MAKE) --no-print-directory route-equiv ROUTE_EQUIV=$(FLOW_WORK)/equiv-eco ROUTE_NETLIST=$(ECO_RESULTS)/6_final.v

# Hand-off views of the ECO database: GDS, netlists with and without supplies, SDC by mode, the
# abstract LEF, and a timing model and SPEF for each corner
HANDOFF = $(CURDIR)/build/handoff

handoff: eco
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' constraints/e5acq_func.sdc > $(HANDOFF)/e5acq_model.sdc
	for corner in slow:max typ:nom fast:min; do \
	  $(ECO_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl CORNERS=$${corner%%:*} \
	    HANDOFF_RULES=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.$${corner##*:}.calibre \
	    HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(HANDOFF)/e5acq_model.sdc > $(HANDOFF)/$${corner%%:*}.log 2>&1 || exit 1; \
	done
	rm $(HANDOFF)/e5acq_model.sdc
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/e5acq.gds
	cp constraints/e5acq_func.sdc $(HANDOFF)/e5acq_func.sdc
	cp constraints/e5acq_shift.sdc $(HANDOFF)/e5acq_shift.sdc
	ls -l $(HANDOFF)
