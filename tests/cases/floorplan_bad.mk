# ============================================================================
# floorplan_bad.mk -- flow settings that miss the floorplan plan
# ============================================================================

# Release 1.0's settings and bands, on an outline and top layer of its own
include $(dir $(lastword $(MAKEFILE_LIST)))../../flow/config.mk

export DIE_AREA          = 0 0 50 50
export CORE_AREA         = 2 2 48 48
export MAX_ROUTING_LAYER = M9
