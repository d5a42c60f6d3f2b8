# ============================================================================
# config.mk -- flow settings of layout revision B, with spare cells
# ============================================================================

# Release 1.0's settings, with the changes below. The floorplan, scan, clock
# tree and repair scripts are release 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# One corner to a session, as speed grade M1100 times. The flow's own stages
# load the slow corner alone; hold at the fast corner is repaired after the
# clock tree and on the routed layout in sessions of that corner alone.
export CORNERS =

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every signal pin where release 1.0's final DEF has it (pins.tcl, written by
# scripts/pins_from_def)
export FLOORPLAN_PINS_TCL = $(PROJECT_DIR)/layouts/revb/pins.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Groups are added after global placement, once the placed views for the
# equivalence check are written, and fixed after legalization.
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/spares.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/spares_fix.tcl

# Group sites over release 1.0's rows (spare_sites.tcl, written by
# scripts/spare_sites from its final DEF)
export SPARE_SITES = $(PROJECT_DIR)/layouts/revb/spare_sites.tcl
