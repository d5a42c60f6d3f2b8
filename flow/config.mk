# ============================================================================
# config.mk -- flow settings for samoa_hpf on ASAP7
# ============================================================================

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design and platform
# ----------------------------------------------------------------------------

export DESIGN_NAME     = samoa_hpf
export DESIGN_NICKNAME = samoa_hpf
export PLATFORM        = asap7

export ASAP7_USE_VT    = RVT LVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist comes from the project's own synthesis step. Its file and the
# flow SDC are put in place by the top Makefile.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/samoa_hpf.v
export SDC_FILE            ?= $(PROJECT_DIR)/build/flow/samoa_hpf_flow.sdc
export VERILOG_FILES        = $(SYNTH_NETLIST_FILES)

# ----------------------------------------------------------------------------
# Corners and macros
# ----------------------------------------------------------------------------

MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_128x64

export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# fakeregfile_128x64 ships no layout.
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 3,062 sites by 789 rows, on a 2.16 um margin.
export DIE_AREA        = 0 0 169.668 217.35
export CORE_AREA       = 2.16 2.16 167.508 215.19

export FOOTPRINT_TCL   = $(PROJECT_DIR)/flow/floorplan.tcl

# The footprint is release 1.0's as released: every signal pin is placed
# where release 1.0's final DEF (run r33) has it (pins.tcl, written by
# scripts/pins_from_def), since the pin placer of the floorplan orders pins
# by the netlist and would move them with any change of the RTL.
export FLOORPLAN_PINS_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_insert.tcl

export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export MACRO_PLACE_HALO  = 1 1

export PDN_TCL         = $(PROJECT_DIR)/flow/pdn.tcl

# Bands of the floorplan and outline checks: die area as min and max (um2),
# utilization as centre and tolerance (%). Not exported, as the flow does not
# use them. The core is sized from the synthesized cell area at 53%, and the
# clock tree, repair and hold buffers add a few points after placement, so 3
# points either way is allowed.
OUTLINE_DIE_AREA_UM2    = 36200 37550
OUTLINE_UTILIZATION_PCT = 53 3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY   = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_DIR)/flow/place_checks.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

export PRE_CTS_TCL  = $(PROJECT_DIR)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_timing.tcl

# SLVT buffers of three sizes, which the builder picks by load, and leaves
# that may drive up to a 60 ps edge at the slow corner (about 45 ps at
# typical). With BUFx12 alone the trunks took 8 ps more a level. The skew
# bound keeps the builder from spending skew on data paths.
export CTS_ARGS = -buf_list "BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -root_buf BUFx24_ASAP7_75t_SL -max_slew 60 -max_skew 50

# Timing is repaired in the hook, after the SDC is read again on the built
# tree. The flow clears SDC_FILE after synthesis, so the hook gets its own
# copy of the name.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC_FILE       := $(SDC_FILE)

export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN  = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export FASTROUTE_TCL         = $(PROJECT_DIR)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route.tcl
