# Release 1.2: single-sideband reporting, as a patch to a copy of the frozen sources. The frozen
# RTL, model and testbench stay as they are, so that releases 1.0 and 1.1 still rebuild.

SSB_DIR = build/ssb
SSB_SRC = $(SSB_DIR)/src
SSB_PATCHES = $(sort $(wildcard eco/ssb/*.patch))
SSB_ORIGINALS = $(wildcard rtl/*.v tb/*.sv tb/*.f tb/*.sh tb/models/*.v tb/cells/*.v model/*.py)

.PHONY: ssb-src

ssb-src: $(SSB_SRC)/.stamp

$(SSB_SRC)/.stamp: $(SSB_PATCHES) $(SSB_ORIGINALS)
	rm -rf $(SSB_SRC)
	mkdir -p $(SSB_SRC)
	cp -r rtl tb model $(SSB_SRC)/
	for patch in $(SSB_PATCHES); do patch --quiet --forward -p1 -d $(SSB_SRC) < $$patch || exit 1; done
	touch $@
