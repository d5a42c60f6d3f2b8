# ============================================================================
# samoa_hpf.toml -- sign-off configuration of the samoa_hpf level
# ============================================================================

include = ["signoff/samoa_hpf.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
design  = "design.json"

# The layout's build folder; -D flow=FOLDER judges another run
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/samoa_hpf.v"
def   = "$flow/final/samoa_hpf.def"
gds   = "$flow/final/samoa_hpf.gds"
