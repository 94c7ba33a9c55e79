# Kit update: the installed kit's layer RC and extraction rules with met1 to met3 capacitance raised

.PHONY: kit kit-check-bad instance-change-test banned-test

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

KIT_DIR = build/kit
KIT_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
KIT_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
KIT_INPUTS = $(KIT_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(KIT_PLATFORM)/setRC.tcl $(KIT_PLATFORM)/rcx_patterns.rules \
  $(KIT_RULES).min.calibre $(KIT_RULES).nom.calibre $(KIT_RULES).max.calibre

$(KIT_DIR)/.stamp: scripts/kit_update.py $(KIT_INPUTS)
	rm -rf $(KIT_DIR)
	python3 scripts/kit_update.py --platform $(KIT_PLATFORM) --pdk $(PDK_ROOT) --output $(KIT_DIR)
	touch $@

kit: $(KIT_DIR)/.stamp

# Tests of the kit copy, the instance-change count and the banned-cell count
kit-check-bad:
	tests/kit_update/run_bad.sh $(FLOW_HOME) $(PDK_ROOT)

instance-change-test:
	tests/instance_change/run.sh

banned-test:
	tests/banned_cells/run.sh
