# Synthesis with gatesyn, included by the top-level Makefile

# N_LANES is left to the RTL unless given on the command line
N_LANES ?=
SYNTH_THREADS ?= 8
SYNTH_DIR = build/synth
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Units that keep their own border in the per-unit run
SYNTH_UNIT_MODULES = smp_capture smp_fifo mixer code_nco code_gen corr_bank detector history \
                     pm_engine xcheck res_tx cmd_dec seq_ctrl

SYNTH_INPUTS = tools/synth.tcl constraints/e5acq_func.sdc design.json $(RTL_FILES)

.PHONY: synth synth-units synth-lanes synth-parameters

# A change of N_LANES on the command line rebuilds the netlist
$(SYNTH_DIR)/parameters: synth-parameters
	@mkdir -p $(@D)
	@echo 'N_LANES=$(N_LANES)' | cmp -s - $@ || echo 'N_LANES=$(N_LANES)' > $@

synth: $(SYNTH_DIR)/e5acq.v $(SYNTH_DIR)/cells.txt

$(SYNTH_DIR)/e5acq.v: $(SYNTH_INPUTS) $(SYNTH_DIR)/parameters
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) SYNTH_UNITS= \
	SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_RTL="$(RTL_FILES)" gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

$(SYNTH_DIR)/units/e5acq.v: $(SYNTH_INPUTS) $(SYNTH_DIR)/parameters
	mkdir -p $(SYNTH_DIR)/units
	SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) \
	SYNTH_UNITS="$(SYNTH_UNIT_MODULES)" SYNTH_STAGES= SYNTH_RTL="$(RTL_FILES)" \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/units/synth.log 2>&1

$(SYNTH_DIR)/cells.txt: $(SYNTH_DIR)/e5acq.v $(SYNTH_DIR)/units/e5acq.v scripts/cell_report.py
	python3 scripts/cell_report.py --top e5acq --flat $(SYNTH_DIR)/e5acq.v \
	    --units $(SYNTH_DIR)/units/e5acq.v --timing $(SYNTH_DIR)/estimate.txt > $@

synth-units: $(SYNTH_DIR)/units/e5acq.v

# Trial synthesis over the accepted lane range, for sizing N_LANES
SYNTH_TRIAL_LANES = 10 15 16 22

synth-lanes: $(foreach n,$(SYNTH_TRIAL_LANES),$(SYNTH_DIR)/lanes-$(n)/e5acq.v)
	python3 scripts/cell_report.py --fit 85000 \
	    $(foreach n,$(SYNTH_TRIAL_LANES),--trial $(n)=$(SYNTH_DIR)/lanes-$(n)/e5acq.v) > $(SYNTH_DIR)/lanes.txt
	cat $(SYNTH_DIR)/lanes.txt

$(SYNTH_DIR)/lanes-%/e5acq.v: $(SYNTH_INPUTS)
	mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$* SYNTH_UNITS= SYNTH_STAGES= \
	SYNTH_RTL="$(RTL_FILES)" gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1

# Equivalence of the synthesized netlist with the RTL
# The checker refuses paths through links and inputs in its working folder, so it runs in the real
# build folder with its inputs one level down.
SYNTH_REAL = $(realpath $(SYNTH_DIR))
SYNTH_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

.PHONY: synth-equiv

synth-equiv: $(SYNTH_DIR)/e5acq.v
	rm -rf $(SYNTH_DIR)/equiv
	mkdir -p $(SYNTH_DIR)/equiv
	gatesyn ref --top e5acq $(if $(N_LANES),-G N_LANES=$(N_LANES)) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	    --findings $(SYNTH_DIR)/equiv/ref.findings -o $(SYNTH_DIR)/equiv/ref.v $(RTL_FILES) > $(SYNTH_DIR)/equiv/ref.log 2>&1
	cp $(SYNTH_DIR)/e5acq.v $(SYNTH_DIR)/equiv/net.v
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['equiv/ref.v', 'equiv/ref.v.boxes']" \
	    "  - ['equiv/net.v', 'equiv/ref.v.boxes']" \
	    "verilog_design1_top: 'e5acq'" \
	    "verilog_design2_top: 'e5acq'" \
	    "liberty_files: [$(subst $() ,$(comma) ,$(SYNTH_LIBS))]" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "clock: ['core_clk', 'adc_clk']" \
	    "control_rule: off" \
	    "hints: ['stages']" \
	    "report_json: equiv/report.json" \
	    "threads: $(SYNTH_THREADS)" \
	    "budget_wall_s: 3000" > $(SYNTH_DIR)/equiv/job.yaml
	cd $(SYNTH_REAL) && eqcheck --config equiv/job.yaml > equiv/eqcheck.log 2>&1

comma = ,

# Release 1.2: the patched RTL of eco/ssb.mk, synthesized the same way. The layout change is made
# by hand in metal, so this netlist is not laid out; sign-off's equivalence compares the changed
# layout's netlist with it.
SSB_SYNTH_DIR = $(SSB_DIR)/synth
SSB_RTL_FILES = $(addprefix $(SSB_SRC)/,$(RTL_FILES))

.PHONY: ssb-synth

ssb-synth: $(SSB_SYNTH_DIR)/e5acq.v

$(SSB_SYNTH_DIR)/e5acq.v: $(SSB_SRC)/.stamp tools/synth.tcl constraints/e5acq_func.sdc $(SYNTH_DIR)/parameters
	rm -rf $(SSB_SYNTH_DIR)
	mkdir -p $(SSB_SYNTH_DIR)
	SYNTH_OUT=$(SSB_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) SYNTH_UNITS= \
	SYNTH_STAGES=$(SSB_SYNTH_DIR)/stages SYNTH_RTL="$(SSB_RTL_FILES)" gatesyn tools/synth.tcl > $(SSB_SYNTH_DIR)/synth.log 2>&1
