# ============================================================================
# handoff_lef_bad.sed -- abstract with mclk on the wrong layer
# ============================================================================

# mclk drawn on M5 in the abstract, against M4 in the GDS and the plan
/^  PIN mclk$/,/^  END mclk$/s/LAYER M4 ;/LAYER M5 ;/
