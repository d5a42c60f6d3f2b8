# ============================================================================
# samoa_hpf_lp.toml -- sign-off of derivative C-LP, the low-power layout
# ============================================================================

# Derivative C's function, outline and pins at 10% less workload power
# (layouts/lp/README.rst). The constraints are release 1.0's.
include = ["signoff/samoa_hpf_lp.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_lp"
design  = "$source/design.json"

# The sources and the layout's build folder; -D source=FOLDER judges a
# trial's sources, -D flow=FOLDER a trial's layout
[vars]
source = "build/lp/source"
flow   = "build/lp/flow"

[files]
synth = "$flow/synth/samoa_hpf.v"
def   = "$flow/final/samoa_hpf.def"
gds   = "$flow/final/samoa_hpf.gds"

# C-LP takes derivative C's slot in the chip unchanged
[frozen]
start  = "build/compact/flow/final/samoa_hpf.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "derivative C-LP drops into derivative C's slot, so its ports, pin shapes and places, pin order and outline are derivative C's"
