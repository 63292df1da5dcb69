include = ["signoff/rac_slice.limits.toml", "signoff/rac_slice.common.toml"]
design = "design.json"

[files]
synth = "build/synth/rac_slice.v"
def = "build/flow/results/final.def"
gds = "build/flow/results/final.gds"
