include = ["signoff/sgc.limits.toml", "signoff/sgc.common.toml"]
design = "design.json"

[vars]
layout = "final"

[files]
synth = "build/flow/synth/sgc_top.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"
