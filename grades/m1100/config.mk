# ============================================================================
# config.mk -- flow settings of speed grade M1100 (mclk at 1.1 GHz)
# ============================================================================

# Release 1.0's settings, with the changes below. The floorplan, pins, scan,
# clock tree and repair scripts are release 1.0's.
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# One corner to a session. The flow's own stages load the slow corner alone
# (LIB_FILES of CORNER = WC) and repair setup and hold there. Hold at the fast
# corner is repaired in sessions of their own: after the clock tree stage
# (HOLD_FAST in the Makefile) and on the routed layout (ECO_CORNER = fast).
export CORNERS =

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The footprint is release 1.0's: every signal pin is placed where release
# 1.0's final DEF has it (pins.tcl, written by scripts/pins_from_def), since
# the pin placer of the floorplan orders pins by the netlist.
export FLOORPLAN_PINS_TCL = $(PROJECT_DIR)/grades/m1100/pins.tcl
