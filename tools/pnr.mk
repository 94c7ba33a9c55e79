# Placement and routing: OpenROAD-flow-scripts driven by laypnr

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
PNR_EXE ?= /usr/local/bin/laypnr
PNR_THREADS ?= 8

FLOW_WORK = $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/sky130hd/e5acq/base
FLOW_NETLIST ?= $(CURDIR)/build/synth/e5acq.v
FLOW_SDC ?= $(CURDIR)/constraints/e5acq_flow.sdc

# Synthesis runs outside the flow: its netlist and SDC are copied in, and make is told with -o
# that both are up to date, or every call would redo every stage.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(PNR_THREADS) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  SRAM_VIEW_DIR=$(FLOW_WORK)/views \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: flow-inputs floorplan place place-def place-picture route gds

$(FLOW_WORK)/views/.stamp: flow/sram_views.sh
	flow/sram_views.sh $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros $(FLOW_WORK)/views
	touch $@

$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	cp $< $@

# The flow's own rules do not see its hooks, so a change to any of them starts it afresh.
$(FLOW_WORK)/.scripts: flow/config.mk $(filter-out flow/picture.tcl,$(wildcard flow/*.tcl))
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
