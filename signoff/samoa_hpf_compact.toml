# ============================================================================
# samoa_hpf_compact.toml -- sign-off of derivative C, the compact outline
# ============================================================================

# Release 1.3's function (release 1.1's and the hot-offers-off change's
# patches) in a new 900 MHz layout on a die of at most 30,000 um2, with spare
# cell groups (layouts/compact/README.rst). The constraints are release 1.0's.
include = ["signoff/samoa_hpf_compact.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_compact"
design  = "build/compact/source/design.json"

# The layout's build folder; -D flow=FOLDER judges a trial
[vars]
flow = "build/compact/flow"

[files]
synth = "$flow/synth/samoa_hpf.v"
def   = "$flow/final/samoa_hpf.def"
gds   = "$flow/final/samoa_hpf.gds"

# The outline is new, so pin shapes and places differ from release 1.0's.
# Each pin keeps its port, its edge and its order along that edge.
[frozen]
start  = "build/flow/final/samoa_hpf.def"
keep   = ["ports", "pin_order"]
reason = "the chip re-plans the block's slot but keeps its bus routing topology, so derivative C keeps release 1.0's ports and, for each pin, its edge and its order along that edge"
