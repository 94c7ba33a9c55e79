# Release 1.3: the run-start fix's patched RTL (eco/rsfix.mk), synthesized as release 1.2's was, for
# sign-off's equivalence with the revised layout's netlist
RSFIX_SYNTH_DIR = $(RSFIX_DIR)/synth
RSFIX_RTL_FILES = $(addprefix $(RSFIX_SRC)/,$(RTL_FILES))

.PHONY: rsfix-synth

rsfix-synth: $(RSFIX_SYNTH_DIR)/e5acq.v

$(RSFIX_SYNTH_DIR)/e5acq.v: $(RSFIX_SRC)/.stamp tools/synth.tcl constraints/e5acq_func.sdc $(SYNTH_DIR)/parameters
	rm -rf $(RSFIX_SYNTH_DIR)
	mkdir -p $(RSFIX_SYNTH_DIR)
	SYNTH_OUT=$(RSFIX_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) SYNTH_UNITS= \
	SYNTH_STAGES=$(RSFIX_SYNTH_DIR)/stages SYNTH_RTL="$(RSFIX_RTL_FILES)" gatesyn tools/synth.tcl > $(RSFIX_SYNTH_DIR)/synth.log 2>&1
