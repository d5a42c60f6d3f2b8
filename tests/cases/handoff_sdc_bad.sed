# ============================================================================
# handoff_sdc_bad.sed -- functional constraints naming a missing port
# ============================================================================

# The functional constraints with nt_wr_ready misspelt, so that its delays name a missing port
s/\bnt_wr_ready\b/nt_wr_rdy/
