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

# The locked bench's workload run again with mclk at 1.111 ns, release 1.1's
# period. The ordering unit pops two host events in one mclk cycle only when
# both FIFO lanes show an event at once. With mclk faster than hclk that
# happens in silicon only when the older lane's pointer synchronizer resolves
# a cycle late, which the simulator does not model, so no run at 0.909 ns
# reaches the second position, and mutants 5 and 25 of the draw, which break
# it, survive the locked bench there. At 1.111 ns, where mclk is the slower
# clock, the workload run reaches it and catches both. The RTL is the same at
# both periods (verification document, section 8.6).
[[extra_bench]]
top       = "samoa_hpf_tb"
files     = ["rtl/models/fakeram_256x128.sv", "rtl/models/fakeram_256x64.sv", "rtl/models/fakeregfile_128x64.sv",
             "build/m1100/source/tb/hpf_ref_pkg.sv", "build/m1100/source/tb/samoa_hpf_tb.sv"]
plusargs  = ["+test=workload +period_ns=1.111"]
timescale = "1ns/1ps"
