# ============================================================================
# config.mk -- flow settings of derivative C-LP
# ============================================================================

# Derivative C's settings: outline, pins, floorplan and spare sites
include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk
