include = ["signoff/e5acq.limits.toml", "signoff/e5acq.common.toml"]
name = "e5acq-pipe"

# Release 1.6 as a metal-only change of release 1.5's base-layer revision: the patched RTL and
# bench of eco/pipe.mk
design = "eco/pipe/design.json"

[files]
synth = "build/pipe/synth/e5acq.v"
def = "build/flow/results/sky130hd/e5acq/pipe/6_final.def"
gds = "build/flow/results/sky130hd/e5acq/pipe/6_final.gds"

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

# Spare cells of release 1.5's base-layer database, the last one released
[frozen]
start = "build/flow/results/sky130hd/e5acq/abort-base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["via4", "met5"]
reason = "release 1.6 connects spare cells already in place with new wires on met1 to met4 and their vias, so every cell, the fill, the pins, their order and the outline stay as release 1.5's base-layer database has them, and via4 and met5 with the supply straps on it are untouched. li1 is left out, because the contacts that land the new wires on the spare cells' pins count on it"
