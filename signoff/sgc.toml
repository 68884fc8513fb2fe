include = ["signoff/sgc.limits.toml", "signoff/sgc.common.toml"]
design = "design.json"

[vars]
layout = "final"
views = "build/views"

[files]
synth = "build/flow/synth/sgc_top.v"
def = "build/flow/$layout.def"
gds = "build/flow/$layout.gds"

# Faults that the bench must see through the fit itself
# The keystone_lock case's stimulus files are over 1 MB, which a copy of a project this size leaves out
# unless named.
[[fault]]
patch = "tests/faults/lock_tied_low.patch"
fails = "bench"
needs = ["tests/cases/keystone_lock/stim_pair.hex", "tests/cases/keystone_lock/stim_luma.hex"]

[[fault]]
patch = "tests/faults/resend_lock_zero.patch"
fails = "bench"
needs = ["tests/cases/keystone_lock/stim_pair.hex", "tests/cases/keystone_lock/stim_luma.hex"]

# Faults that the matcher's queue cases must see
[[fault]]
patch = "tests/faults/selection_unbounded.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/selector_first.patch"
fails = "bench"

# A fault of the search centres that the full-width roll case must see
[[fault]]
patch = "tests/faults/band_step_down.patch"
fails = "bench:run/test=search"

# Faults of the frame decisions and of the resets of the register file's core side
[[fault]]
patch = "tests/faults/fit_at_frame_start.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/control_reset_at_once.patch"
fails = "bench"

# Faults of the register file's answer to a write that a core reset overtakes
[[fault]]
patch = "tests/faults/write_served_at_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_served_unsent.patch"
fails = "bench"

# RTL simulation cannot show a reset that cuts a load, so the reset fan-in check stands in for the bench.
[[fault]]
name = "core_side_reset_at_once"
patch = "tests/faults/core_side_reset_at_once.patch"
command = "make reset-fanin"
says = "RESET FANIN FAIL"

[[fault]]
name = "relay_reset_at_once"
patch = "tests/faults/relay_reset_at_once.patch"
command = "make reset-fanin"
says = "RESET FANIN FAIL"

# Hand-off views
# The committed abstract and timing models must equal those that make views writes from the final layout.
[[rebuilt]]
committed = "views/sgc_top.lef"
built = "$views/sgc_top.lef"

[[rebuilt]]
committed = "views/sgc_top_*.lib"
built = "$views/sgc_top_*.lib"
