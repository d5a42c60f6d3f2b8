# ============================================================================
# samoa_hpf_wide.toml -- sign-off of derivative W, the wide-macro layout
# ============================================================================

# C-LP's function, outline and pins with the hotness and successor tables in
# three 256x256 macros (layouts/wide/README.rst). The constraints are
# release 1.0's.
include = ["signoff/samoa_hpf_wide.limits.toml", "signoff/samoa_hpf.modes.toml", "signoff/samoa_hpf.block.toml"]
name    = "samoa_hpf_wide"
design  = "$source/design.json"

# The sources and the layout's build folder; -D source=FOLDER judges a
# trial's sources, -D flow=FOLDER a trial's layout
[vars]
source = "build/wide/source"
flow   = "build/wide/flow"

[files]
synth = "$flow/synth/samoa_hpf.v"
def   = "$flow/final/samoa_hpf.def"
gds   = "$flow/final/samoa_hpf.gds"

# The hotness and successor macro
[[macro]]
name  = "fakeram7_256x256"
model = ["rtl/models/fakeram7_256x256.sv"]

# W takes C-LP's slot in the chip unchanged
[frozen]
start  = "build/lp/flow/final/samoa_hpf.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "derivative W drops into derivative C-LP's slot, so its ports, pin shapes and places, pin order and outline are C-LP's"

# A miss stream through the ports that reaches both hotness macros'
# refreshing passes, idles after W's passes outlast C-LP's and starves each
# macro in turn, compared with a golden trace of every output (make
# wide-golden). It counts for the mutation bars outside a release only.
[[extra_bench]]
top       = "hpf_scrub_stream_tb"
files     = ["$source/rtl/models/fakeram7_256x256.sv", "$source/rtl/models/fakeregfile_128x64.sv",
             "tests/wide/hpf_scrub_stream_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=scrub_stream"]
