# ============================================================================
# config.mk -- flow settings of derivative C, the compact outline
# ============================================================================

# Release 1.0's settings with revision B's changes, on a smaller die
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# 2,733 sites by 715 rows, on release 1.0's 2.16 um margin
export DIE_AREA  = 0 0 151.902 197.370
export CORE_AREA = 2.16 2.16 149.742 195.21

export FOOTPRINT_TCL = $(PROJECT_DIR)/layouts/compact/floorplan.tcl

# Bands of the floorplan and outline checks, in place of release 1.0's 53%.
# Both are derived in this folder's README.
OUTLINE_DIE_AREA_UM2    = 28500 30000
OUTLINE_UTILIZATION_PCT = 66 3

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# One corner to a session, as on revision B
export CORNERS =

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Release 1.0's pins scaled to the new edges (pins.tcl, written by
# scripts/pins_scaled)
export FLOORPLAN_PINS_TCL = $(PROJECT_DIR)/layouts/compact/pins.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL  = $(PROJECT_DIR)/flow/spares_fix.tcl
export SPARE_SITES            = $(PROJECT_DIR)/layouts/compact/spare_sites.tcl
