# ============================================================================
# samoa_hpf_lp_baseline.toml -- derivative C under derivative C-LP's limits
# ============================================================================

# The power baseline of derivative C-LP: derivative C's released layout,
# judged with C-LP's power goal.
include = ["signoff/samoa_hpf_lp.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_lp_baseline"
design  = "build/compact/source/design.json"

[files]
synth = "build/compact/flow/synth/samoa_hpf.v"
def   = "build/compact/flow/final/samoa_hpf.def"
gds   = "build/compact/flow/final/samoa_hpf.gds"
