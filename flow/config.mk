# e5acq on sky130hd

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = e5acq
export DESIGN_NICKNAME = e5acq
export PLATFORM = sky130hd

# Inputs
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/e5acq.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/e5acq_flow.sdc

# SRAM views
# Run-time copies made from the kit: the LEF gains antenna gate area on every input, and the
# Liberty loses the 0.04 ns transition limit on address and mask pins that no cell can meet.
export SRAM_VIEW_DIR ?= $(PROJECT_DIR)/build/flow/views
SRAM_MASTERS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_VIEW_DIR)/$(m)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)

# Corners
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)
# The typical corner serves only the hand-off views
export TYP_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(ADDITIONAL_LIBS)

# Floorplan
# The outline follows from 55% utilization of the area left by the SRAMs and the keep-out.
export DIE_AREA = 0 0 2859 2200
export CORE_AREA = 5.52 16.32 2843.72 2184.16
export KEEPOUT_SIZE = 300
export PORT1_CHANNEL = 15
export MACRO_GAP = 50
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
# The macro placer otherwise rings every fixed SRAM with a 40 um soft blockage, which
# crowds the strips. The channels and gap blockages of the macro script take its place.
export MACRO_PLACE_HALO = 0 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Pins
export IO_PLACER_H = met3
export IO_PLACER_V = met2
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/sram_neighbours.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_reports.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# The tree step no longer has SDC_FILE, so the hooks take the path under their own name.
export FLOW_SDC_FILE = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)/tie_padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/sram_diodes.tcl

# Repair on the routed wires, extracted with the kit's rules as sign-off takes them
PDK_ROOT ?= /opt/pdk
export RCX_RULES_SLOW ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_FAST ?= $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl
