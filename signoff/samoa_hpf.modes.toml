# ============================================================================
# samoa_hpf.modes.toml -- modes of releases 1.0 and 1.1
# ============================================================================

# A speed grade names its own copy of the constraints.
# Modes
[[mode]]
name = "func"
sdc  = ["constraints/samoa_hpf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/samoa_hpf_shift.sdc"]
