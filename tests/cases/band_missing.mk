# ============================================================================
# band_missing.mk -- flow settings without a die area band
# ============================================================================

export DIE_AREA          = 0 0 151.902 197.370
export CORE_AREA         = 2.16 2.16 149.742 195.21
export MAX_ROUTING_LAYER = M7

# Centre without its tolerance
OUTLINE_UTILIZATION_PCT = 66
