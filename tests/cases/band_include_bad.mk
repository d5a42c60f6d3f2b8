# ============================================================================
# band_include_bad.mk -- flow settings whose include is missing
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../layouts/compact/settings.mk

OUTLINE_DIE_AREA_UM2    = 28500 30000
OUTLINE_UTILIZATION_PCT = 66 3
