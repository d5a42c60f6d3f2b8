# ============================================================================
# samoa_hpf_revb.toml -- sign-off of layout revision B, with spare cells
# ============================================================================

# Release 1.1's function in a new 900 MHz layout with spare cell groups
# (layouts/revb/README.rst). The design is the copy in the build folder with
# release 1.1's patches, and the constraints are release 1.0's.
include = ["signoff/samoa_hpf.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_revb"
design  = "build/revb/source/design.json"

[files]
synth = "build/revb/flow/synth/samoa_hpf.v"
def   = "build/revb/flow/final/samoa_hpf.def"
gds   = "build/revb/flow/final/samoa_hpf.gds"

# The footprint is release 1.0's, so the placement and the clock tree inside
# are new and are not kept.
[frozen]
start  = "build/flow/final/samoa_hpf.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in footprint: revision B replaces the 900 MHz block in the same place at chip level, so its ports, pins, pin order and outline are those of release 1.0"
