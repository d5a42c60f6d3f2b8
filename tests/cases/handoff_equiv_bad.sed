# ============================================================================
# handoff_equiv_bad.sed -- one gate of the hand-off netlist with another function
# ============================================================================

# The gate in front of the register of apb_prdata[3] made an AOI22 from an OAI22, with the same pins
s/^ OAI22x1_ASAP7_75t_R _052270_ (/ AOI22x1_ASAP7_75t_R _052270_ (/
