# ============================================================================
# samoa_hpf_thr_off.toml -- sign-off of the hot-offers-off change
# ============================================================================

# A THRESHOLD of zero turns hot offers off (eco/thr_off/README.rst). From
# release 1.8 the change is laid out anew in revision B's floorplan and flow.
include = ["signoff/samoa_hpf.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_thr_off"
design  = "build/thr_off/source/design.json"

[files]
synth = "build/thr_off/flow/synth/samoa_hpf.v"
def   = "build/thr_off/flow/final/samoa_hpf.def"
gds   = "build/thr_off/flow/final/samoa_hpf.gds"

# The footprint is revision B's, so the placement and the clock tree inside
# are new and are not kept.
[frozen]
start  = "build/revb/flow/final/samoa_hpf.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in footprint: the change replaces revision B in the same place at chip level, so its ports, pins, pin order and outline are revision B's"
