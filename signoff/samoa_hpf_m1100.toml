# ============================================================================
# samoa_hpf_m1100.toml -- sign-off of speed grade M1100, mclk at 1.1 GHz
# ============================================================================

# Release 1.1's function in a new layout closed at 1.1 GHz. The design, the
# constraints and the synthesis are the grade's copies in the build folder
# (grades/m1100/README.rst).
include = ["signoff/samoa_hpf_m1100.limits.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_m1100"
design  = "build/m1100/source/design.json"

[[mode]]
name = "func"
sdc  = ["build/m1100/source/constraints/samoa_hpf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/m1100/source/constraints/samoa_hpf_shift.sdc"]

[files]
synth = "build/m1100/flow/synth/samoa_hpf.v"
def   = "build/m1100/flow/final/samoa_hpf.def"
gds   = "build/m1100/flow/final/samoa_hpf.gds"

# A drop-in footprint: chip integration places the grade where release 1.0
# stands, so its ports, pins, pin order and outline are release 1.0's. The
# layout inside is new, so placement and the clock tree are not kept.
[frozen]
start = "build/flow/final/samoa_hpf.def"
keep  = ["ports", "pins", "pin_order", "outline"]
reason = "drop-in footprint: the grade replaces the 900 MHz block in the same place at chip level, so its ports, pins, pin order and outline are those of release 1.0"
