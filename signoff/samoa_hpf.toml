# ============================================================================
# samoa_hpf.toml -- sign-off configuration of the samoa_hpf level
# ============================================================================

include = "signoff/samoa_hpf.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/samoa_hpf.v"
def   = "build/flow/final/samoa_hpf.def"
gds   = "build/flow/final/samoa_hpf.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/samoa_hpf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/samoa_hpf_shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Port drivers and loads, and the shift-mode budgets
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan, inserted after the floorplan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
