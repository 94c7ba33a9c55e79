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

.PHONY: flow-inputs floorplan place place-def place-picture route gds route-check route-equiv kit-margin clock-report eco eco-check eco-equiv handoff handoff-corner handoff-check handoff-check-bad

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
$(FLOW_WORK)/.scripts: flow/config.mk $(FLOW_SDC) $(FLOW_NETLIST) $(filter-out flow/picture.tcl flow/route_check.tcl flow/handoff%.tcl flow/spare%.tcl flow/kit_margin.tcl flow/clock_report.tcl,$(wildcard flow/*.tcl))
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

# ROUTE_RTL names another RTL for the reference. It must never be passed as RTL_FILES, which the
# synthesis rule reads too, so that the frozen netlist would be remade from it.
ROUTE_RTL ?= $(RTL_FILES)

route-equiv: gds
	rm -rf $(ROUTE_EQUIV)
	mkdir -p $(ROUTE_EQUIV)/job
	gatesyn ref --top e5acq --remove-port scan_out $(foreach lib,$(ROUTE_LIBS),--lib $(lib)) \
	    --findings $(ROUTE_EQUIV)/job/ref.findings -o $(ROUTE_EQUIV)/job/ref.v $(ROUTE_RTL) > $(ROUTE_EQUIV)/ref.log 2>&1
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
	    $(if $(ROUTE_EQUIV_RESET),"reset: {$(ROUTE_EQUIV_RESET)}" "reset_cycles: 4") \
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

# Hand-off views: GDS, netlists with and without supplies, the abstract LEF, and a timing model,
# SPEF and SDC by mode for each corner, from the flow variant HANDOFF_VARIANT that the Makefile
# chooses, checked against the sign-off report of HANDOFF_SIGNOFF.
HANDOFF_RESULTS ?= $(FLOW_WORK)/results/sky130hd/e5acq/$(HANDOFF_VARIANT)
HANDOFF_BUILD ?= $(HANDOFF_VARIANT)
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_WORK ?= $(CURDIR)/build/handoff-work
HANDOFF_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIBS = $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,\
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(m)_TT_1p8V_25C.lib)
HANDOFF_PNR = $(PNR_EXE) -exit -no_init -no_splash -threads $(PNR_THREADS)

handoff: $(HANDOFF_BUILD)
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j 3 $(HANDOFF)/e5acq_slow.spef $(HANDOFF)/e5acq_typ.spef $(HANDOFF)/e5acq_fast.spef
	grep -v '^set_driving_cell' constraints/e5acq_func.sdc > $(HANDOFF_WORK)/e5acq_model.sdc
	$(MAKE) --no-print-directory handoff-corner CORNER=slow CORNER_LIB=ss_100C_1v60
	$(MAKE) --no-print-directory handoff-corner CORNER=typ CORNER_LIB=tt_025C_1v80
	$(MAKE) --no-print-directory handoff-corner CORNER=fast CORNER_LIB=ff_n40C_1v95
	cp $(HANDOFF_RESULTS)/6_final.gds $(HANDOFF)/e5acq.gds
	ls -l $(HANDOFF)

# SPEF of each corner, extracted from the routed DEF by OpenROAD's extractor as sign-off does it.
# The router's own extractor gave about 8% more wire capacitance than sign-off's from the same
# rules, and 0.04 to 0.11 ns less setup slack.
HANDOFF_RC_slow = max
HANDOFF_RC_typ = nom
HANDOFF_RC_fast = min
HANDOFF_LEFS = $(CURDIR)/$(KIT_DIR)/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach m,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(FLOW_WORK)/views/$(m).lef)

$(HANDOFF)/e5acq_%.spef:
	HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def \
	  HANDOFF_LAYER_RC=$(CURDIR)/$(KIT_DIR)/setRC.tcl \
	  HANDOFF_RULES=$(CURDIR)/$(KIT_DIR)/rules.openrcx.sky130A.$(HANDOFF_RC_$*).calibre HANDOFF_SPEF=$@ \
	  openroad -exit -no_init -no_splash -threads 1 flow/handoff_spef.tcl > $(HANDOFF_WORK)/spef_$*.log 2>&1 || \
	  { tail -n 5 $(HANDOFF_WORK)/spef_$*.log; exit 1; }

# One corner: the timing model in one session, then the SDC of each mode in a session of its own
HANDOFF_ENV = HANDOFF_LIBS="$(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(CORNER_LIB).lib $(HANDOFF_SRAM_LIBS)" \
  HANDOFF_ODB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK)

handoff-corner:
	$(HANDOFF_ENV) HANDOFF_CORNER=$(CORNER) HANDOFF_MODEL_SDC=$(HANDOFF_WORK)/e5acq_model.sdc \
	  $(HANDOFF_PNR) flow/handoff.tcl > $(HANDOFF_WORK)/views_$(CORNER).log 2>&1 || \
	  { tail -n 5 $(HANDOFF_WORK)/views_$(CORNER).log; exit 1; }
	for mode in func shift; do \
	  $(HANDOFF_ENV) HANDOFF_SPEF=$(HANDOFF)/e5acq_$(CORNER).spef HANDOFF_CORNER_NAME=$(CORNER_LIB) \
	    HANDOFF_SOURCE_SDC=constraints/e5acq_$$mode.sdc HANDOFF_OUT=$(HANDOFF)/e5acq_$${mode}_$(CORNER).sdc \
	    HANDOFF_RECORD=$(HANDOFF_WORK)/ports_$${mode}_$(CORNER).tsv \
	    $(HANDOFF_PNR) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$${mode}_$(CORNER).log 2>&1 || \
	    { tail -n 5 $(HANDOFF_WORK)/sdc_$${mode}_$(CORNER).log; exit 1; }; \
	done

# Checks of the views, after make handoff: timing against sign-off's report of the same
# database, the model against the netlist, the LEF against the routed DEF
HANDOFF_REPORT ?= build/signoff/$(HANDOFF_SIGNOFF)/report.json
HANDOFF_CHECK_ARGS = --report $(HANDOFF_REPORT) --def $(HANDOFF_RESULTS)/6_final.def \
  --source-gds $(HANDOFF_RESULTS)/6_final.gds --source-netlist $(HANDOFF_RESULTS)/6_final.v \
  --cell-libs $(HANDOFF_CELL_LIBS) $(foreach lib,$(HANDOFF_SRAM_LIBS),--sram-lib $(lib)) \
  --timer "$(PNR_EXE) -exit -no_init -no_splash -threads 2" --jobs 3

handoff-check:
	python3 scripts/check_handoff.py --views $(HANDOFF) --records $(HANDOFF_WORK) \
	  --work $(CURDIR)/build/handoff-check $(HANDOFF_CHECK_ARGS)

handoff-check-bad:
	tests/handoff_check/run.sh $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_CHECK_ARGS)
