include = ["signoff/sgc.limits.toml", "signoff/sgc.common.toml"]
name = "sgc-eco"
design = "eco/design.json"

[vars]
views = "build/eco/views"

[files]
synth = "build/eco/synth/sgc_top.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

# Metal-only revision of release 1.2
# The revision changes wires and vias up to TopMetal1, so only TopMetal2 and its vias, which the block
# leaves to the chip, are held here. The spare flops and buffers that the revision uses join the clock
# tree as new sinks and leaf buffers, so the tree is held for every other cell and net.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia2", "TopMetal2"]
except = ["spare_*"]
reason = "revision 0x02 changes only the metal and via layers of release 1.2 up to TopMetal1, and its spare flops and buffers join the clock tree"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The new run must see the lock through the fit itself
# The case's stimulus files are over 1 MB, which a copy of a project this size leaves out unless named.
[[fault]]
patch = "eco/faults/lock_tied_low.patch"
fails = "bench"
needs = ["tests/cases/keystone_lock/stim_pair.hex", "tests/cases/keystone_lock/stim_luma.hex"]

# Hand-off views of revision 0x02
# The committed abstract and timing models must equal those that make views writes from the revision's
# final layout.
[[rebuilt]]
committed = "views/sgc_top.lef"
built = "$views/sgc_top.lef"

[[rebuilt]]
committed = "views/sgc_top_*.lib"
built = "$views/sgc_top_*.lib"
