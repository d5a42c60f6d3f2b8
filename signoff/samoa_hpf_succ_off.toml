# ============================================================================
# samoa_hpf_succ_off.toml -- sign-off of release 1.1, the successor-off ECO
# ============================================================================

include = ["signoff/samoa_hpf.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_succ_off"
design  = "build/succ_off/source/design.json"

[files]
synth = "build/succ_off/flow/synth/samoa_hpf.v"
def   = "build/succ_off/flow/final/samoa_hpf.def"
gds   = "build/succ_off/flow/final/samoa_hpf.gds"

# The ECO starts from release 1.0's final layout. Fill cells around the new
# gates are removed and the gaps filled again, which the check does not count.
[frozen]
start = "build/flow/final/samoa_hpf.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# The change needs four gates: a four-input AND of the inverted threshold
# bits, an inverter, and an AND in front of each of the two offer registers.
# Ten nets are drawn again: the four new ones, the two old next-state nets,
# and the four threshold outputs that gain a load. No cell may move, be
# removed or be resized.
[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 10
