# Release 1.4: the patched RTL (eco/mend.mk), synthesized as release 1.3's was, for sign-off's
# equivalence with the revised layout's netlist
MEND_SYNTH_DIR = $(MEND_DIR)/synth
MEND_RTL_FILES = $(addprefix $(MEND_SRC)/,$(RTL_FILES))

.PHONY: mend-synth

mend-synth: $(MEND_SYNTH_DIR)/e5acq.v

$(MEND_SYNTH_DIR)/e5acq.v: $(MEND_SRC)/.stamp tools/synth.tcl constraints/e5acq_func.sdc $(SYNTH_DIR)/parameters
	rm -rf $(MEND_SYNTH_DIR)
	mkdir -p $(MEND_SYNTH_DIR)
	SYNTH_OUT=$(MEND_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) N_LANES=$(N_LANES) SYNTH_UNITS= \
	SYNTH_STAGES=$(MEND_SYNTH_DIR)/stages SYNTH_RTL="$(MEND_RTL_FILES)" gatesyn tools/synth.tcl > $(MEND_SYNTH_DIR)/synth.log 2>&1
