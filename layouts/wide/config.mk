# ============================================================================
# config.mk -- flow settings of derivative W
# ============================================================================

# C-LP's settings, which are derivative C's: outline, pins, corners, bands
# and spare scheme
include $(dir $(lastword $(MAKEFILE_LIST)))../lp/config.mk

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Exported for the grid script, which joins these masters' supply pins
export MACRO_NAMES = fakeram7_256x256 fakeregfile_128x64
MACRO_COUNT        = 11

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export FOOTPRINT_TCL = $(PROJECT_DIR)/layouts/wide/floorplan.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Sites over W's own rows, since derivative C's fall inside the tier
export SPARE_SITES = $(PROJECT_DIR)/layouts/wide/spare_sites.tcl
