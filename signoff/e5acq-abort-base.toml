include = ["signoff/e5acq.limits.toml", "signoff/e5acq.common.toml"]
name = "e5acq-abort-base"

# Release 1.5 as a base-layer revision of release 1.4's: the patched RTL and bench of eco/abort.mk
design = "eco/abort/design.json"

[files]
synth = "build/abort/synth/e5acq.v"
def = "build/flow/results/sky130hd/e5acq/abort-base/6_final.def"
gds = "build/flow/results/sky130hd/e5acq/abort-base/6_final.gds"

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

# New cells in free sites of release 1.4's base-layer database, the last one released
[frozen]
start = "build/flow/results/sky130hd/e5acq/mend-base/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "release 1.5 adds gates and their buffers in free sites beside the decoder logic and registers they serve and moves, resizes or removes no released cell, so the block keeps every placed cell, its pins, their order, its outline and its clock tree as release 1.4's base-layer database has them. It adds no flip-flop, and the new wires stay on met1 to met4, so via4 and met5 with the supply straps on it are untouched"
