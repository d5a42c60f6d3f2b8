# ============================================================================
# eco_net_layers.tcl -- router hook: the ECO's nets on chosen layers
# ============================================================================

# The router's own command, which its global and detailed routing keep to.
# The ECO script sets eco_nets (database nets) and eco_layers (LOW-HIGH).
set_net_routing -layers $eco_layers [lmap net $eco_nets {$net getName}]
