include = ["signoff/sgc.limits.toml", "signoff/sgc.common.toml"]
design = "design.json"

[vars]
layout = "final"
views = "build/views"

[files]
synth = "build/flow/synth/sgc_top.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# Hand-off views
# The committed abstract and timing models must equal those that make views writes from the final layout.
[[rebuilt]]
committed = "views/sgc_top.lef"
built = "$views/sgc_top.lef"

[[rebuilt]]
committed = "views/sgc_top_*.lib"
built = "$views/sgc_top_*.lib"
