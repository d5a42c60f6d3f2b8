# ============================================================================
# mutant_2_proof_bad.sed -- mutant 2 whose write pointer ignores the link
# ============================================================================

s/if (!frst_n || !write_active) begin/if (!frst_n) begin/
