# Release 1.5: the patched RTL (eco/abort.mk), synthesized as release 1.4's was, for sign-off's
# equivalence with the revised layout's netlist
ABORT_SYNTH_DIR = $(ABORT_DIR)/synth
ABORT_RTL_FILES = $(addprefix $(ABORT_SRC)/,$(RTL_FILES))

.PHONY: abort-synth

abort-synth: $(ABORT_SYNTH_DIR)/e5acq.v

$(ABORT_SYNTH_DIR)/e5acq.v: $(ABORT_SRC)/.stamp tools/synth.tcl constraints/e5acq_func.sdc $(SYNTH_DIR)/parameters
	rm -rf $(ABORT_SYNTH_DIR)
	mkdir -p $(ABORT_SYNTH_DIR)
	SYNTH_OUT=$(ABORT_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) SYNTH_UNITS= \
	SYNTH_STAGES=$(ABORT_SYNTH_DIR)/stages SYNTH_RTL="$(ABORT_RTL_FILES)" gatesyn tools/synth.tcl > $(ABORT_SYNTH_DIR)/synth.log 2>&1
