include = ["signoff/e5acq.limits.toml", "signoff/e5acq.common.toml"]
design = "design.json"

[files]
synth = "build/synth/e5acq.v"
def = "build/flow/results/sky130hd/e5acq/base/6_final.def"
gds = "build/flow/results/sky130hd/e5acq/base/6_final.gds"
