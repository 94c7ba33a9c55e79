include = ["signoff/e5acq.limits.toml", "signoff/e5acq.common.toml"]
name = "e5acq-ssb-base"

# Release 1.2 as a base-layer revision: the patched RTL and bench of eco/ssb.mk
design = "eco/ssb/design.json"

[files]
synth = "build/ssb/synth/e5acq.v"
def = "build/flow/results/sky130hd/e5acq/ssb-base/6_final.def"
gds = "build/flow/results/sky130hd/e5acq/ssb-base/6_final.gds"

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

# New cells in free sites of the released spare-cell database
[frozen]
start = "build/flow/results/sky130hd/e5acq/spare/6_final.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
except = ["ssb_debug_2", "ssb_debug_3", "ssb_sideband_rule_0", "ssb_sideband_rule_1"]
reason = "the change adds cells in free sites beside the logic they serve and moves, resizes or removes no released cell, so the block keeps every placed cell, its pins, their order, its outline and its clock tree as the spare-cell database has them. The new wires stay on met1 to met4, so via4 and met5 with the supply straps on it are untouched. The four new flip-flops (the working copy of debug bits 2 and 3, and the sideband rule register) are new sinks on the clock leaves of their neighbours, which is all that the clock tree gains"
