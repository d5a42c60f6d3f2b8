# ============================================================================
# global_route.tcl -- routing layers and their capacities
# ============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Over the staging band the macros block M1 to M4, so the 512-bit buses
# between the slices and the east and west edges cross it on M6 alone. At the
# platform's 25% reserve on every layer, 37 to 50 edges there overflowed, and
# at 10% on M6 and M7 one edge at the pin edge of slice 0 still did. M6 and
# M7 have wide pitches and the detailed router closed them without faults,
# so they keep no reserve.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.0
