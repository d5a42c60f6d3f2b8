# ============================================================================
# samoa_hpf_thr_off.toml -- sign-off of the hot-offers-off metal change
# ============================================================================

# A THRESHOLD of zero turns hot offers off (eco/thr_off/README.rst). The
# change is drawn on revision B's final layout from its spare cells, in metal
# and vias alone.
include = ["signoff/samoa_hpf.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_thr_off"
design  = "build/thr_off/source/design.json"

[files]
synth = "build/thr_off/flow/synth/samoa_hpf.v"
def   = "build/thr_off/flow/final/samoa_hpf.def"
gds   = "build/thr_off/flow/final/samoa_hpf.gds"

# The change costs the masks of M1 to M5 and V1 to V4 at most, so every
# cell, fill cell and clock tree cell stays where revision B has it, and the
# wires and vias on V5 to M7 are revision B's.
[frozen]
start  = "build/revb/flow/final/samoa_hpf.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V5", "M6", "V6", "M7"]
reason = "metal-only change on revision B: the base layers and the upper metal masks are reused"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# Set after try 5 (run record "Hot offers off: trials of the metal-only
# draw"), the first whose sign-off counted the nets drawn again:
# 31 nets, the 29 that the script draws again (11 new ones, and 18 old ones
# that gained or lost a pin, the spares' tie nets among them) and 2 that the
# router moved to make way. A later draw that touches more nets fails here.
[[goal]]
figure = "nets_rerouted"
max    = 31
