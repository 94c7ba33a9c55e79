include = ["signoff/e5acq.limits.toml", "signoff/e5acq.common.toml"]
name = "e5acq-eco"
design = "design.json"

[files]
synth = "build/synth/e5acq.v"
def = "build/flow/results/sky130hd/e5acq/eco/6_final.def"
gds = "build/flow/results/sky130hd/e5acq/eco/6_final.gds"

# The updated kit: met1 to met3 capacitance raised 10% in the technology LEF and the extraction
# rules, in copies that make writes under build/kit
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

# The ECO changes cells and wires inside the block only
[frozen]
start = "build/flow/results/sky130hd/e5acq/base/6_final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the kit update leaves the pins, their order and the outline as the frozen database has them, so the block drops into the chip unchanged"
