include = ["signoff/e5acq.limits.toml", "signoff/e5acq.common.toml"]
name = "e5acq-ssb"

# Release 1.2: single-sideband reporting, the patched RTL and bench of eco/ssb.mk
design = "eco/ssb/design.json"

[files]
synth = "build/ssb/synth/e5acq.v"
def = "build/flow/results/sky130hd/e5acq/ssb/6_final.def"
gds = "build/flow/results/sky130hd/e5acq/ssb/6_final.gds"

# The updated kit, as in the kit-update ECO
[platform]
lef = ["build/kit/sky130_fd_sc_hd.tlef", "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
rcx = "build/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx = "build/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx = "build/kit/rules.openrcx.sky130A.min.calibre"

# A metal-only change on the released spare-cell database
[frozen]
start = "build/flow/results/sky130hd/e5acq/spare/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "the change uses spare cells already in place and new wires on met1 to met4 and their vias, so every cell, the fill, the pins, their order and the outline stay as the released spare-cell database has them, and via4 and met5 with the supply straps on it are untouched. li1 is left out, because the contacts that land the new wires on the spare cells' pins count on it"
