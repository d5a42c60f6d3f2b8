# ============================================================================
# handoff_sdc_unconstrained_bad.sed -- shift constraints without output delays
# ============================================================================

# The shift-mode constraints without their output delays, which leaves every output untimed
/^set_output_delay/d
